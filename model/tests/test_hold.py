import random

from model.nsb import stream
from model.nsb.beam import PERIOD_BITS, Beam
from model.nsb.solver import GAIN_CONVENTIONAL, Solver, period, pilot_frequency
from model.nsb.stream import HOLD, Stream
from model.tests.test_stream import Stimulus, StubSolver, TagBeam

FRAME = 512
FIRST = 20
CONFIG = {'FORGET': 0xFEB8, 'LOAD_INIT': 0x1400, 'LOAD_STEP': 0x058E, 'CARRIER_BIN': 68000, 'LOOK_DELAY': [0] * 32}
FAR_CARRIER = 122800


def sof(frame):
    return FIRST + frame * FRAME


def slot(frame, offset):
    return sof(frame) + stream.SOF_TO_COMMIT + offset


def snapshots(seed, count):
    rng = random.Random(seed)
    return [[(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(8)] for _ in range(count)]


def noisy_frames(stim, count, seed):
    rng = random.Random(seed)
    for f in range(count):
        for k in range(256):
            data = 0
            for e in range(8):
                data |= (rng.randint(-200, 200) & 0x3FF) << (20 * e) | (rng.randint(-200, 200) & 0x3FF) << (20 * e + 10)
            stim.put(sof(f) + 2 * k, (2 if k % 16 == 0 else 0) | (1 if k == 0 else 0), data)


def stored(factors):
    return [[list(entries) for entries in factor] for factor in factors]


# faults that the checks below must see

class WriteBackSolver(Solver):
    """Holds the pilot writes but writes the factor back."""

    def solve(self, s, snapshot, cfg, carrier_changed):
        writes = Solver.solve(self, s, snapshot, dict(cfg, HOLD=0), carrier_changed)
        return [write for write in writes if write[0] >= 256] if cfg.get('HOLD') else writes


class PeriodHoldingSolver(Solver):
    """Holds the initialization's period writes too."""

    def initialize(self, cfg):
        writes = Solver.initialize(self, cfg)
        return [write for write in writes if write[0] < 256] if cfg.get('HOLD') else writes


class SkippingSolver(Solver):
    """Leaves out the solves of SKIPPED, as if they had never been made."""
    SKIPPED = (2, 3)

    def solve(self, s, snapshot, cfg, carrier_changed):
        if s in self.SKIPPED:
            return []
        return Solver.solve(self, s, snapshot, cfg, carrier_changed)


# solver

def test_held_solve_writes_the_periods_alone():
    engine = Solver()
    engine.initialize(CONFIG)
    for s, snapshot in enumerate(snapshots(6, 3)):
        engine.solve(s, snapshot, CONFIG, False)
    before = stored(engine.factors)

    cfg = dict(CONFIG, CARRIER_BIN=70000, HOLD=1)
    writes = engine.solve(3, snapshots(7, 1)[0], cfg, True)
    assert [address for address, _ in writes] == list(range(256, 272))
    assert writes[5][1] == [period(pilot_frequency(70000, 5))] * 4
    assert engine.factors == before
    assert engine.solve(4, snapshots(8, 1)[0], cfg, False) == []
    assert engine.factors == before

    writes = engine.solve(3, snapshots(7, 1)[0], dict(cfg, HOLD=0), True)
    assert len(writes) == 32 and engine.factors != before


def held_against_skipped(solver_class, held, count=40):
    """Solves that differ between holding the solves of held and leaving them out."""
    holding = solver_class()
    skipping = Solver()
    holding.initialize(CONFIG)
    skipping.initialize(CONFIG)
    differences = []
    for s, snapshot in enumerate(snapshots(5, count)):
        writes = holding.solve(s, snapshot, dict(CONFIG, HOLD=int(s in held)), False)
        if s in held:
            if writes:
                differences.append(s)
        elif writes != skipping.solve(s, snapshot, CONFIG, False):
            differences.append(s)
    if holding.factors != skipping.factors:
        differences.append('factors')
    return differences


def test_cleared_hold_solves_on_factors_that_no_held_update_changed():
    assert held_against_skipped(Solver, range(5, 9)) == []


def test_factor_check_fails_when_the_hold_writes_the_factor_back():
    # pilot 5 is the first held pilot to be solved again
    differences = held_against_skipped(WriteBackSolver, range(5, 9))
    assert differences[0] == 21 and 'factors' in differences


# register and commit

def solves_with_hold(result):
    return [call[1] for call in result.core.solver.calls if call[0] == 'solve' and call[3]['HOLD']]


def test_only_a_commit_takes_the_shadow():
    stim = Stimulus(17 * FRAME).reset(0)
    stim.frames(FIRST, 16)
    stim.write(slot(4, 20), HOLD, 1)
    stim.read(slot(4, 24), HOLD)
    stim.write(slot(6, 500), HOLD, 0)
    stim.write(slot(6, 982), HOLD, 0xFFFFFFFF)
    stim.read(slot(6, 986), HOLD)
    stim.write(sof(7) + 301, stream.CONTROL, stream.COMMIT)
    stim.write(slot(8, 20), HOLD, 0)
    stim.read(slot(8, 26), HOLD)
    stim.write(sof(11) + 301, stream.CONTROL, stream.COMMIT)

    # one slot held by two commits, the second shadow write after the commit request
    stim.write(sof(13) + 301, stream.CONTROL, stream.COMMIT)
    stim.write(sof(13) + 303, HOLD, 1)
    stim.write(slot(14, 500), HOLD, 0)
    stim.write(sof(15) + 301, stream.CONTROL, stream.COMMIT)
    result = Stream(StubSolver, TagBeam).run(stim.beats)
    assert solves_with_hold(result) == [3, 4, 6]
    assert result.reads == [(HOLD, 1), (HOLD, 1), (HOLD, 0)]


class EpochSolver(StubSolver):
    made = []

    def __init__(self):
        StubSolver.__init__(self)
        self.made.append(self)


def test_core_reset_clears_both_copies():
    EpochSolver.made.clear()
    stim = Stimulus(10 * FRAME).reset(0)
    stim.frames(FIRST, 3)
    stim.write(sof(1) + 301, HOLD, 1)
    stim.write(sof(1) + 303, stream.CONTROL, stream.COMMIT)
    cut = sof(2) + 601
    stim.reset(cut, 8)
    stim.write(cut + 7, HOLD, 1)
    stim.read(cut + 8 + 3, HOLD)
    for f in range(6):
        stim.frame(cut + 50 + f * FRAME, f)
    result = Stream(EpochSolver, TagBeam).run(stim.beats)
    assert result.reads == [(HOLD, 0)]
    before, after = [[(call[1], call[3]['HOLD']) for call in solver.calls if call[0] == 'solve']
                     for solver in EpochSolver.made]
    assert before == [(0, 1)] and after == [(0, 0), (1, 0)]


def test_reinit_acts_under_the_hold_and_leaves_it_set():
    stim = Stimulus(14 * FRAME).reset(0)
    stim.frames(FIRST, 13)
    stim.write(sof(3) + 301, HOLD, 1)
    stim.write(sof(3) + 303, stream.CONTROL, stream.COMMIT)
    stim.write(sof(5) + 301, stream.CONTROL, stream.REINIT)
    stim.read(sof(12) + 101, stream.SOLVE_COUNT)
    result = Stream(StubSolver, TagBeam).run(stim.beats)
    calls = result.core.solver.calls
    assert [call[0] for call in calls[:4]] == ['initialize', 'solve', 'solve', 'reinitialize']
    assert calls[3][1]['HOLD'] == 1
    assert solves_with_hold(result) == [1, 0, 1, 2]
    assert result.reads == [(stream.SOLVE_COUNT, 2)]


# beams

def run_noisy(solver_class, hold):
    stim = Stimulus(15 * FRAME).reset(0)
    noisy_frames(stim, 14, 3)
    if hold:
        stim.write(sof(5) + 301, HOLD, 1)
        stim.write(sof(9) + 301, HOLD, 0)
    stim.write(sof(5) + 303, stream.CONTROL, stream.COMMIT)
    stim.write(sof(9) + 303, stream.CONTROL, stream.COMMIT)
    return Stream(solver_class, Beam).run(stim.beats)


def test_beams_held_bit_for_bit():
    # the hold takes the slots of frames 6 and 8, solves 2 and 3
    held = run_noisy(Solver, True)
    skipped = run_noisy(SkippingSolver, False)
    tracking = run_noisy(Solver, False)
    lines = held.beam_lines()
    assert lines == skipped.beam_lines()

    banks = {}
    for word in held.beam_words:
        banks.setdefault(word.frame.number, word.frame.banks)
    assert all(banks[f] == banks[7] for f in range(8, 13)) and banks[13] != banks[7]

    # without the hold the weights of solve 2 reach frame 9
    changed = {line >> 140 for line, other in zip(lines, tracking.beam_lines()) if line != other}
    assert min(changed) == 9


def e2_partitions(solver_class):
    """A new carrier with REINIT under the hold: the partitions, and the banks from frame 9 to 12."""
    stim = Stimulus(14 * FRAME).reset(0)
    noisy_frames(stim, 13, 4)
    stim.write(sof(3) + 301, HOLD, 1)
    stim.write(sof(3) + 303, stream.CONTROL, stream.COMMIT)
    stim.write(sof(5) + 301, stream.CARRIER_BIN, FAR_CARRIER)
    stim.write(sof(5) + 303, stream.CONTROL, stream.REINIT)
    stim.read(sof(12) + 101, stream.SOLVE_COUNT)
    result = Stream(solver_class, Beam).run(stim.beats)
    return result, [result.core.banks_for(f) for f in range(9, 13)]


def conventional_bank(carrier):
    beam = Beam()
    for address, data in Solver().initialize(dict(CONFIG, CARRIER_BIN=carrier)):
        beam.write(address, data[0])
    return beam.fit()


def test_reinit_with_a_new_carrier_under_the_hold():
    result, banks = e2_partitions(Solver)
    periods = [period(pilot_frequency(FAR_CARRIER, p)) & ((1 << PERIOD_BITS) - 1) for p in range(16)]
    for beam in result.core.beams:
        assert beam.periods == periods
        assert all(beam.store[(p << 4) | (e << 1)] == GAIN_CONVENTIONAL for p in range(16) for e in range(8))
    assert all(bank == [conventional_bank(FAR_CARRIER)] * 4 for bank in banks)
    assert result.reads == [(stream.SOLVE_COUNT, 2)]


def test_period_check_fails_when_the_hold_stops_the_periods():
    result, _ = e2_partitions(PeriodHoldingSolver)
    periods = [period(pilot_frequency(68000, p)) & ((1 << PERIOD_BITS) - 1) for p in range(16)]
    assert all(beam.periods == periods for beam in result.core.beams)
