"""Stimulus and expected beam outputs of the partition's unit testbench, from the bit-accurate model.

Run from the repository root: python3 -m tests.unit.beam.gen_vectors [--output FOLDER]
"""

import argparse
import pathlib
import random

import numpy as np

from model.nsb import beam, exact, interp_float, solver
from model.nsb.scenario import MAIN_LOBE

HERE = pathlib.Path(__file__).parent
FRAME = 512
FIRST_SOF = 1200
FRAMES = 16
CARRIER = 68000

# clocks from a wrap of the weight generator (the fetch of a frame's segment 0) to the input cycle
# of that frame's bin 0 in steady state, and from a restart to its wrap
WRAP_LEAD = beam.WRAP_LEAD
RESTART_TO_WRAP = 0


class Stimulus:
    def __init__(self, cycles):
        self.rows = [dict(rst=1, valid=0, sof=0, wr=0, addr=0, wdata=0, done=0, carrier=CARRIER, data=0)
                     for _ in range(cycles)]
        for c in range(4):
            self.rows[c]["rst"] = 0
        self.writes = []
        self.dones = []

    def write(self, cycle, address, data):
        self.rows[cycle].update(wr=1, addr=address, wdata=data & 0xFFFFFFFF)
        self.writes.append((cycle, address, data & 0xFFFFFFFF))

    def done(self, cycle):
        self.rows[cycle]["done"] = 1
        self.dones.append(cycle)

    def carrier(self, cycle, value):
        for row in self.rows[cycle:]:
            row["carrier"] = value

    def bin(self, cycle, sof, samples):
        data = 0
        for e, (i, q) in enumerate(samples):
            data |= ((q & 0x3FF) << (20 * e + 10)) | ((i & 0x3FF) << (20 * e))
        self.rows[cycle].update(valid=1, sof=sof, data=data)

    def lines(self):
        for row in self.rows:
            word = (row["rst"] << 222) | (row["valid"] << 221) | (row["sof"] << 220) | (row["wr"] << 219) \
                | (row["addr"] << 210) | (row["wdata"] << 178) | (row["done"] << 177) | (row["carrier"] << 160) \
                | row["data"]
            yield f"{word:056x}"


def scenario_pilots():
    """Beam 0 of the main-lobe case, whose element 2 crosses half a turn between pilots 4 and 5, as the solver
    writes it; elements 1 and 6 have small gains at every pilot and carry I and Q."""
    frequency = MAIN_LOBE.pilot_frequencies
    weights = exact.exact_weights(MAIN_LOBE, frequency)[0]
    gain, delay = interp_float.gain_delay(weights, frequency, MAIN_LOBE.look_delays()[0])
    words = {}
    for p in range(beam.PILOTS):
        for e in range(beam.ELEMENTS):
            code = int(round(gain[p, e] * 2 ** 15))
            angle = int(round(-np.angle(weights[p, e]) / (2 * np.pi) * 2 ** 18))
            words[beam.address(p, e, 0)] = code | solver.cartesian(code, angle)
            words[beam.address(p, e, 1)] = int(round(delay[p, e] * 2 ** 32))
    return words


def large_steps(rng):
    """Delays of every element whose steps between pilots range from a few thousand LSB to several periods,
    and arbitrary delays for elements 6 and 7, so that the fit's delay words take every exponent from 0 to 16."""
    words = {}
    for e in range(beam.ELEMENTS):
        delay = rng.randrange(1 << 32)
        for p in range(beam.PILOTS):
            if e >= 6:
                delay = rng.randrange(1 << 32)
            else:
                bits = 13 + (3 * e + p) % 20
                delay = (delay + rng.randrange(-(1 << bits), 1 << bits)) & 0xFFFFFFFF
            words[beam.address(p, e, 1)] = delay
    return words


# pilots of a small gain in the gain words of frame 13, by element: every pilot; segments 0 and 7 on I and Q;
# segments 14 and 15; segments 0, 1 and 15; segments 5 to 7; one pilot in four large, segment 15; every pilot but
# 8; no pilot
SMALL_PILOTS = [set(range(16)), {0, 1, 2, 6, 7, 8, 9}, {3, 13, 14, 15}, {0, 1, 2, 3, 14, 15}, {4, 5, 6, 7, 8, 9, 12},
                {p for p in range(16) if p % 4 != 1}, set(range(16)) - {8}, set()]


def small_gains(rng, pilots=None):
    """Gain words of every element, with small gains at the given pilots of each element, or else at random
    pilots, and large ones at the others. At given pilots I and Q are the solver's for an angle that drifts
    over the pilots, and gains 0x3FF and 0x400 lie on either side of the limit. At random pilots I and Q take
    any 8-bit value, and a third of the large gains carry nonzero bits 31 to 16, which the fit leaves out."""
    words = {}
    for e in range(beam.ELEMENTS):
        angle = rng.randrange(1 << 18)
        for p in range(beam.PILOTS):
            angle = (angle + rng.randrange(-6000, 6000)) & 0x3FFFF
            if pilots is None:
                small = rng.random() < 0.6
                upper = rng.randrange(1 << 16) << 16 if small or p % 3 == 0 else 0
            else:
                small = p in pilots[e]
                upper = 0
            if small:
                gain = rng.randrange(beam.SMALL_GAIN)
                if pilots is not None:
                    upper = solver.cartesian(gain, angle)
            else:
                gain = rng.randrange(beam.SMALL_GAIN, 0x2000)
            words[beam.address(p, e, 0)] = gain | upper
    if pilots is not None:
        words[beam.address(5, 4, 0)] = 0x3FF | solver.cartesian(0x3FF, 0x8000)
        words[beam.address(8, 6, 0)] = 0x400
    return words


def main(folder):
    rng = random.Random(7)
    cycles = FIRST_SOF + FRAMES * FRAME + 40
    stim = Stimulus(cycles)

    # initialization: every pilot word, the periods, then the fit
    words = scenario_pilots()
    words[beam.address(3, 6, 1)] = rng.randrange(1 << 32)
    words[beam.address(9, 7, 0)] = 0xFFFF
    cycle = 10
    for address in range(256):
        stim.write(cycle, address, words[address])
        cycle += 1
    for p in range(beam.PILOTS):
        stim.write(cycle, beam.PERIOD_BASE + p, round(2 ** 32 / (CARRIER + 16 * p)))
        cycle += 1
    stim.done(cycle + 1)

    # frames: 256 bins two clocks apart, frame 7 cut short at bin 200
    starts = []
    frame_bins = []
    # frames 7 and 11 are cut short, so the starts of frames 8 and 12 fault; frame 8 has a second start of
    # frame at bin 14, one clock inside the refill, and frame 12 is only its faulting bin, with frame 13 at
    # the first clock after the refill
    lengths = [256] * FRAMES
    lengths[7] = 200
    lengths[11] = 200
    lengths[12] = 1
    cycle = FIRST_SOF
    for f in range(FRAMES):
        starts.append(cycle)
        samples = [[(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(8)] for _ in range(256)]
        frame_bins.append(samples)
        for k in range(lengths[f]):
            stim.bin(cycle + 2 * k, int(k == 0 or (f == 8 and 2 * k == beam.REFILL - 1)), samples[k])
        cycle += beam.REFILL if f == 12 else 2 * lengths[f]

    # a solve of pilot 5 in frame 2, a carrier change in frame 4, an overrun in frame 5
    cycle = starts[2] + 20
    for e in range(beam.ELEMENTS):
        stim.write(cycle, beam.address(5, e, 0), rng.randrange(0x0800, 0x1800))
        stim.write(cycle + 1, beam.address(5, e, 1), words[beam.address(5, e, 1)] + rng.randrange(-9000, 9000))
        cycle += 2
    stim.done(cycle + 1)
    stim.carrier(starts[4] + 50, 70001)
    stim.done(starts[5] + 4)
    cycle = starts[5] + 40
    for e in range(beam.ELEMENTS):
        stim.write(cycle, beam.address(11, e, 1), words[beam.address(11, e, 1)] - 20000)
        cycle += 1
    stim.done(cycle + 1)
    stim.carrier(starts[10] + 30, 66000)

    # new delays of every pilot in frame 6, swapped in at the wrap of frame 7
    cycle = starts[6] + 20
    for address, data in sorted(large_steps(random.Random(11)).items()):
        stim.write(cycle, address, data)
        cycle += 1
    stim.done(cycle + 1)

    # small gains with I and Q in frames 13 and 14, swapped in at the wraps of frames 14 and 15
    small_rng = random.Random(13)
    for f, pilots in ((13, SMALL_PILOTS), (14, None)):
        cycle = starts[f] + 4
        for address, data in sorted(small_gains(small_rng, pilots).items()):
            stim.write(cycle, address, data)
            cycle += 1
        stim.done(cycle + 1)

    # fits in order; a fit restarted by a later pilot_done never completes
    model = beam.Beam()
    fits = []
    neighbourhoods = []
    writes = list(stim.writes)
    for n, done in enumerate(stim.dones):
        while writes and writes[0][0] < done:
            _, address, data = writes.pop(0)
            model.write(address, data)
        following = stim.dones[n + 1] if n + 1 < len(stim.dones) else None
        end = done + beam.FIT_CLOCKS + 1
        if following is None or following >= end:
            fits.append((end, model.fit()))
            for e in range(beam.ELEMENTS):
                small, _, _ = model.cartesian_values(e)
                neighbourhoods.extend((s, e, [small[p] for p in beam.segment_pilots(s)]) for s in range(beam.PILOTS))
    shifts = {beam.word_shift(bank[beam.address(s, e, 0)], bank[beam.address(s, e, 1)])
              for _, bank in fits for s in range(beam.PILOTS) for e in range(beam.ELEMENTS)}
    assert shifts == set(range(17)), f"delay exponents {sorted(shifts)}"

    # every segment on I and Q, and on gain and delay with small gains at some of its pilots
    on_iq = {s for s, _, pilots in neighbourhoods if all(pilots)}
    mixed = {s for s, _, pilots in neighbourhoods if any(pilots) and not all(pilots)}
    assert on_iq == set(range(beam.PILOTS)), f"segments on I and Q {sorted(on_iq)}"
    assert mixed == set(range(beam.PILOTS)), f"mixed segments {sorted(mixed)}"

    def decision(cycle):
        bank = None
        for end, candidate in fits:
            if end <= cycle:
                bank = candidate
        return bank, stim.rows[cycle]["carrier"]

    # expected outputs: frames 8 and 12 are not output, and frames 9 and 13 follow the restarts
    expected = []
    banks = {}
    cartesian_weights = 0
    for f in range(FRAMES):
        if f in (8, 12):
            continue
        wrap = starts[f - 1] + 2 + RESTART_TO_WRAP if f in (9, 13) else starts[f] - WRAP_LEAD
        bank, carrier = decision(wrap)
        outputs = model.frame(bank, carrier, frame_bins[f])
        values = model.evaluate(bank)
        banks[id(bank)] = bank
        cartesian_weights += sum(values[k][e][0] for k in range(lengths[f]) for e in range(beam.ELEMENTS))
        for k in range(lengths[f]):
            i, q = outputs[k]
            expected.append((starts[f] + 2 * k, int(k == 0), ((q & 0xFFFF) << 16) | (i & 0xFFFF)))

    # gain words on I and Q in the banks in use, and weights on I and Q in the compared bins
    segments = [s for bank in banks.values() for s in range(beam.PILOTS) for e in range(beam.ELEMENTS)
                if (bank[beam.address(s, e, 0)] >> beam.CARTESIAN_BIT) & 1]
    cartesian_words = len(segments)
    edge_words = sum(s in (0, 14, 15) for s in segments)

    header = "// generated by tests/unit/beam/gen_vectors.py"
    (folder / "stim.hex").write_text("\n".join([header, *stim.lines()]) + "\n")
    lines = [f"{(c << 33) | (s << 32) | d:016x}" for c, s, d in expected]
    (folder / "expected.hex").write_text("\n".join([header, *lines]) + "\n")
    wrap_cycles = [s - WRAP_LEAD for s in starts]
    (folder / "case.txt").write_text(f"{header}\ncycles {cycles}\nbeams {len(expected)}\nstatus 11\n"
                                   f"fits {' '.join(str(d) for d in stim.dones)}\n"
                                   f"wraps {' '.join(str(w) for w in wrap_cycles)}\n"
                                   f"fit_clocks {beam.FIT_CLOCKS}\n"
                                   f"cartesian_words {cartesian_words}\ncartesian_weights {cartesian_weights}\n")
    print(f"{cycles} cycles, {len(expected)} beam outputs")
    print(f"{len(banks)} banks in use, {cartesian_words} gain words on I and Q, {edge_words} of them of segments 0, "
          f"14 and 15; {cartesian_weights} weights on I and Q in the compared bins")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, default=HERE, help="folder of the three files")
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)
    np.seterr(all="ignore")
    main(arguments.output)
