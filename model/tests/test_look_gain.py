import os

from model.nsb.stream import PILOT_SPACING, Stream, parse_stim, signed

CASES = os.path.join("tests", "cases")
AMPLITUDE = 400
OUTPUT_SCALE = 64
BEAMS = 4

# The sum of eight weights at unit look gain may be off by the rotator's 6 LSB of 2^-13 and 2.1e-3 of the
# magnitude, the gain's rounding to 2^-13 and the pilot gain's to 2^-15, the fit's 1.6 LSB of gain, and the
# solver's 0.002 of look gain for lambda down to 0.5.
LOOK_GAIN_ERROR = 8 * (6 + 0.5 + 1.6 + 0.125) / 2 ** 13 + 2.1e-3 + 0.002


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


def beam_samples(result, skipped=()):
    """(beam word, the four beam samples) of every word that the model writes, outside the skipped frames."""
    for word, line in zip(result.beam_words, result.beam_lines()):
        if word.frame.number in skipped:
            continue
        yield word, [complex(signed(line >> (32 * b), 16), signed(line >> (32 * b + 16), 16)) for b in range(BEAMS)]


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


def check_look_gain(name):
    error, where = look_gain_error(case_stream(name), unchecked_frames(name))
    frame, position, b, sample = where
    print(f"{name}: look gain off by {100 * error:.2f} % at most (bound {100 * LOOK_GAIN_ERROR:.2f} %), "
          f"frame {frame} bin {position} beam {b} gave {sample.real:.0f}{sample.imag:+.0f}j")
    assert error <= LOOK_GAIN_ERROR, where


def test_forget_low():
    check_look_gain("forget_low")


def test_forget_window():
    check_look_gain("forget_window")


def test_load_commit():
    check_look_gain("load_commit")
