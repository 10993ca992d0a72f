from model.nsb import stream
from model.nsb.stream import CARRIER_BIN, CONTROL, HOLD, STATUS, Stream
from model.tests.test_stream import Stimulus, StubSolver, TagBeam

FRAME = 512
FIRST = 20
FAULT = 1 << stream.CARRIER_FAULT
NEW_CARRIER = 70000


def lay_frames(stim, count, late=()):
    """Frames from FIRST; in a frame of late, bins 1 to 255 come one clock later, so that SOF + 2 is free."""
    starts = []
    start = FIRST
    for f in range(count):
        starts.append(start)
        for k in range(256):
            data = sum((((f * 16 + k // 16) & 0x1FF) << (20 * e)) for e in range(8))
            delay = 1 if f in late and k > 0 else 0
            stim.put(start + 2 * k + delay, (2 if k % 16 == 0 else 0) | (1 if k == 0 else 0), data)
        start += FRAME + (1 if f in late else 0)
    return starts


def run(beats, count=9, late=(), cycles=None):
    """Runs the beats, each (frame, offset from its start of frame, kind, address, value)."""
    stim = Stimulus(cycles or (count + 2) * FRAME)
    stim.reset(0)
    starts = lay_frames(stim, count, late)
    for frame, offset, kind, address, value in beats:
        cycle = starts[frame] + offset
        assert not stim.beats[cycle].valid, f"frame {frame} offset {offset} holds a beat"
        if kind == 'write':
            stim.write(cycle, address, value)
        else:
            stim.read(cycle, address)
    return Stream(StubSolver, TagBeam).run(stim.beats)


def faults(result):
    return [value & FAULT for address, value in result.reads if address == STATUS]


def write(frame, offset, address, value):
    return (frame, offset, 'write', address, value)


def read(frame, offset, address=STATUS):
    return (frame, offset, 'read', address, 0)


# hold committed at slot 2 with the carrier unchanged, so that slot 4 decides
HELD = [write(1, 101, HOLD, 1), write(1, 103, CONTROL, stream.COMMIT)]
NEW_CARRIER_COMMITTED = [write(3, 101, CARRIER_BIN, NEW_CARRIER), write(3, 103, CONTROL, stream.COMMIT)]
AFTER = [read(4, 101), read(6, 101)]


def test_set_at_the_commit_edge_of_a_new_carrier_under_the_hold():
    commit = stream.SOF_TO_COMMIT
    for late, offset, expected in [((), commit - 2, 0), ((), commit, FAULT), ((4,), commit - 1, 0),
                                   ((4,), commit + 1, FAULT)]:
        result = run(HELD + NEW_CARRIER_COMMITTED + [read(2, 101), read(4, offset), read(6, 101)], late=late)
        assert faults(result) == [0, expected, FAULT], (late, offset)

    # the solve of that slot writes the new periods
    solves = [call for call in result.core.solver.calls if call[0] == 'solve']
    assert [(call[3]['HOLD'], call[4]) for call in solves[:3]] == [(1, False), (1, True), (1, False)]


def test_shadow_writes_count_up_to_one_clock_after_the_start_of_frame():
    commit = [write(3, 103, CONTROL, stream.COMMIT)]
    later = [write(5, 101, CONTROL, stream.COMMIT)]
    cases = [
        (commit + [write(4, 1, CARRIER_BIN, NEW_CARRIER)], [FAULT, FAULT]),
        (commit + [write(4, 3, CARRIER_BIN, NEW_CARRIER)] + later, [0, FAULT]),
        ([write(3, 101, CARRIER_BIN, NEW_CARRIER), write(4, 1, CONTROL, stream.COMMIT)], [FAULT, FAULT]),
        ([write(3, 101, CARRIER_BIN, NEW_CARRIER), write(4, 3, CONTROL, stream.COMMIT)], [0, FAULT]),
    ]
    for beats, expected in cases:
        assert faults(run(HELD + beats + AFTER)) == expected, beats

    # the hold that the commit takes, from a start without it
    unheld = [write(3, 101, CARRIER_BIN, NEW_CARRIER), write(3, 103, CONTROL, stream.COMMIT)] + later
    assert faults(run(unheld + [write(4, 1, HOLD, 1)] + AFTER)) == [FAULT, FAULT]
    assert faults(run(unheld + [write(4, 3, HOLD, 1)] + AFTER)) == [0, 0]


def test_stays_clear_in_every_other_row():
    cases = {
        'reinit with commit': [write(3, 101, CARRIER_BIN, NEW_CARRIER),
                               write(3, 103, CONTROL, stream.COMMIT | stream.REINIT)],
        'reinit alone': [write(3, 101, CARRIER_BIN, NEW_CARRIER), write(3, 103, CONTROL, stream.REINIT)],
        'unchanged carrier': [write(3, 101, CARRIER_BIN, 68000), write(3, 103, CONTROL, stream.COMMIT)],
        'hold cleared by the same commit': [write(3, 101, CARRIER_BIN, NEW_CARRIER), write(3, 103, HOLD, 0),
                                            write(3, 105, CONTROL, stream.COMMIT)],
        'no commit': [write(3, 101, CARRIER_BIN, NEW_CARRIER)],
    }
    for name, beats in cases.items():
        result = run(HELD + beats + AFTER)
        assert faults(result) == [0, 0], name
    assert [call[0] for call in result.core.solver.calls].count('solve') == 4


def test_sticky_until_a_write_of_one():
    end = 12 * FRAME
    beats = HELD + NEW_CARRIER_COMMITTED + [
        write(5, 101, CONTROL, stream.COMMIT), read(6, 101),
        write(6, 301, CARRIER_BIN, 71000), write(6, 303, HOLD, 0), write(7, 101, CONTROL, stream.REINIT),
        read(8, 101), write(8, 301, STATUS, 0xFFFFFFBF), read(9, 101)]
    result = run(beats, count=10, cycles=end + 100)
    assert faults(result) == [FAULT, FAULT, FAULT]
    assert result.core.status & FAULT

    # after the last frame two free clocks: the write clears the bit in the clock after its beat
    for offset, expected in [(-1, FAULT), (1, 0)]:
        stim = Stimulus(end + 100)
        stim.reset(0)
        lay_frames(stim, 9)
        stim.write(FIRST + 1 * FRAME + 101, HOLD, 1)
        stim.write(FIRST + 1 * FRAME + 103, CONTROL, stream.COMMIT)
        stim.write(FIRST + 3 * FRAME + 101, CARRIER_BIN, NEW_CARRIER)
        stim.write(FIRST + 3 * FRAME + 103, CONTROL, stream.COMMIT)
        stim.write(end, STATUS, FAULT)
        stim.read(end + offset, STATUS)
        result = Stream(StubSolver, TagBeam).run(stim.beats)
        assert faults(result) == [expected]


def test_set_and_clear_in_one_clock_leave_it_set():
    # frame 4 is late from bin 1, so that a write can take SOF + 2 and take effect at the commit edge
    commit = stream.SOF_TO_COMMIT
    for offset, expected in [(commit - 2, FAULT), (commit - 1, FAULT), (commit + 1, 0)]:
        beats = HELD + NEW_CARRIER_COMMITTED + [write(4, offset, STATUS, FAULT), read(4, 100)]
        assert faults(run(beats, late=(4,))) == [expected], offset

    # set before, cleared at the edge that sets it again
    again = HELD + NEW_CARRIER_COMMITTED + [
        write(5, 101, CARRIER_BIN, 71000), write(5, 103, CONTROL, stream.COMMIT), read(5, 301),
        write(6, commit - 1, STATUS, FAULT), read(6, 100)]
    assert faults(run(again, late=(6,))) == [FAULT, FAULT]


def test_core_reset_clears_it():
    stim = Stimulus(10 * FRAME).reset(0)
    lay_frames(stim, 6)
    stim.write(FIRST + FRAME + 101, HOLD, 1)
    stim.write(FIRST + FRAME + 103, CONTROL, stream.COMMIT)
    stim.write(FIRST + 3 * FRAME + 101, CARRIER_BIN, NEW_CARRIER)
    stim.write(FIRST + 3 * FRAME + 103, CONTROL, stream.COMMIT)
    stim.read(FIRST + 4 * FRAME + 101, STATUS)
    cut = FIRST + 5 * FRAME + 301
    stim.reset(cut, 8)
    stim.read(cut + 8 + stream.RESET_TAKE_DELAY, STATUS)
    result = Stream(StubSolver, TagBeam).run(stim.beats)
    assert result.reads == [(STATUS, FAULT), (STATUS, 0)]
