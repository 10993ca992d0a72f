import numpy as np

from . import exact
from .scenario import BINS

SEGMENT = 16
LAST_SEGMENT_METHODS = ("virtual", "quadratic", "linear")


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


def interpolate(pilot_weights, pilot_frequency, frequency, look_delay, last="linear", unwrapped=True):
    """Per-bin weights of one beam from its exact weights at the pilots, through gain and delay."""
    gain, delay = gain_delay(pilot_weights, pilot_frequency, look_delay)
    if unwrapped:
        delay = unwrap(delay, pilot_frequency)
    return weights_from(gain, delay, frequency, last)


def weights_from(gain, delay, frequency, last="linear"):
    """Per-bin weights from the pilot gains and unwrapped delays."""
    gains = np.stack([evaluate(fit(gain[:, e], last)) for e in range(gain.shape[1])], axis=1)
    delays = np.stack([evaluate(fit(delay[:, e], last)) for e in range(delay.shape[1])], axis=1)
    return gains * np.exp(-2j * np.pi * frequency[:, None] * delays)


def interpolated_weights(scenario, last="linear", unwrapped=True, loading=None):
    pilots = exact.exact_weights(scenario, scenario.pilot_frequencies, loading)
    looks = scenario.look_delays()
    return [interpolate(w, scenario.pilot_frequencies, scenario.frequencies, looks[b], last, unwrapped)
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

