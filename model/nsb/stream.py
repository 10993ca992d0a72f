"""Cycle-level model of nsb_top's ports, with the beams computed a frame at a time.

Cycle n of the stimulus is sampled at clock edge n. A state change that the
register file shows "after edge n" is seen by a read beat taken at edge n.
"""

from dataclasses import dataclass, field

from model.nsb.beam import REFILL

BINS = 256
PILOT_SPACING = 16
PILOTS = 16

# core reset: a beat at edge n is taken when rst_core_n was high in cycle n - 3,
# and the output FIFO is written at edge n only when it was high in cycle n - 2
RESET_TAKE_DELAY = 3
RESET_WRITE_DELAY = 2

# clocks from the edge that takes a beat
BIN_TO_FIFO = 11
SOF_TO_COMMIT = 3
FAULT_TO_STATUS = 2
DROP_TO_STATUS = 1
ALIGN_TO_STATUS = 4
READ_TO_RESPONSE = 3
INIT_CLOCKS = 1000

# after a commit that follows a LOOK_DELAY write, the solver copies shadow 8b+e into its memory at the commit
# edge plus LOOK_COPY + 8b + e, before any write taken at that edge; the slot's work starts after the copy
LOOK_COPY = 2
LOOK_COPY_END = LOOK_COPY + 32

# from the first edge that takes a beat after a core reset to the first edge whose start of frame the
# partitions can align on: the initialization's pilot writes, the fit, the first fetch and the weight
# pipeline; every bin before it is ignored without a fault
FIRST_ALIGN = 660

CONTROL = 0x0000
STATUS = 0x0001
FORGET = 0x0002
LOAD_INIT = 0x0003
LOAD_STEP = 0x0004
CARRIER_BIN = 0x0005
SOLVE_COUNT = 0x0006
SOLVE_CLOCKS = 0x0007
HOLD = 0x0008
LOOK_DELAY = 0x0100

COMMIT = 1 << 0
REINIT = 1 << 1

SOLVED = 0
FRAME_FAULT = 1
PILOT_FAULT = 2
SPACING_FAULT = 3
READ_DROPPED = 4
OUTPUT_OVERFLOW = 5
CARRIER_FAULT = 6
ALIGN_FAULT = 8
FIT_OVERRUN = 12
STICKY = (FRAME_FAULT, PILOT_FAULT, SPACING_FAULT, READ_DROPPED, OUTPUT_OVERFLOW, CARRIER_FAULT)

# reset values of the shadowed registers and their widths
REGISTERS = {
    FORGET: ("FORGET", 0xFEB8, 16),
    LOAD_INIT: ("LOAD_INIT", 0x1400, 16),
    LOAD_STEP: ("LOAD_STEP", 0x058E, 16),
    CARRIER_BIN: ("CARRIER_BIN", 68000, 17),
    HOLD: ("HOLD", 0, 1),
}

TYPE_DATA = 0
TYPE_PILOT = 1
TYPE_WRITE = 2
TYPE_READ = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def samples_of(data):
    """The eight (I, Q) samples of a bin beat."""
    return [(signed(data >> (20 * e), 10), signed(data >> (20 * e + 10), 10)) for e in range(8)]


@dataclass
class Beat:
    rst_core_n: int
    valid: int
    user: int
    data: int


def parse_stim(lines):
    beats = []
    for line in lines:
        line = line.strip()
        if not line or line.startswith("//") or line.startswith("@"):
            continue
        word = int(line.split()[0], 16)
        beats.append(Beat(word >> 164 & 1, word >> 163 & 1, word >> 160 & 7, word & ((1 << 160) - 1)))
    return beats


@dataclass
class Frame:
    epoch: int
    number: int
    carrier_bin: int
    banks: list
    bins: dict = field(default_factory=dict)


@dataclass
class BeamWord:
    frame: Frame
    position: int
    edge: int


class Core:
    """State that a core reset clears."""

    def __init__(self, solver_class, beam_class, edge):
        self.shadow = {address: reset for address, (_, reset, _) in REGISTERS.items()}
        self.shadow_look = [0] * 32
        self.active = dict(self.shadow)
        self.active_look = [0] * 32
        self.requests = 0
        self.status = 0
        self.solve_count = 0
        self.solve_clocks = 0
        self.carrier_changed = False
        self.carrier_fault_edge = None
        self.look_written = False

        self.started = False
        self.frame_number = -1
        self.bin_count = 0
        self.last_bin_edge = None
        self.frame = None
        self.aligned = False
        self.align_from = edge + FIRST_ALIGN
        self.generator = 0
        self.snapshots = [[[(0, 0)] * 8 for _ in range(PILOTS)] for _ in range(2)]

        self.events = {}
        self.response = None

        self.solver = solver_class()
        self.beams = [beam_class() for _ in range(4)]
        self.bank_schedule = []
        self.solves_started = 0
        self.busy_until = edge + INIT_CLOCKS
        self.apply_writes(self.solver.initialize(self.config()), 0)

    def config(self):
        cfg = {name: self.active[address] for address, (name, _, _) in REGISTERS.items()}
        cfg["LOOK_DELAY"] = [signed(value, 32) for value in self.active_look]
        return cfg

    def apply_writes(self, writes, first_frame):
        for address, data in writes:
            for b in range(4):
                self.beams[b].write(address, data[b])
        banks = [beam.fit() for beam in self.beams]
        self.bank_schedule.append((first_frame, banks))

    def banks_for(self, number):
        banks = None
        for first_frame, scheduled in self.bank_schedule:
            if first_frame <= number:
                banks = scheduled
        return banks

    def schedule(self, edge, action):
        self.events.setdefault(edge, []).append(action)


class Stream:
    def __init__(self, solver_class=None, beam_class=None):
        if solver_class is None:
            from model.nsb.solver import Solver as solver_class
        if beam_class is None:
            from model.nsb.beam import Beam as beam_class
        self.solver_class = solver_class
        self.beam_class = beam_class
        self.core = None
        self.epoch = 0
        self.pending = []
        self.beam_words = []
        self.reads = []
        self.cycles = 0

    # stream

    def run(self, beats):
        self.cycles = len(beats)
        for n, beat in enumerate(beats):
            core_on = n >= RESET_TAKE_DELAY and beats[n - RESET_TAKE_DELAY].rst_core_n
            write_on = n >= RESET_WRITE_DELAY and beats[n - RESET_WRITE_DELAY].rst_core_n
            if not core_on:
                self.core = None
                self.pending = []
                continue
            if self.core is None:
                self.epoch += 1
                self.core = Core(self.solver_class, self.beam_class, n)
            self.edge(n, write_on)
            if beat.valid:
                self.take(n, beat)
        return self

    def edge(self, n, write_on):
        core = self.core
        for _, action in sorted(core.events.pop(n, []), key=lambda item: item[0]):
            action(n)

        # FIFO writes at this edge
        while self.pending and self.pending[0].edge == n:
            word = self.pending.pop(0)
            if write_on:
                self.beam_words.append(word)
        if core.response is not None and core.response[0] == n:
            if write_on:
                self.reads.append(core.response[1:])
            core.response = None

    def take(self, n, beat):
        kind = beat.user >> 1
        if kind in (TYPE_DATA, TYPE_PILOT):
            self.take_bin(n, beat)
        elif kind == TYPE_WRITE:
            self.take_write(n, beat.data & 0xFFFF, beat.data >> 16 & 0xFFFFFFFF)
        else:
            self.take_read(n, beat.data & 0xFFFF)

    # ingress

    def take_bin(self, n, beat):
        core = self.core
        if core.last_bin_edge == n - 1:
            self.set_status(n + FAULT_TO_STATUS, SPACING_FAULT)
            return
        core.last_bin_edge = n

        sof = beat.user & 1
        pilot_type = beat.user >> 1 & 1
        if sof:
            if core.started and core.bin_count < BINS:
                self.set_status(n + FAULT_TO_STATUS, FRAME_FAULT)
            core.started = True
            core.frame_number += 1
            core.bin_count = 0
            self.start_frame(n)
        elif core.started and core.bin_count >= BINS:
            self.set_status(n + FAULT_TO_STATUS, FRAME_FAULT)

        position = core.bin_count if core.started else None
        if core.started:
            core.bin_count = min(core.bin_count + 1, BINS)
            pilot_position = position < BINS and position % PILOT_SPACING == 0
            if pilot_type != pilot_position:
                self.set_status(n + FAULT_TO_STATUS, PILOT_FAULT)
            if pilot_position:
                core.snapshots[core.frame_number % 2][position // PILOT_SPACING] = samples_of(beat.data)
        self.partitions(n, sof, position, beat.data)

    def start_frame(self, n):
        core = self.core
        number = core.frame_number
        core.frame = Frame(self.epoch, number, core.active[CARRIER_BIN], core.banks_for(number))
        if number >= 2 and number % 2 == 0 and core.busy_until <= n + SOF_TO_COMMIT - 2:
            core.schedule(n + SOF_TO_COMMIT, (0, lambda edge: self.slot_start(edge, number)))

    def partitions(self, n, sof, position, data):
        """Bins that meet the weight generator's count leave the partitions 8 clocks after the hub."""
        core = self.core
        if not core.aligned:
            if not sof or n < core.align_from:
                return
            core.aligned = True
            core.generator = 0
        elif (sof and core.generator != 0) or (not sof and core.generator == 0):
            core.aligned = False
            core.generator = 0
            core.align_from = n + REFILL
            for b in range(4):
                self.set_status(n + ALIGN_TO_STATUS, ALIGN_FAULT + b)
            return
        core.generator = (core.generator + 1) % BINS
        if core.frame.number >= 2:
            core.frame.bins[position] = data
            self.pending.append(BeamWord(core.frame, position, n + BIN_TO_FIFO))

    # solver slot

    def slot_start(self, n, number):
        core = self.core
        reinit = core.requests & REINIT
        core.carrier_changed = False
        if core.requests:
            core.carrier_changed = core.shadow[CARRIER_BIN] != core.active[CARRIER_BIN]
            if core.requests == COMMIT and core.carrier_changed and core.shadow[HOLD]:
                core.status |= 1 << CARRIER_FAULT
                core.carrier_fault_edge = n
            core.active = dict(core.shadow)
            if core.look_written:
                for index in range(32):
                    core.schedule(n + LOOK_COPY + index, (0, self.look_copy(index)))
            core.look_written = False
        core.requests = 0
        first_frame = number + 3
        if reinit:
            core.solves_started = 0
            core.solve_count = 0
            core.status &= ~(1 << SOLVED)
            core.busy_until = n + INIT_CLOCKS

            def reinitialize(edge):
                core.apply_writes(core.solver.reinitialize(core.config()), first_frame)
            core.schedule(n + LOOK_COPY_END, (2, reinitialize))
            return
        s = core.solves_started
        core.solves_started += 1
        snapshot = core.snapshots[(number - 1) % 2][s % PILOTS]
        carrier_changed = core.carrier_changed

        def solve(edge):
            core.apply_writes(core.solver.solve(s, snapshot, core.config(), carrier_changed), first_frame)
        core.schedule(n + LOOK_COPY_END, (2, solve))
        clocks = self.solver_class.SOLVE_CLOCKS
        core.busy_until = n + clocks
        core.schedule(n + clocks, (2, self.solve_done))

    def look_copy(self, index):
        core = self.core

        def action(edge):
            core.active_look[index] = core.shadow_look[index]
        return action

    def solve_done(self, n):
        core = self.core
        core.solve_count = (core.solve_count + 1) & 0xFFFF
        core.solve_clocks = self.solver_class.SOLVE_CLOCKS & 0x7FF
        if core.solve_count >= PILOTS:
            core.status |= 1 << SOLVED

    # register file

    def set_status(self, edge, bit):
        def action(n):
            self.core.status |= 1 << bit
        self.core.schedule(edge, (2, action))

    def take_write(self, n, address, value):
        core = self.core

        def action(edge):
            if address == CONTROL:
                core.requests |= value & (COMMIT | REINIT)
            elif address == STATUS:
                clear = sum(1 << bit for bit in STICKY) & value

                # The slot start runs before the writes at its edge, so a clear that takes effect there would
                # undo the carrier fault just set. The fault wins, as every other fault does.
                if core.carrier_fault_edge == edge:
                    clear &= ~(1 << CARRIER_FAULT)
                core.status &= ~clear
            elif address in REGISTERS:
                core.shadow[address] = value & ((1 << REGISTERS[address][2]) - 1)
            elif LOOK_DELAY <= address < LOOK_DELAY + 32:
                core.shadow_look[address - LOOK_DELAY] = value
                core.look_written = True
        core.schedule(n + 1, (1, action))

    def read_value(self, address):
        core = self.core
        if address == CONTROL:
            return core.requests
        if address == STATUS:
            return core.status
        if address in REGISTERS:
            return core.shadow[address]
        if address == SOLVE_COUNT:
            return core.solve_count
        if address == SOLVE_CLOCKS:
            return core.solve_clocks
        if LOOK_DELAY <= address < LOOK_DELAY + 32:
            return core.shadow_look[address - LOOK_DELAY]
        return 0

    def take_read(self, n, address):
        core = self.core
        if core.response is not None:
            self.set_status(n + DROP_TO_STATUS, READ_DROPPED)
            return
        edge = n + READ_TO_RESPONSE
        if any(word.edge == edge for word in self.pending):
            edge += 1
        core.response = (edge, address, self.read_value(address))

    # expected files

    def beam_lines(self):
        outputs = {}
        lines = []
        beam = self.beam_class()
        for word in self.beam_words:
            frame = word.frame
            key = id(frame)
            if key not in outputs:
                bins = [samples_of(frame.bins.get(position, 0)) for position in range(BINS)]
                outputs[key] = [beam.frame(frame.banks[b], frame.carrier_bin, bins)
                                for b in range(4)]
            data = 0
            for b in range(4):
                i, q = outputs[key][b][word.position]
                data |= ((q & 0xFFFF) << (32 * b + 16)) | ((i & 0xFFFF) << (32 * b))
            last = int(word.position == BINS - 1)
            sof = int(word.position == 0)
            lines.append(((frame.number & 0xFFFF) << 140) | (word.position << 132) | (last << 131)
                         | (sof << 128) | data)
        return lines

    def read_lines(self):
        return [(address << 32) | (value & 0xFFFFFFFF) for address, value in self.reads]
