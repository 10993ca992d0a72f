import os

import numpy as np

from model.nsb import solver
from model.nsb.stream import BINS, PILOT_SPACING, Stream, parse_stim

CASES = os.path.join("tests", "cases")
AMPLITUDE = 400
OUTPUT_SCALE = 64
BEAMS = 4

# The sum of eight weights at unit look gain may be off by the rotator's 6 LSB of 2^-13 and 2.1e-3 of the
# magnitude, the gain's rounding to 2^-13 and the pilot gain's to 2^-15, the fit's 1.6 LSB of gain, and the
# solver's 0.00015 of look gain.
LOOK_GAIN_ERROR = 8 * (6 + 0.5 + 1.6 + 0.125) / 2 ** 13 + 2.1e-3 + 0.00015

# the solver's worst weight error against floating point, -33.9 dB
WEIGHT_ERROR = 10 ** (-33.9 / 20)


def case_stream(name, solver_class=None, beam_class=None):
    with open(os.path.join(CASES, name, "stim.hex")) as lines:
        beats = parse_stim(lines)
    return Stream(solver_class, beam_class).run(beats)


def unchecked_frames(name):
    """Frames that the run's nodata lines leave unspecified."""
    frames = set()
    with open(os.path.join(CASES, name, "case.txt")) as lines:
        for line in lines:
            parts = line.split()
            if parts and parts[0] == "nodata":
                frames.update(range(int(parts[1]), int(parts[2]) + 1))
    return frames


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def beam_samples(result, skipped=()):
    """(beam word, the four beam samples) of every word that the model writes, outside the skipped frames."""
    for word, line in zip(result.beam_words, result.beam_lines()):
        if word.frame.number in skipped:
            continue
        yield word, [complex(signed16(line >> (32 * b)), signed16(line >> (32 * b + 16))) for b in range(BEAMS)]


def look_gain_error(result, skipped=()):
    """The largest error of a data bin's beam sample against 64 times the plane wave, as a fraction of it."""
    expected = OUTPUT_SCALE * AMPLITUDE
    worst = 0.0
    where = None
    for word, samples in beam_samples(result, skipped):
        if word.position % PILOT_SPACING == 0:
            continue
        for b, sample in enumerate(samples):
            error = abs(sample - expected) / expected
            if error > worst:
                worst = error
                where = (word.frame.number, word.position, b, sample)
    return worst, where


def check_look_gain(name, result=None):
    result = result or case_stream(name)
    error, where = look_gain_error(result, unchecked_frames(name))
    frame, position, b, sample = where
    print(f"{name}: look gain off by {100 * error:.2f} % at most (bound {100 * LOOK_GAIN_ERROR:.2f} %), "
          f"frame {frame} bin {position} beam {b} gave {sample.real:.0f}{sample.imag:+.0f}j")
    assert error <= LOOK_GAIN_ERROR, where


class Recorder(solver.Solver):
    """The solver model, keeping the settings and writes of every initialization and solve."""

    def __init__(self):
        super().__init__()
        self.calls = []

    def initialize(self, cfg):
        self.calls.append(("initialize", dict(cfg), None, None))
        return super().initialize(cfg)

    def solve(self, s, snapshot, cfg, carrier_changed):
        writes = super().solve(s, snapshot, cfg, carrier_changed)
        self.calls.append(("solve", dict(cfg), s, writes))
        return writes


def held_factor_error(calls):
    """Largest relative error of a solve's gains against the exact weights on its factor.

    With zero snapshots every factor stays diagonal. Its squares start at LOAD_INIT^2 at each initialization
    and every update forgets by lambda and adds LOAD_STEP^2 on the loading element, so the exact weights of a
    look delay of 0 are the reciprocals of the diagonal normalized to a sum of 1."""
    worst = 0.0
    where = None
    diagonals = None
    for kind, cfg, s, writes in calls:
        if kind == "initialize":
            diagonals = np.full((solver.PILOTS, solver.ELEMENTS), float(cfg["LOAD_INIT"]) ** 2)
            continue
        p = s % solver.PILOTS
        lam = (cfg["FORGET"] / 2 ** 16) ** 2
        diagonals[p] *= lam
        diagonals[p][(s // solver.PILOTS) % solver.ELEMENTS] += float(cfg["LOAD_STEP"]) ** 2
        exact = (1.0 / diagonals[p]) / np.sum(1.0 / diagonals[p])
        gains = np.zeros((solver.ELEMENTS, BEAMS))
        for address, words in writes:
            if address < BINS and address & 1 == 0:
                gains[(address >> 1) & 7] = np.array(words) / 2 ** 15
        error = np.linalg.norm(gains - exact[:, None], axis=0).max() / np.linalg.norm(exact)
        if error > worst:
            worst = error
            where = (s, exact.round(4).tolist(), gains[:, 0].round(4).tolist())
    return worst, where


def check_unit_gain(name):
    result = case_stream(name, Recorder)
    check_look_gain(name, result)
    error, where = held_factor_error(result.core.solver.calls)
    print(f"{name}: gains off the exact weights of their factor by {20 * np.log10(max(error, 1e-12)):.1f} dB at most "
          f"(bound {20 * np.log10(WEIGHT_ERROR):.1f} dB), solve {where[0]}, exact {where[1]}, written {where[2]}")
    assert error <= WEIGHT_ERROR, where


def test_forget_low():
    check_unit_gain("forget_low")


def test_forget_window():
    check_unit_gain("forget_window")


def test_load_commit():
    check_unit_gain("load_commit")
