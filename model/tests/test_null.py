import importlib.util
import os
import unittest

import numpy as np

from model.nsb import exact, interp_float
from model.nsb.exact import DEPTH_MARGIN_DB
from model.nsb.scenario import MAIN_LOBE, PILOT_BINS, SCENARIOS

LAST_SEGMENT = "virtual"
BIT_ACCURATE = ("model.nsb.solver", "model.nsb.beam")

# make model sets this, so that a missing solver or partition model fails there instead of skipping
REQUIRE_BIT_ACCURATE = os.environ.get("NSB_REQUIRE_BIT_ACCURATE") == "1"


def float_shortfall(scenario, **options):
    weights = interp_float.interpolated_weights(scenario, **options)
    return interp_float.shortfall(scenario, weights)


def bit_accurate_modules():
    missing = [name for name in BIT_ACCURATE if importlib.util.find_spec(name) is None]
    if missing:
        reason = "bit-accurate part not run: " + ", ".join(missing) + " not present"
        if REQUIRE_BIT_ACCURATE:
            raise AssertionError(reason)
        print(reason)
        raise unittest.SkipTest(reason)


# floating-point pipeline

def test_null_float():
    for scenario in SCENARIOS:
        worst, per_beam = float_shortfall(scenario, last=LAST_SEGMENT)
        print(f"{scenario.name}: float shortfall {worst:.1f} dB, beams " + " ".join(f"{s:.1f}" for s in per_beam))
        assert worst <= DEPTH_MARGIN_DB, scenario.name


def test_main_lobe_crosses_half_turn():
    pilot_weights = exact.exact_weights(MAIN_LOBE, MAIN_LOBE.pilot_frequencies)[0]
    looks = MAIN_LOBE.look_vectors(MAIN_LOBE.pilot_frequencies)[0]
    offset = -np.angle(pilot_weights / looks) / (2.0 * np.pi)
    crossings = [(p, e) for p in range(len(PILOT_BINS) - 1) for e in range(offset.shape[1])
                 if abs(offset[p, e]) > 0.45 and abs(offset[p + 1, e]) > 0.45 and offset[p, e] * offset[p + 1, e] < 0]
    print(f"main_lobe: beam 0 crosses half a turn at (pilot, element) {crossings}")
    assert crossings


def test_null_float_fails_without_unwrap():
    worst, per_beam = float_shortfall(MAIN_LOBE, last=LAST_SEGMENT, unwrapped=False)
    print(f"main_lobe without unwrap: float shortfall {worst:.1f} dB")
    assert worst > DEPTH_MARGIN_DB


def test_last_segment():
    for scenario in SCENARIOS:
        reference = exact.exact_weights(scenario, scenario.frequencies)
        results = []
        for method in interp_float.LAST_SEGMENT_METHODS:
            weights = interp_float.interpolated_weights(scenario, last=method)
            inner = max(np.abs(w[:240] - r[:240]).max() for w, r in zip(weights, reference))
            last = max(np.abs(w[241:] - r[241:]).max() for w, r in zip(weights, reference))
            worst, _ = interp_float.shortfall(scenario, weights)
            results.append(f"{method} error {last:.2e} ({last / inner:.1f} x inner), shortfall {worst:.1f} dB")
            if method == LAST_SEGMENT:
                assert worst <= DEPTH_MARGIN_DB, scenario.name
        print(f"{scenario.name} bins 241-255: " + "; ".join(results))


# loading over 16 updates of every pilot

def loading_history(lam, element_of, rounds=16, delta=1.0):
    """Diagonal of U^H U for every pilot after each of its updates, with no signal."""
    step = np.sqrt(delta * (1.0 - lam ** 8))
    factors = [np.sqrt(delta) * np.eye(8, dtype=complex) for _ in PILOT_BINS]
    history = []
    for s in range(16 * rounds):
        p = s % 16
        factors[p] = exact.update(factors[p], np.zeros(8), lam, step, element_of(s))
        history.append((s // 16 + 1, p, np.real(np.sum(np.abs(factors[p]) ** 2, axis=0))))
    return history


def loading_outside(lam, element_of):
    """Updates whose loading leaves [delta lam^7, delta (1 + lam^k (1 - lam^7))] after the k-th update of a pilot.

    The upper bound tends to delta. It starts above it because the factor starts at sqrt(delta) I, which holds
    more loading than the steady state on every element but the one loaded last."""
    return [(k, p) for k, p, diagonal in loading_history(lam, element_of)
            if diagonal.min() < lam ** 7 * (1 - 1e-9) or diagonal.max() > (1 + lam ** k * (1 - lam ** 7)) * (1 + 1e-9)]


def test_loading_float():
    for lam in (0.99, 0.5):
        history = loading_history(lam, exact.loading_element)
        low = min(d.min() for k, p, d in history)
        high = max(d.max() for k, p, d in history)
        last = max(d.max() for k, p, d in history if k == 16)
        print(f"lambda {lam}: loading from {low:.4f} to {high:.4f} delta, at most {last:.4f} delta at the 16th update")
        assert not loading_outside(lam, exact.loading_element)


def test_loading_float_fails_with_element_per_solve():
    outside = loading_outside(0.99, lambda s: s % 8)
    print(f"loading element s mod 8: {len(outside)} updates outside the bounds")
    assert outside


# bit-accurate model

def test_null_bit_accurate():
    bit_accurate_modules()
    for scenario in SCENARIOS:
        worst, per_beam = bit_accurate_shortfall(scenario)
        print(f"{scenario.name}: bit-accurate shortfall {worst:.1f} dB, beams " + " ".join(f"{s:.1f}" for s in per_beam))
        assert worst <= DEPTH_MARGIN_DB, scenario.name

