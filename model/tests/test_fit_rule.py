import math

from model.nsb import beam
from model.nsb.stream import samples_of
from model.tests.test_beam import delay_bound
from model.tests.test_look_gain import OUTPUT_SCALE, beam_samples, case_stream, unchecked_frames

# A delay word's differences share an exponent x, and the evaluated delay lies within -(15 * 2^x - 6.625) and
# +7.5 LSB of the quadratic (the partition document, "Coefficient words").
def delay_bounds(bank, e, k):
    segment = k // beam.SEGMENT
    x = (bank[beam.address(segment, e, 1)] >> 60) | (((bank[beam.address(segment, e, 0)] >> 50) & 1) << 4)
    return delay_bound(x)

# A weight may be off by the rotator's 6 LSB of 2^-13 and 2.1e-3 of its magnitude, the gain's rounding to
# 2^-13 and the fit's 1.6 LSB of gain, and in phase by the phase product's 4 LSB of 2^-16 turn and the delay
# error above.
WEIGHT_LSB = 2.0 ** -13
ABSOLUTE_ERROR = (6 + 0.5 + 1.6) * WEIGHT_LSB
RELATIVE_ERROR = 2.1e-3
PHASE_ERROR = 4 / 2 ** 16


def unwrapped(delays, periods):
    """Pilot delays, each moved by at most one period onto the branch within half a period of its unwrapped lower
    neighbour, joined by their steps as signed 32-bit differences."""
    wrapped = beam.unwrap(delays, periods)
    result = [beam.signed(wrapped[0], 32)]
    for p in range(1, beam.PILOTS):
        result.append(result[-1] + beam.signed(wrapped[p] - wrapped[p - 1], 32))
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
    """Largest distance of an evaluated delay from the quadratic through the unwrapped pilot delays, as a fraction
    of its word's bound."""
    worst = 0.0
    where = None
    for number, (store, periods, bank) in enumerate(fits.values()):
        values = beam.Beam().evaluate(bank)
        for e in range(beam.ELEMENTS):
            _, curve = fitted_curves(store, periods, e)
            for k in range(beam.BINS):
                if values[k][e][0]:
                    continue
                error = beam.signed(values[k][e][2] - round(curve[k]), 32) - (curve[k] - round(curve[k]))
                low, high = delay_bounds(bank, e, k)
                ratio = error / high if error >= 0 else error / low
                if ratio > worst:
                    worst = ratio
                    where = (number // 4, number % 4, e, k, beam.signed(values[k][e][2], 32), round(curve[k]), error)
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
            bank = fits[id(frame.banks[b])][2]
            for e, (gains, delays) in enumerate(weights[key]):
                turns = (frequency * delays[k] / 2 ** 32) % 1.0
                w = gains[k] * complex(math.cos(2 * math.pi * turns), -math.sin(2 * math.pi * turns))
                expected += OUTPUT_SCALE * w.conjugate() * x[e]
                phase = PHASE_ERROR + frequency * max(-delay_bounds(bank, e, k)[0], 7.5) / 2 ** 32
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
    fit, b, e, k, value, expected, lsb = where
    print(f"{name}: {len(fits) // 4} fits, evaluated delays within {error:.2f} of their words' bounds of the "
          f"quadratic through the unwrapped pilots, worst in fit {fit} of beam {b}, element {e} bin {k}, "
          f"{value} against {expected} ({lsb:+.2f} LSB)")
    ratio, place = beam_error(result, fits, unchecked_frames(name))
    frame, k, b, sample, expected = place
    print(f"{name}: beam samples within {ratio:.2f} of their bound, worst frame {frame} bin {k} beam {b}, "
          f"{sample.real:.0f}{sample.imag:+.0f}j against {expected.real:.1f}{expected.imag:+.1f}j")
    assert error <= 1.0, where
    assert ratio <= 1.0, place


def test_low_carrier():
    check_fit_rule("low_carrier")


def test_look_jump():
    check_fit_rule("look_jump")
