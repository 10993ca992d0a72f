import numpy as np

from . import exact
from .scenario import BINS

SEGMENT = 16
LAST_SEGMENT_METHODS = ("virtual", "quadratic", "linear")

# segments whose pilots all have a gain below this are fitted on I and Q, as in the partition
SMALL_GAIN = 0x400 / 2 ** 15


def gain_delay(weights, frequency, look_delay):
    """Gain and delay of every weight, the delay on the branch nearest the look delay."""
    gain = np.abs(weights)
    period = 1.0 / frequency[:, None]
    delay = -np.angle(weights) / (2.0 * np.pi) * period
    delay += np.round((look_delay[None, :] - delay) / period) * period
    return gain, delay


def unwrap(delay, frequency):
    """Each pilot after the first onto the branch within half a period of its lower neighbour."""
    result = delay.copy()
    for p in range(1, len(frequency)):
        period = 1.0 / frequency[p]
        result[p] += np.round((result[p - 1] - result[p]) / period) * period
    return result


def quadratic(nodes, values):
    """Coefficients (c0, c1, c2) of the quadratic through three (bin offset, value) nodes."""
    return np.polyfit(np.asarray(nodes, dtype=float), values, 2)[::-1]


def fit(values, last="linear"):
    """Piecewise quadratic over the pilots, one per segment of 16 bins, in the bin offset from the segment start.

    An inner segment takes the mean of the quadratics through the pilots on either side, the first and the
    fifteenth the quadratic through their three nearest pilots."""
    count = len(values)
    coefficients = []
    for j in range(count):
        if j == 0:
            nodes = [0, SEGMENT, 2 * SEGMENT]
            points = values[j:j + 3]
        elif j < count - 2:
            lower = quadratic([-SEGMENT, 0, SEGMENT], np.asarray(values[j - 1:j + 2]))
            upper = quadratic([0, SEGMENT, 2 * SEGMENT], np.asarray(values[j:j + 3]))
            coefficients.append((lower + upper) / 2.0)
            continue
        elif j == count - 2:
            nodes = [-SEGMENT, 0, SEGMENT]
            points = values[j - 1:j + 2]
        elif last == "virtual":
            virtual = -values[j - 3] + 4 * values[j - 2] - 6 * values[j - 1] + 4 * values[j]
            nodes = [-SEGMENT, 0, SEGMENT]
            points = np.array([values[j - 1], values[j], virtual])
        elif last == "quadratic":
            nodes = [-2 * SEGMENT, -SEGMENT, 0]
            points = values[j - 2:j + 1]
        elif last == "linear":
            slope = (values[j] - values[j - 1]) / SEGMENT
            coefficients.append(np.array([values[j], slope, 0.0]))
            continue
        else:
            raise ValueError(f"unknown last-segment method {last}")
        coefficients.append(quadratic(nodes, np.asarray(points)))
    return np.array(coefficients)


def evaluate(coefficients):
    offset = np.arange(SEGMENT, dtype=float)
    return np.concatenate([c[0] + c[1] * offset + c[2] * offset ** 2 for c in coefficients])


def interpolate(pilot_weights, pilot_frequency, frequency, look_delay, last="linear", unwrapped=True,
                cartesian=True):
    """Per-bin weights of one beam from its exact weights at the pilots, through gain and delay, and through
    I and Q on the segments whose pilots all have a small gain."""
    gain, delay = gain_delay(pilot_weights, pilot_frequency, look_delay)
    if unwrapped:
        delay = unwrap(delay, pilot_frequency)
    return weights_from(gain, delay, frequency, last, pilot_weights if cartesian else None)


def segment_pilots(segment, count):
    if segment == 0:
        return [0, 1, 2]
    if segment < count - 2:
        return [segment - 1, segment, segment + 1, segment + 2]
    if segment == count - 2:
        return [count - 3, count - 2, count - 1]
    return [count - 2, count - 1]


def weights_from(gain, delay, frequency, last="linear", pilot_weights=None):
    """Per-bin weights from the pilot gains and unwrapped delays, and from the pilot weights' I and Q where
    a segment's pilots all have a small gain."""
    gains = np.stack([evaluate(fit(gain[:, e], last)) for e in range(gain.shape[1])], axis=1)
    delays = np.stack([evaluate(fit(delay[:, e], last)) for e in range(delay.shape[1])], axis=1)
    result = gains * np.exp(-2j * np.pi * frequency[:, None] * delays)
    if pilot_weights is None:
        return result
    count = gain.shape[0]
    for e in range(gain.shape[1]):
        plane = evaluate(fit(pilot_weights[:, e].real, last)) + 1j * evaluate(fit(pilot_weights[:, e].imag, last))
        for segment in range(count):
            if np.all(gain[segment_pilots(segment, count), e] < SMALL_GAIN):
                result[segment * SEGMENT:(segment + 1) * SEGMENT, e] = plane[segment * SEGMENT:(segment + 1) * SEGMENT]
    return result


def interpolated_weights(scenario, last="linear", unwrapped=True, loading=None, cartesian=True):
    pilots = exact.exact_weights(scenario, scenario.pilot_frequencies, loading)
    looks = scenario.look_delays()
    return [interpolate(w, scenario.pilot_frequencies, scenario.frequencies, looks[b], last, unwrapped, cartesian)
            for b, w in enumerate(pilots)]


def shortfall(scenario, weights, bins=None, loading=None):
    """Worst shortfall over beams, interferers and bins, and the per-beam figures."""
    if bins is None:
        bins = np.arange(BINS)
    frequency = scenario.frequencies[bins]
    vectors = scenario.interferer_vectors(frequency)
    reference = exact.exact_depths(scenario, frequency, loading)
    per_beam = []
    for b, w in enumerate(weights):
        measured = [exact.depth_db(w[bins], a) for a in vectors]
        per_beam.append(exact.shortfall_db(reference[b], measured))
    return max(per_beam), per_beam

