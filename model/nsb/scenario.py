import math
from dataclasses import dataclass

import numpy as np

CARRIER_BIN = 68000
BINS = 256
PILOT_BINS = np.arange(0, BINS, 16)
ELEMENTS = 8
BEAMS = 4
SAMPLE_MAX = 511
SAMPLE_MIN = -512

# feed cluster: two staggered rows of four horns, spacing in wavelengths at bin 0
SPACING = 6.0
POSITIONS = np.array([[(i + 0.5 * row) * SPACING, row * SPACING * math.sqrt(3.0) / 2.0]
                      for row in range(2) for i in range(4)])

# receive chain delays in ns, and the bin spacing that turns them into reciprocal bin spacings
BIN_SPACING_HZ = 294.1e3
CHAIN_DELAY_NS = np.array([0.0, 2.1, 4.4, 1.3, 5.6, 3.2, 0.7, 6.0])
CHAIN_DELAY = CHAIN_DELAY_NS * 1e-9 * BIN_SPACING_HZ


def delays(u, v, carrier_bin=CARRIER_BIN):
    """Delay of every element, in reciprocal bin spacings, for a plane wave from direction cosines (u, v)."""
    return (POSITIONS[:, 0] * u + POSITIONS[:, 1] * v) / carrier_bin + CHAIN_DELAY


def delay_register(tau):
    return int(round(tau * 2.0 ** 32))


def register_delay(value):
    value &= 0xFFFFFFFF
    if value >= 1 << 31:
        value -= 1 << 32
    return value / 2.0 ** 32


def steering(frequency, tau):
    """a[k, e] = exp(-j 2 pi f_k tau_e), so that conj(w) . a = 1 for w = a / 8."""
    frequency = np.atleast_1d(np.asarray(frequency, dtype=float))
    return np.exp(-2j * np.pi * np.outer(frequency, tau))


@dataclass
class Source:
    u: float
    v: float
    power_db: float

    def delays(self, carrier_bin=CARRIER_BIN):
        return delays(self.u, self.v, carrier_bin)


@dataclass
class Scenario:
    name: str
    looks: list
    interferers: list
    noise_power: float = 1.0
    loading_db: float = 0.0
    carrier_bin: int = CARRIER_BIN

    @property
    def frequencies(self):
        return self.carrier_bin + np.arange(BINS, dtype=float)

    @property
    def pilot_frequencies(self):
        return self.carrier_bin + PILOT_BINS.astype(float)

    @property
    def loading(self):
        return self.noise_power * 10.0 ** (self.loading_db / 10.0)

    def interferer_power(self, source):
        return self.noise_power * 10.0 ** (source.power_db / 10.0)

    def look_registers(self):
        """LOOK_DELAY contents, index 8b + e, in the delay format."""
        return [delay_register(tau) for u, v in self.looks for tau in delays(u, v, self.carrier_bin)]

    def look_delays(self):
        """Look delays as the design sees them, after rounding to the register format."""
        values = [register_delay(r) for r in self.look_registers()]
        return np.array(values).reshape(BEAMS, ELEMENTS)

    def look_vectors(self, frequency):
        return [steering(frequency, tau) for tau in self.look_delays()]

    def interferer_vectors(self, frequency):
        return [steering(frequency, s.delays(self.carrier_bin)) for s in self.interferers]

    def covariance(self, frequency, loading=None):
        """True covariance of the pilot signal at every frequency, plus diagonal loading, in input LSB squared."""
        if loading is None:
            loading = self.loading
        frequency = np.atleast_1d(np.asarray(frequency, dtype=float))
        noise = self.noise_power + loading
        result = np.repeat(noise * np.eye(ELEMENTS, dtype=complex)[None], len(frequency), axis=0)
        for source, a in zip(self.interferers, self.interferer_vectors(frequency)):
            result += self.interferer_power(source) * a[:, :, None] * a[:, None, :].conj()
        return result

    def snapshot(self, rng, frequency, sources=None, noise=True, constant_envelope=False):
        """One bin of the channelizer output, interferers plus noise, as 8 (I, Q) 10-bit pairs.

        The interferers have a Gaussian envelope, or with constant_envelope their rms amplitude at a random phase."""
        if sources is None:
            sources = self.interferers
        x = np.zeros(ELEMENTS, dtype=complex)
        for source in sources:
            power = self.interferer_power(source)
            if constant_envelope:
                amplitude = math.sqrt(power) * np.exp(2j * np.pi * rng.uniform())
            else:
                amplitude = math.sqrt(power / 2.0) * complex(rng.standard_normal(), rng.standard_normal())
            x += amplitude * steering(frequency, source.delays(self.carrier_bin))[0]
        if noise:
            x += math.sqrt(self.noise_power / 2.0) * (rng.standard_normal(ELEMENTS) + 1j * rng.standard_normal(ELEMENTS))
        return quantize(x)


def quantize(x):
    return [(int(np.clip(round(z.real), SAMPLE_MIN, SAMPLE_MAX)), int(np.clip(round(z.imag), SAMPLE_MIN, SAMPLE_MAX)))
            for z in np.asarray(x)]


def plane_wave(source_delays, frequency, amplitude, phase=0.0):
    """Samples of a plane wave of fixed amplitude (input LSBs) at one frequency, without noise."""
    return quantize(amplitude * np.exp(2j * np.pi * phase) * steering(frequency, source_delays)[0])


LOOKS = [(0.05, 0.04), (-0.06, 0.05), (0.07, -0.05), (-0.04, -0.06)]

# the second source of the main-lobe case mirrors the first about beam 0's look direction, moved by
# 1.4e-5 in u so that element 2 of beam 0 crosses half a turn from its look phase between pilots 4 and 5
MAIN_LOBE = Scenario("main_lobe", LOOKS, [Source(0.07, 0.045, 40.0), Source(0.029986117, 0.035, 30.0)])
WIDEBAND = Scenario("wideband", LOOKS, [Source(0.14, -0.02, 45.0), Source(-0.12, -0.08, 45.0)])
SEVERAL = Scenario("several", LOOKS, [Source(0.10, 0.09, 35.0), Source(-0.11, 0.0, 40.0), Source(0.0, -0.12, 30.0)])
SCENARIOS = [MAIN_LOBE, WIDEBAND, SEVERAL]

# bench case: the main-lobe interferer alone, at a constant envelope of 400 LSB, because one update per
# pilot learns one direction only
NULL_AMPLITUDE = 400.0
NULL_NOISE = 0.1
NULL_CASE = Scenario("null", LOOKS, [Source(0.07, 0.045, 10.0 * math.log10(NULL_AMPLITUDE ** 2 / NULL_NOISE))],
                     noise_power=NULL_NOISE)


def principal_snapshots(scenario, frequency):
    """Vectors that rebuild the interferers' covariance at one frequency, one principal component each.

    Fed in turn, each once every K updates and at a new random phase each time, they give a factor whose
    data part is the true interferer covariance over (1 - lambda), so the noise enters only as loading. The
    rounding to 10 bits adds a random matrix of about 1/6 LSB squared per snapshot, which differs from pilot
    to pilot."""
    vectors = scenario.interferer_vectors(frequency)
    covariance = sum(scenario.interferer_power(s) * a[0][:, None] * a[0][None, :].conj()
                     for s, a in zip(scenario.interferers, vectors))
    values, bases = np.linalg.eigh(covariance)
    count = len(scenario.interferers)
    return [math.sqrt(count * values[-1 - k]) * bases[:, -1 - k] for k in range(count)]
