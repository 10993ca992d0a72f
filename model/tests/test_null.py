import importlib.util
import math
import multiprocessing
import os
import tempfile
import unittest

import numpy as np

from model.nsb import exact, interp_float
from model.nsb.exact import DEPTH_MARGIN_DB
from model.nsb.scenario import BEAMS, MAIN_LOBE, PILOT_BINS, SCENARIOS, principal_snapshots, quantize

LAST_SEGMENT = "linear"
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

BIT_LAMBDA = 0.99
BIT_ROUNDS = 300

# every scenario is run with the snapshots' phases drawn from each of these seeds
BIT_SEEDS = range(1, 23)
FAILING_SEEDS = (3, 4, 14, 16)
LOOK_GAIN_LIMIT = 0.005
JOBS = int(os.environ.get("NSB_MODEL_JOBS", "8"))


def configuration(scenario, lam, delta):
    """Registers for forgetting factor lam and loading delta in input LSB squared."""
    from model.nsb import solver
    unit = 2 ** solver.SAMPLE_SHIFT
    return {"FORGET": round(math.sqrt(lam) * 2 ** 16), "LOAD_INIT": round(math.sqrt(delta) * unit),
            "LOAD_STEP": round(math.sqrt(delta * (1.0 - lam ** 8)) * unit), "CARRIER_BIN": scenario.carrier_bin,
            "LOOK_DELAY": scenario.look_registers()}


def bit_accurate_weights(scenario, lam=BIT_LAMBDA, rounds=BIT_ROUNDS, unwrapped=True, seed=1, cartesian=True):
    """Per-bin weights of the four partitions after the solver has taken the principal snapshots of every pilot.

    Returns the weights and the loading, in input LSB squared, that the exact solution must use."""
    from model.nsb import beam, solver
    loading = scenario.noise_power + scenario.loading
    cfg = configuration(scenario, lam, loading / (1.0 - lam))
    actual = (cfg["FORGET"] / 2 ** 16) ** 2
    delta = (cfg["LOAD_INIT"] / 2 ** solver.SAMPLE_SHIFT) ** 2
    engine = solver.Solver()
    partitions = [beam.Beam() for _ in range(BEAMS)]

    def deliver(writes):
        for address, data in writes:
            for b, partition in enumerate(partitions):
                partition.write(address, data[b])

    deliver(engine.initialize(cfg))
    rng = np.random.default_rng(seed)
    components = [principal_snapshots(scenario, f) for f in scenario.pilot_frequencies]
    for s in range(len(PILOT_BINS) * rounds):
        p = s % len(PILOT_BINS)
        vector = components[p][(s // len(PILOT_BINS)) % len(components[p])]
        deliver(engine.solve(s, quantize(vector * np.exp(2j * np.pi * rng.uniform())), cfg, False))
    weights = [np.array(partition.weights(partition.fit(unwrapped, cartesian), scenario.carrier_bin))
               / 2 ** beam.WEIGHT_FRACTION for partition in partitions]
    return weights, delta * (1.0 - actual) - scenario.noise_power, partitions


def stored_pilots(partition, frequency):
    """Pilot gains, unwrapped delays and weights that a partition holds, in floating point, the weights of
    small-gain pilots from their I and Q."""
    from model.nsb import beam
    gain = np.array([[(partition.store[beam.address(p, e, 0)] & 0xFFFF) / 2 ** 15 for e in range(8)]
                     for p in range(16)])
    delay = np.array([[beam.signed(partition.store[beam.address(p, e, 1)], 32) / 2 ** 32 for e in range(8)]
                      for p in range(16)])
    weights = gain * np.exp(-2j * np.pi * frequency[:, None] * delay)
    scale = 2 ** beam.IQ_SHIFT / 2 ** 16 / (beam.GAIN_SCALE / 2 ** 16)
    for e in range(8):
        small, real, imaginary = partition.cartesian_values(e)
        for p in range(16):
            if small[p]:
                weights[p, e] = complex(real[p], imaginary[p]) / 2 ** beam.IQ_SHIFT * scale
    return gain, delay, weights


def look_gain_errors(scenario, weights):
    """Largest |w^H a - 1| toward the beams' look directions, at the pilots and between them."""
    pilots = np.zeros(len(scenario.frequencies), dtype=bool)
    pilots[PILOT_BINS] = True
    errors = np.array([np.abs(np.sum(w.conj() * a, axis=1) - 1.0)
                       for w, a in zip(weights, scenario.look_vectors(scenario.frequencies))])
    return errors[:, pilots].max(), errors[:, ~pilots].max()


def refitted_shortfalls(scenario, partitions, loading):
    """Shortfall on bins 240 to 255 of the partitions' pilot values refitted in floating point, by last-segment fit."""
    last = np.arange(240, 256)
    result = []
    for method in interp_float.LAST_SEGMENT_METHODS:
        refit = []
        for partition in partitions:
            gain, delay, weights = stored_pilots(partition, scenario.pilot_frequencies)
            delay = interp_float.unwrap(delay, scenario.pilot_frequencies)
            refit.append(interp_float.weights_from(gain, delay, scenario.frequencies, method, weights))
        result.append((method, interp_float.shortfall(scenario, refit, bins=last, loading=loading)[0]))
    return result


def bit_accurate_figures(job):
    """Shortfalls at the pilots, on bins 0 to 239, on bins 240 to 255 and over all bins, and the look gain errors
    at the pilots and between them, of one scenario and seed."""
    name, seed, cartesian = job
    scenario = {s.name: s for s in SCENARIOS}[name]
    weights, loading, partitions = bit_accurate_weights(scenario, seed=seed, cartesian=cartesian)
    figures = [interp_float.shortfall(scenario, weights, bins=bins, loading=loading)[0]
               for bins in (PILOT_BINS, np.arange(240), np.arange(240, 256), np.arange(256))]
    figures.extend(look_gain_errors(scenario, weights))
    refits = refitted_shortfalls(scenario, partitions, loading) if seed == BIT_SEEDS[0] and cartesian else None
    return name, seed, figures, refits


def run_jobs(jobs):
    with multiprocessing.get_context("fork").Pool(JOBS) as pool:
        return pool.map(bit_accurate_figures, jobs)


def test_null_bit_accurate():
    bit_accurate_modules()
    results = run_jobs([(scenario.name, seed, True) for scenario in SCENARIOS for seed in BIT_SEEDS])
    failing = []
    for scenario in SCENARIOS:
        rows = [(seed, figures) for name, seed, figures, _ in results if name == scenario.name]
        for name, seed, figures, refits in results:
            if name == scenario.name and refits:
                print(f"{name}: the partitions' pilot values of seed {seed} refitted in floating point, shortfall "
                      f"on bins 240-255 by last-segment fit: " + ", ".join(f"{m} {v:.1f}" for m, v in refits) + " dB")
        low = [min(figures[i] for _, figures in rows) for i in range(6)]
        high = [max(figures[i] for _, figures in rows) for i in range(6)]
        print(f"{scenario.name}, seeds {BIT_SEEDS[0]} to {BIT_SEEDS[-1]}: bit-accurate shortfall "
              f"{low[0]:.1f} to {high[0]:.1f} dB at the pilots, {low[1]:.1f} to {high[1]:.1f} dB on bins 0-239, "
              f"{low[2]:.1f} to {high[2]:.1f} dB on bins 240-255, worst {high[3]:.1f} dB; look gain off by "
              f"{100 * high[4]:.2f} % at the pilots and {100 * high[5]:.2f} % between them")
        for seed, figures in rows:
            if figures[3] > DEPTH_MARGIN_DB or figures[5] > LOOK_GAIN_LIMIT or figures[4] > LOOK_GAIN_LIMIT:
                failing.append((scenario.name, seed, round(figures[3], 2), round(100 * figures[5], 2)))
    assert not failing, failing


def test_null_bit_accurate_fails_on_gain_and_delay():
    """The seeds that broke the criterion before small-gain segments were fitted on I and Q, with that fit off."""
    bit_accurate_modules()
    results = run_jobs([(MAIN_LOBE.name, seed, False) for seed in FAILING_SEEDS])
    for name, seed, figures, _ in results:
        print(f"{name}, seed {seed}, gain and delay only: shortfall {figures[3]:.1f} dB, "
              f"look gain off by {100 * figures[5]:.2f} % between pilots")
        assert figures[3] > DEPTH_MARGIN_DB, seed


def test_null_case_bit_accurate():
    bit_accurate_modules()
    from model import gen_null_case, run
    source = os.path.join("tests", "cases", "null")
    with tempfile.TemporaryDirectory() as folder:
        gen_null_case.main(["gen_null_case", folder])
        for name in ("stim.hex", "null.hex", "case.txt"):
            with open(os.path.join(source, name)) as committed, open(os.path.join(folder, name)) as fresh:
                # the model's run adds its own counts to case.txt, so only the generator's lines must be there
                kept = set(committed.read().splitlines())
                missing = [line for line in fresh.read().splitlines() if line not in kept]
                assert not missing, f"{source}/{name} is out of date, rerun model/gen_null_case.py"
        run.run(folder)
        worst = bench_shortfall(folder)
    print(f"null run: model shortfall {worst:.1f} dB over {len(read_hex(os.path.join(source, 'null.hex')))} bins")
    assert worst <= DEPTH_MARGIN_DB


def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def bench_shortfall(folder):
    """The bench's figure from the model's expected beams: min(exact, 40 dB) minus the measured depth."""
    measured = {}
    for line in read_hex(os.path.join(folder, "null.hex")):
        measured[(line >> 88, (line >> 80) & 0xFF)] = line
    worst = None
    for word in read_hex(os.path.join(folder, "beams.hex")):
        line = measured.pop((word >> 140, (word >> 132) & 0xFF), None)
        if line is None:
            continue
        amplitude = ((line >> 64) & 0xFFFF) / 16.0
        for b in range(BEAMS):
            sample = complex(signed16(word >> (32 * b)), signed16(word >> (32 * b + 16)))
            depth = -20.0 * math.log10(max(abs(sample), 0.5) / (64.0 * amplitude))
            shortfall = min(((line >> (16 * b)) & 0xFFFF) / 256.0, exact.DEPTH_FLOOR_DB) - depth
            worst = shortfall if worst is None else max(worst, shortfall)
    assert not measured, f"{len(measured)} measured bins have no beam beat"
    return worst


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def test_loading_bit_accurate():
    bit_accurate_modules()
    from model.nsb import solver
    for lam in (0.99, 0.5):
        cfg = configuration(MAIN_LOBE, lam, 64.0)
        delta = cfg["LOAD_INIT"] ** 2
        actual = (cfg["FORGET"] / 2 ** 16) ** 2
        engine = solver.Solver()
        engine.initialize(cfg)
        low = high = 1.0
        for s in range(16 * len(PILOT_BINS)):
            engine.solve(s, [(0, 0)] * 8, cfg, False)
            k = s // 16 + 1
            factor = [[complex(*solver.unpack(entry)) for entry in row] for row in engine.factors[s % 16]]
            diagonal = np.sum(np.abs(np.array(factor)) ** 2, axis=0) / delta
            low = min(low, diagonal.min())
            high = max(high, diagonal.max())
            assert diagonal.min() >= actual ** 7 * 0.99, (lam, k, diagonal)
            assert diagonal.max() <= (1 + actual ** k * (1 - actual ** 7)) * 1.01, (lam, k, diagonal)
        print(f"lambda {lam}: bit-accurate loading from {low:.4f} to {high:.4f} delta")

