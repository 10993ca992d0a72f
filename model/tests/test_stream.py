import os

from model import run as model_run
from model.nsb import stream
from model.nsb.stream import Beat, Stream

FRAME = 512


class StubSolver:
    SOLVE_CLOCKS = 950

    def __init__(self):
        self.calls = []

    def initialize(self, cfg):
        self.calls.append(("initialize", dict(cfg)))
        return [(256, [1000, 1001, 1002, 1003])]

    def reinitialize(self, cfg):
        self.calls.append(("reinitialize", dict(cfg)))
        return [(256, [2000, 2001, 2002, 2003])]

    def solve(self, s, snapshot, cfg, carrier_changed):
        self.calls.append(("solve", s, list(snapshot), dict(cfg), carrier_changed))
        return [(s % 16, [s, s, s, s])]


class TagBeam:
    """Beam I is the tag of the bank in use, Q the low bits of the carrier."""

    def __init__(self):
        self.last = None

    def write(self, addr, data):
        self.last = data

    def fit(self):
        return self.last

    def frame(self, bank, carrier_bin, bins):
        return [(bank, carrier_bin & 0x7FFF)] * 256


class EchoBeam(TagBeam):
    """Element 0 times 64, as the throwaway partition of the unit bench."""

    def frame(self, bank, carrier_bin, bins):
        return [(x[0][0] * 64, x[0][1] * 64) for x in bins]


class Stimulus:
    def __init__(self, cycles):
        self.beats = [Beat(1, 0, 0, 0) for _ in range(cycles)]

    def reset(self, start, length=6):
        for n in range(start, start + length):
            self.beats[n].rst_core_n = 0
        return self

    def put(self, n, user, data):
        self.beats[n].valid = 1
        self.beats[n].user = user
        self.beats[n].data = data

    def frame(self, start, number, bins=256, sof=True):
        for k in range(bins):
            pilot = k % 16 == 0
            sample = (number * 16 + k // 16) & 0x1FF
            data = sum(sample << (20 * e) for e in range(8))
            self.put(start + 2 * k, (2 if pilot else 0) | (1 if sof and k == 0 else 0), data)
        return start + 2 * bins

    def frames(self, start, count, pitch=FRAME):
        for f in range(count):
            self.frame(start + f * pitch, f)
        return start + count * pitch

    def write(self, n, address, value):
        self.put(n, 4, (value << 16) | address)

    def read(self, n, address):
        self.put(n, 6, address)


def run(stimulus, beam=TagBeam):
    return Stream(StubSolver, beam).run(stimulus.beats)


def solver_of(result):
    return result.core.solver


def test_output_starts_at_bin_zero_of_frame_two():
    stim = Stimulus(6 * FRAME).reset(0)
    stim.frames(20, 5)
    result = run(stim)
    first = result.beam_words[0]
    assert (first.frame.number, first.position) == (2, 0)
    assert first.edge == 20 + 2 * FRAME + stream.BIN_TO_FIFO
    assert len(result.beam_words) == 3 * 256
    assert [word.position for word in result.beam_words[:256]] == list(range(256))


def test_bins_before_the_first_start_of_frame_are_ignored():
    stim = Stimulus(6 * FRAME).reset(0)
    for k in range(100):
        stim.put(20 + 2 * k, 0, 0)
    stim.frames(400, 4)
    result = run(stim)
    assert result.core.status == 0
    assert result.beam_words[0].frame.number == 2


def test_solve_schedule_snapshot_and_weights():
    stim = Stimulus(40 * FRAME).reset(0)
    stim.frames(20, 38)
    result = run(stim)
    solves = [call for call in solver_of(result).calls if call[0] == "solve"]
    assert [call[1] for call in solves] == list(range(18))
    for call in solves:
        s, snapshot = call[1], call[2]
        frame = 2 * s + 1
        assert snapshot == [((frame * 16 + s % 16) & 0x1FF, 0)] * 8 or snapshot[0][0] == stream.signed(frame * 16 + s % 16, 10)
    tags = {}
    for word in result.beam_words:
        tags.setdefault(word.frame.number, word.frame.banks[0])
    assert tags[2] == 1000 and tags[4] == 1000
    for s in range(16):
        assert tags[2 * s + 5] == s


def test_solved_rises_in_frame_33():
    stim = Stimulus(36 * FRAME).reset(0)
    stim.frames(20, 35)
    for f in (32, 33, 34):
        stim.read(20 + f * FRAME + 1, stream.STATUS)
    stim.read(20 + 34 * FRAME + 101, stream.SOLVE_COUNT)
    result = run(stim)
    values = [value for _, value in result.reads]
    assert values == [0, 0, 1, 16]


def test_commit_takes_shadow_writes_at_the_next_even_frame():
    stim = Stimulus(10 * FRAME).reset(0)
    stim.frames(20, 9)
    stim.write(20 + 3 * FRAME + 1, stream.LOOK_DELAY + 9, 0x12345678)
    stim.write(20 + 3 * FRAME + 3, stream.CARRIER_BIN, 70000)
    stim.write(20 + 3 * FRAME + 5, stream.CONTROL, stream.COMMIT)
    stim.read(20 + 3 * FRAME + 7, stream.CONTROL)
    stim.read(20 + 3 * FRAME + 101, stream.LOOK_DELAY + 9)
    stim.read(20 + 4 * FRAME + 101, stream.CONTROL)
    result = run(stim)
    assert result.reads == [(0, 1), (0x109, 0x12345678), (0, 0)]
    solves = [call for call in solver_of(result).calls if call[0] == "solve"]
    assert solves[0][3]["LOOK_DELAY"][9] == 0 and solves[0][3]["CARRIER_BIN"] == 68000
    assert solves[1][3]["LOOK_DELAY"][9] == 0x12345678 and solves[1][3]["CARRIER_BIN"] == 70000
    assert solves[1][4] and not solves[2][4]
    carrier = {word.frame.number: word.frame.carrier_bin for word in result.beam_words}
    assert carrier[4] == 68000 and carrier[5] == 70000


def test_commit_edge_against_writes_near_the_slot_start():
    sof = 20 + 4 * FRAME
    stim = Stimulus(9 * FRAME).reset(0)
    stim.frames(20, 8)
    stim.write(sof - 1, stream.FORGET, 0x1111)
    stim.write(sof + 1, stream.CONTROL, stream.COMMIT)
    stim.write(sof + 3, stream.LOAD_STEP, 0x2222)
    stim.write(sof + 5, stream.CONTROL, stream.REINIT)
    stim.read(sof + 7, stream.CONTROL)
    result = run(stim)
    calls = solver_of(result).calls
    assert calls[2][0] == "solve" and calls[2][3]["FORGET"] == 0x1111 and calls[2][3]["LOAD_STEP"] == 0x058E
    assert result.reads == [(0, 2)]
    assert calls[3][0] == "reinitialize" and calls[3][1]["LOAD_STEP"] == 0x2222


def test_reinit_restarts_the_solve_count():
    stim = Stimulus(44 * FRAME).reset(0)
    stim.frames(20, 42)
    stim.write(20 + 35 * FRAME + 1, stream.CONTROL, stream.REINIT)
    stim.read(20 + 35 * FRAME + 7, stream.STATUS)
    stim.read(20 + 36 * FRAME + 7, stream.STATUS)
    stim.read(20 + 38 * FRAME + 101, stream.SOLVE_COUNT)
    result = run(stim)
    assert [value for _, value in result.reads] == [1, 0, 0]
    calls = solver_of(result).calls
    kinds = [call[0] for call in calls]
    assert kinds.index("reinitialize") == 1 + 17
    assert calls[19][:2] == ("solve", 0)
    tags = {word.frame.number: word.frame.banks[0] for word in result.beam_words}
    assert tags[38] == 16 and tags[39] == 2000 and tags[41] == 0


def test_status_faults_and_write_one_to_clear():
    stim = Stimulus(6 * FRAME).reset(0)
    end = stim.frames(20, 3)
    stim.put(end - 1, 0, 0)
    stim.read(end + 3, stream.STATUS)
    stim.write(end + 5, stream.STATUS, 0xFFFF)
    stim.read(end + 7, stream.STATUS)
    result = run(stim)
    assert result.reads == [(1, 1 << stream.SPACING_FAULT), (1, 0)]


def test_fault_and_clear_in_the_same_clock_leave_the_bit_set():
    stim = Stimulus(6 * FRAME).reset(0)
    stim.frames(20, 3)
    n = 20 + 3 * FRAME
    stim.frame(n, 3, bins=1)
    stim.put(n + 1, 0, 0)
    stim.write(n + 2, stream.STATUS, 1 << stream.SPACING_FAULT)
    stim.read(n + 100, stream.STATUS)
    result = run(stim)
    assert result.reads[-1][1] & (1 << stream.SPACING_FAULT)


def test_second_read_is_dropped_while_one_is_outstanding():
    stim = Stimulus(4 * FRAME).reset(0)
    stim.read(100, stream.FORGET)
    stim.read(101, stream.CARRIER_BIN)
    stim.read(102, stream.CARRIER_BIN)
    stim.read(103, stream.STATUS)
    result = run(stim)
    assert result.reads == [(2, 0xFEB8), (1, 1 << stream.READ_DROPPED)]


def test_read_waits_for_a_cycle_without_a_beam_word():
    stim = Stimulus(5 * FRAME).reset(0)
    stim.frames(20, 4)
    n = 20 + 2 * FRAME + 10 - stream.READ_TO_RESPONSE + stream.BIN_TO_FIFO
    stim.read(n, stream.FORGET)
    stim.read(n + stream.READ_TO_RESPONSE, stream.FORGET)
    stim.read(n + stream.READ_TO_RESPONSE + 1, stream.FORGET)
    result = run(stim)
    assert len(result.reads) == 2


def test_short_frame_realigns_at_the_next_start_of_frame():
    stim = Stimulus(10 * FRAME).reset(0)
    stim.frames(20, 3)
    stim.frame(20 + 3 * FRAME, 3, bins=100)
    n = stim.frame(20 + 3 * FRAME + 200, 4)
    stim.frame(n, 5)
    stim.read(n + FRAME + 10, stream.STATUS)
    result = run(stim)
    numbers = sorted({word.frame.number for word in result.beam_words})
    assert numbers == [2, 3, 5]
    assert len([word for word in result.beam_words if word.frame.number == 3]) == 100
    assert result.reads == [(1, (1 << stream.FRAME_FAULT) | (0xF << stream.ALIGN_FAULT))]


def test_long_frame_passes_bins_on_and_flags_the_frame():
    stim = Stimulus(10 * FRAME).reset(0)
    stim.frames(20, 3)
    n = stim.frame(20 + 3 * FRAME, 3)
    stim.put(n, 0, 0)
    stim.put(n + 2, 2, 0)
    n = stim.frame(n + 4, 4)
    stim.frame(n, 5)
    stim.read(n + FRAME + 10, stream.STATUS)
    result = run(stim)
    numbers = sorted({word.frame.number for word in result.beam_words})
    # frame 4 starts 4 clocks after the bin that faults, while the partitions refill their weights
    assert numbers == [2, 3, 5]
    bits = (1 << stream.FRAME_FAULT) | (1 << stream.PILOT_FAULT) | (0xF << stream.ALIGN_FAULT)
    assert result.reads == [(1, bits)]


def test_pilot_flag_out_of_place():
    stim = Stimulus(4 * FRAME).reset(0)
    stim.frames(20, 2)
    stim.put(20 + 2, 2, 0)
    stim.read(20 + 3 * FRAME, stream.STATUS)
    result = run(stim)
    assert result.reads == [(1, 1 << stream.PILOT_FAULT)]


def test_core_reset_restarts_frames_and_cuts_the_output():
    stim = Stimulus(12 * FRAME).reset(0)
    stim.frames(20, 4)
    cut = 20 + 3 * FRAME + 100
    stim.reset(cut, 8)
    for f in range(6):
        stim.frame(cut + 50 + f * FRAME, 10 + f)
    result = run(stim)
    frame_three = [word for word in result.beam_words if word.frame.epoch == 1 and word.frame.number == 3]
    assert frame_three[-1].edge == cut + 1
    second = [word for word in result.beam_words if word.frame.epoch == 2]
    assert second[0].frame.number == 2 and second[0].position == 0
    assert second[0].edge == cut + 50 + 2 * FRAME + stream.BIN_TO_FIFO
    assert len(second) == 4 * 256


def test_beats_near_the_reset_edges():
    stim = Stimulus(4 * FRAME).reset(0, 10)
    stim.read(12, stream.FORGET)
    stim.read(13, stream.CARRIER_BIN)
    result = run(stim)
    assert result.reads == [(5, 68000)]


def test_expected_files(tmp_path):
    stim = Stimulus(5 * FRAME).reset(0)
    stim.frames(20, 4)
    stim.read(30, stream.FORGET)
    folder = str(tmp_path)
    with open(os.path.join(folder, "stim.hex"), "w") as out:
        out.write("// stimulus\n")
        for beat in stim.beats:
            word = (beat.rst_core_n << 164) | (beat.valid << 163) | (beat.user << 160) | beat.data
            out.write(f"{word:042x}\n")
    with open(os.path.join(folder, "case.txt"), "w") as out:
        out.write("# settings\ncycles 1\ntready random\n")
    model_run.run(folder, Stream(StubSolver, EchoBeam))
    beams = open(os.path.join(folder, "beams.hex")).read().split("\n")
    assert beams[0].startswith("//")
    first = int(beams[1], 16)
    assert first >> 140 == 2 and (first >> 132) & 0xFF == 0 and (first >> 128) & 7 == 1
    assert (first & 0xFFFF) == stream.signed(2 * 16, 10) * 64
    last = int(beams[256], 16)
    assert (last >> 131) & 1 == 1 and (last >> 132) & 0xFF == 255
    reads = open(os.path.join(folder, "reads.hex")).read().split("\n")
    assert int(reads[1], 16) == (2 << 32) | 0xFEB8
    case = open(os.path.join(folder, "case.txt")).read().split("\n")
    assert case[:5] == ["# settings", "cycles " + str(5 * FRAME), "beams 512", "reads 1", "tready random"]
