import math

from model.nsb import beam
from model.nsb.stream import samples_of
from model.tests.test_look_gain import OUTPUT_SCALE, beam_samples, case_stream, unchecked_frames

# The differences' rounding adds under 8 LSB to a delay over a segment, and the delay is the accumulator's
# integer part.
DELAY_ERROR = 8.5

# A weight may be off by the rotator's 6 LSB of 2^-13 and 2.1e-3 of its magnitude, the gain's rounding to
# 2^-13 and the fit's 1.6 LSB of gain, and in phase by the phase product's 4 LSB of 2^-16 turn and the delay
# error above.
WEIGHT_LSB = 2.0 ** -13
ABSOLUTE_ERROR = (6 + 0.5 + 1.6) * WEIGHT_LSB
RELATIVE_ERROR = 2.1e-3
PHASE_ERROR = 4 / 2 ** 16


def unwrapped(delays, periods):
    """Pilot delays on the branch within half a period of pilot 0's, each then moved by at most one period onto
    the branch nearest its unwrapped lower neighbour."""
    first = beam.signed(delays[0], 32)
    result = [first]
    for p in range(1, beam.PILOTS):
        period = periods[p]
        offset = beam.signed(delays[p] - delays[0], 32)
        value = first + offset - math.floor(offset / period + 0.5) * period
        result.append(min((value + n * period for n in (-1, 0, 1)), key=lambda v: abs(v - result[-1])))
    return result


def fitted_curves(store, periods, e):
    """The documented gain and delay of element e at every bin, from the pilot store and periods."""
    gains = [(store[beam.address(p, e, 0)] & 0xFFFF) / 2 ** 15 for p in range(beam.PILOTS)]
    delays = unwrapped([store[beam.address(p, e, 1)] for p in range(beam.PILOTS)], periods)
    return beam.curve(gains), beam.curve([float(d) for d in delays])


def recording_beam():
    """A partition model that keeps the pilot store and periods of every fit, by the bank it wrote."""
    fits = {}

    class Recording(beam.Beam):
        def fit(self, unwrapped=True):
            bank = super().fit(unwrapped)
            fits[id(bank)] = (list(self.store), list(self.periods), bank)
            return bank
    return Recording, fits


def delay_error(fits):
    """Largest distance of an evaluated delay from the quadratic through the unwrapped pilot delays."""
    worst = 0.0
    where = None
    for number, (store, periods, bank) in enumerate(fits.values()):
        values = beam.Beam().evaluate(bank)
        for e in range(beam.ELEMENTS):
            _, curve = fitted_curves(store, periods, e)
            for k in range(beam.BINS):
                error = abs(beam.signed(values[k][e][1] - round(curve[k]), 32) - (curve[k] - round(curve[k])))
                if error > worst:
                    worst = error
                    where = (number // 4, number % 4, e, k, beam.signed(values[k][e][1], 32), round(curve[k]))
    return worst, where


def beam_error(result, fits, skipped):
    """Largest error of a beam sample against the documented weights, as a fraction of its bound."""
    weights = {}
    worst = 0.0
    where = None
    for word, samples in beam_samples(result, skipped):
        frame = word.frame
        k = word.position
        frequency = frame.carrier_bin + k
        x = [complex(i, q) for i, q in samples_of(frame.bins.get(k, 0))]
        for b, sample in enumerate(samples):
            key = (id(frame.banks[b]), frame.carrier_bin)
            if key not in weights:
                store, periods, _ = fits[id(frame.banks[b])]
                weights[key] = [fitted_curves(store, periods, e) for e in range(beam.ELEMENTS)]
            expected = 0j
            bound = 0.5
            for e, (gains, delays) in enumerate(weights[key]):
                turns = (frequency * delays[k] / 2 ** 32) % 1.0
                w = gains[k] * complex(math.cos(2 * math.pi * turns), -math.sin(2 * math.pi * turns))
                expected += OUTPUT_SCALE * w.conjugate() * x[e]
                phase = PHASE_ERROR + frequency * DELAY_ERROR / 2 ** 32
                error = ABSOLUTE_ERROR + abs(w) * (RELATIVE_ERROR + 2 * math.pi * phase)
                bound += OUTPUT_SCALE * abs(x[e]) * error
            ratio = abs(sample - expected) / bound
            if ratio > worst:
                worst = ratio
                where = (frame.number, k, b, sample, expected)
    return worst, where


def check_fit_rule(name):
    beam_class, fits = recording_beam()
    result = case_stream(name, beam_class=beam_class)
    error, where = delay_error(fits)
    fit, b, e, k, value, expected = where
    print(f"{name}: {len(fits) // 4} fits, evaluated delays within {error:.2f} LSB of the quadratic through the "
          f"unwrapped pilots (bound {DELAY_ERROR}), worst in fit {fit} of beam {b}, element {e} bin {k}, "
          f"{value} against {expected}")
    ratio, place = beam_error(result, fits, unchecked_frames(name))
    frame, k, b, sample, expected = place
    print(f"{name}: beam samples within {ratio:.2f} of their bound, worst frame {frame} bin {k} beam {b}, "
          f"{sample.real:.0f}{sample.imag:+.0f}j against {expected.real:.1f}{expected.imag:+.1f}j")
    assert error <= DELAY_ERROR, where
    assert ratio <= 1.0, place


def test_low_carrier():
    check_fit_rule("low_carrier")


def test_look_jump():
    check_fit_rule("look_jump")
