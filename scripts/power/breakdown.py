#!/usr/bin/env python3
"""Power of a signed-off level by unit and by class of cell, with its clock and access gating candidates."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clocks = set()
        self.functions = {}
        self.flop = False
        self.latch = False
        self.clock_gate = False
        self.gate_out = None
        self.gate_clock = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def kind(self):
        if self.clock_gate:
            return "gate"
        if self.flop:
            return "flop"
        if self.latch:
            return "latch"
        inputs, outputs = self.inputs(), self.outputs()
        if not outputs:
            return "diode"
        if not inputs and all(self.functions.get(pin) in ("0", "1") for pin in outputs):
            return "tie"
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "")
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'"):
                return "inverter"
        return "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        for number, line in enumerate(read_lines(path), 1):
            for match in LIBERTY_TOKEN.finditer(line):
                group, name, key, value, close = match.groups()
                if close:
                    if not stack:
                        fail(f"{path}:{number}: a brace closes no group")
                    stack.pop()
                    continue
                if group:
                    name = name.strip().strip('"')
                    stack.append((group, name))
                    kinds = [kind for kind, _ in stack]
                    if kinds[1:] == ["cell"]:
                        cells[name] = Cell(name)
                    elif len(kinds) == 3 and kinds[1] == "cell" and group in ("ff", "ff_bank"):
                        cells[stack[1][1]].flop = True
                    elif len(kinds) == 3 and kinds[1] == "cell" and group in ("latch", "latch_bank"):
                        cells[stack[1][1]].latch = True
                    continue
                kinds = [kind for kind, _ in stack]
                value = value.strip().strip('"').strip()
                if kinds[1:] == ["cell"] and key == "clock_gating_integrated_cell":
                    cells[stack[1][1]].clock_gate = True
                    continue
                if len(kinds) < 3 or kinds[1] != "cell" or kinds[2:] not in (["pin"], ["bus"], ["bus", "pin"]):
                    continue
                cell = cells[stack[1][1]]
                pin = re.sub(r"\[.*", "", stack[-1][1])
                if key == "direction":
                    cell.directions[pin] = value
                elif key == "clock" and value == "true":
                    cell.clocks.add(pin)
                elif key == "function":
                    cell.functions[pin] = value
                elif key == "clock_gate_out_pin" and value == "true":
                    cell.gate_out = pin
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell.gate_clock = pin
        if stack:
            fail(f"{path}: ends inside the group {stack[-1][0]} ({stack[-1][1]})")
    return cells


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path, library):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        return token

    def net_expression():
        name = plain(take())
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            name += f"[{take()}]"
            take("]")
        return name

    modules = 0
    while position < len(tokens):
        if take() != "module":
            fail(f"{path}: text outside a module near token {position}")
        modules += 1
        netlist.top = plain(take())
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                statement = []
                while (token := take()) != ";":
                    statement.append(token)
                if statement and statement[0] == "[":
                    high, low = int(statement[1]), int(statement[3])
                    width = range(min(high, low), max(high, low) + 1)
                    statement = statement[5:]
                for name in (plain(token) for token in statement if token != ","):
                    if word == "wire":
                        continue
                    bits = [f"{name}[{bit}]" for bit in width] if width else [name]
                    for bit in bits:
                        netlist.ports[bit] = word
                continue
            if word == "assign":
                fail(f"{path}: assign statements are not read")
            cell, instance = word, plain(take())
            if cell not in library:
                fail(f"{path}: instance {instance} of {cell}, which no Liberty file holds")
            netlist.cells[instance] = cell
            pins = {}
            take("(")
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    fail(f"{path}: pin of {instance} expected, '{token}' found")
                pin = take()
                take("(")
                if tokens[position] == ")":
                    take(")")
                    continue
                if tokens[position] == "{":
                    take("{")
                    nets = [net_expression()]
                    while take() == ",":
                        nets.append(net_expression())
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                else:
                    pins[pin] = net_expression()
                take(")")
            take(";")
            netlist.pins[instance] = pins
            directions = library[cell].directions
            for pin, net in pins.items():
                direction = directions.get(re.sub(r"\[.*", "", pin))
                if direction is None:
                    fail(f"{path}: pin {pin} of {instance} is not in the Liberty of {cell}")
                if direction == "output":
                    if net in netlist.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    netlist.drivers[net] = (instance, pin)
                else:
                    netlist.loads[net].append((instance, pin))
    if modules != 1:
        fail(f"{path}: {modules} modules, a flat netlist has one")
    return netlist


POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != POWER_HEADER:
        fail(f"{path}:1: not the header {' '.join(POWER_HEADER)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected: {line[:80]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power that is not a number: {line[:80]}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-18:
            fail(f"{path}:{number}: the parts do not add up to the total: {line[:80]}")
        if fields[0] in power:
            fail(f"{path}:{number}: {fields[0]} listed twice")
        power[fields[0]] = (fields[1], [value * 1e3 for value in values])
    return power


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    lines = read_lines(path)
    activity = {}
    closing = None
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach {objects setter}"):
            closing = number
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: not an activity line: {line[:80]}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: an activity that is not a number: {line[:80]}")
    if closing is None or len(lines) - closing > 6:
        fail(f"{path}: the closing loop that applies the activity is missing or longer than expected")
    return activity


def read_spares(path):
    spares = set()
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[0].startswith("spare_"):
            fail(f"{path}:{number}: not a spare line: {line[:80]}")
        spares.add(fields[0])
    return spares


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    try:
        notes = report["checks"]["power"]["notes"]
        items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
    except (KeyError, TypeError):
        fail(f"{path}: no power check")
    return report, notes, items


# units of each level: instance names that synthesis kept, in the order of the tables
LEVELS = {
    "nsb_beam": {
        "rules": [
            (r"u_pilot_store\.u_pilot\.u_macro(_\d+)?$", "SRAMs", "u_pilot, u_coef0, u_coef1"),
            (r"u_coef_bank\.u_coef[01]\.u_macro(_\d+)?$", "SRAMs", "u_pilot, u_coef0, u_coef1"),
            (r"u_interp\.", "interpolator", "u_interp"),
            (r"u_fit\.", "fit", "u_fit"),
            (r"u_coef_bank\.", "coefficient bank", "u_coef_bank"),
            (r"u_pilot_store\.", "pilot store", "u_pilot_store"),
            (r"g_phase\[0\]\.", "phase unit 0", "g_phase[0].u_phase"),
            (r"g_phase\[1\]\.", "phase unit 1", "g_phase[1].u_phase"),
            (r"g_phase\[2\]\.", "phase unit 2", "g_phase[2].u_phase"),
            (r"g_phase\[3\]\.", "phase unit 3", "g_phase[3].u_phase"),
            (r"g_lane\[0\]\.", "lane 0", "g_lane[0].u_lane"),
            (r"g_lane\[1\]\.", "lane 1", "g_lane[1].u_lane"),
            (r"g_lane\[2\]\.", "lane 2", "g_lane[2].u_lane"),
            (r"g_lane\[3\]\.", "lane 3", "g_lane[3].u_lane"),
            (r"u_combine\.", "combiner", "u_combine"),
            (r"u_weight_gate\.", "input register, alignment, weight gate", "nsb_beam"),
            (r"scan_lockup_", "scan lockup latches", "scan_lockup_N"),
        ],
        "own": ("input register, alignment, weight gate", "nsb_beam"),
        "frame_pin": "bin_sof",
        "slot_pin": "pilot_done",
        # accesses a frame in steady state, with a solve in every other frame
        "needed": {
            "u_pilot_store.u_pilot.u_macro": 136,
            "u_coef_bank.u_coef0.u_macro": 192,
            "u_coef_bank.u_coef1.u_macro": 192,
        },
    },
    "nsb_top": {
        "rules": [
            (r"u_capture\.u_snap\.u_macro(_\d+)?$", "SRAMs", "u_snap, u_factor0 to 2"),
            (r"u_solver\.g_factor\[\d\]\.u_factor\.u_macro(_\d+)?$", "SRAMs", "u_snap, u_factor0 to 2"),
            (r"u_beam0$", "partition u_beam0", "u_beam0"),
            (r"u_beam1$", "partition u_beam1", "u_beam1"),
            (r"u_beam2$", "partition u_beam2", "u_beam2"),
            (r"u_beam3$", "partition u_beam3", "u_beam3"),
            (r"u_ingress\.", "ingress", "u_ingress"),
            (r"u_capture\.", "capture", "u_capture"),
            (r"u_solver\.u_cordic\.", "solver, CORDIC", "u_solver.u_cordic"),
            (r"u_solver\.u_divider\.", "solver, divider", "u_solver.u_divider"),
            (r"u_solver\.", "solver, the rest", "u_solver"),
            (r"u_config\.", "config", "u_config"),
            (r"u_egress\.", "egress", "u_egress"),
            (r"u_core_reset_sync\.", "core reset", "nsb_top"),
            (r"scan_lockup_", "scan lockup latches", "scan_lockup_N"),
        ],
        "own": ("core reset", "nsb_top"),
        "frame_pin": "u_beam0.bin_sof",
        "slot_pin": "u_beam0.pilot_done",
        "needed": {
            "u_capture.u_snap.u_macro": 82.5,
        },
    },
}

EXTRA_UNITS = [("clock tree", "buffers and inverters on clock nets"), ("spares", "the level's spare list"),
               ("antenna diodes", ""), ("fill and decap", ""), ("not assigned", "")]

CLASSES = ["clock buffers and inverters", "clock gates", "flops behind a clock gate", "flops on an ungated clock",
           "lockup latches", "combinational cells", "SRAM macros", "partitions", "spares and ties",
           "antenna diodes, fill and decap"]


class Level:
    def __init__(self, options):
        folder = Path(options.signoff)
        self.folder = folder
        self.report, self.notes, self.items = read_report(folder / "report.json")
        self.top = self.report.get("top")
        if self.top not in LEVELS:
            fail(f"{folder}/report.json: no unit table for the top {self.top}")
        self.setup = LEVELS[self.top]
        self.figures = self.report["figures"]
        self.seconds = self.figures["workload_ns"] * 1e-9
        macros = sorted((folder / "power").glob("macro*.lib"))
        self.library = read_liberty([options.liberty] + [str(path) for path in macros])
        self.netlist = read_verilog(folder / "layout" / "final.v", self.library)
        self.power = read_power(folder / "power" / "instances.tsv")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        self.spares = read_spares(options.spares)
        self.partition = None
        if options.partition:
            self.partition, _, _ = read_report(Path(options.partition) / "report.json")

    def pulses(self, pin):
        if pin not in self.activity:
            fail(f"{self.folder}/activity/activity.tcl: no activity for {pin}")
        return self.activity[pin][0] * self.seconds / 2

    def check_power(self):
        netlist = self.netlist
        for instance, cell in netlist.cells.items():
            if instance not in self.power:
                fail(f"{self.folder}/power/instances.tsv: no row for {instance} of the netlist")
            if self.power[instance][0] != cell:
                fail(f"{self.folder}/power/instances.tsv: {instance} is {self.power[instance][0]}, "
                     f"the netlist has {cell}")
        for instance, (cell, _) in self.power.items():
            if cell not in self.library:
                fail(f"{self.folder}/power/instances.tsv: {instance} is {cell}, which no Liberty file holds")
            if instance not in netlist.cells and self.library[cell].directions:
                fail(f"{self.folder}/power/instances.tsv: {instance} is not in the netlist, and {cell} has pins")

        # partitions count with their own run
        self.partitions = [instance for instance, (cell, _) in self.power.items() if cell == "nsb_beam"]
        if self.partitions:
            if self.partition is None:
                fail("the top holds partitions: give the partition's sign-off folder")
            own = [self.partition["figures"][name] for name in
                   ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
            stated = [note for note in self.notes if "nsb_beam counts with" in note]
            if not stated or f"{own[3]:.2f} mW" not in stated[0]:
                fail(f"{self.folder}/report.json: the partitions are not counted with the {own[3]:.2f} mW of the "
                     f"partition's run given ({stated[0] if stated else 'no note'})")
            for instance in self.partitions:
                if any(self.power[instance][1]):
                    fail(f"{self.folder}/power/instances.tsv: {instance} has power of its own")
                self.power[instance] = ("nsb_beam", own)

        sums = [0.0] * 4
        for instance, (cell, values) in self.power.items():
            if instance in self.partitions:
                continue
            sums = [total + value for total, value in zip(sums, values)]
        macro = sum(values[3] for cell, values in self.power.values() if cell.startswith("RM_") or cell == "nsb_beam")
        self.total = sum(values[3] for _, values in self.power.values())
        pairs = [("internal_power_mw", sums[0]), ("switching_power_mw", sums[1]), ("leakage_power_mw", sums[2]),
                 ("macro_power_mw", macro), ("power_mw", self.total)]
        for name, value in pairs:
            stated = self.figures[name]
            if abs(value - stated) > 1e-3 * abs(stated) and abs(value - stated) > 1e-6:
                fail(f"{self.folder}: the instances add up to {value:.4f} mW of {name}, "
                     f"the report gives {stated:.4f} mW")

    def trace_clocks(self):
        netlist = self.netlist
        self.clock_tree = set()
        self.gate_of = {}
        self.root_of = {}
        memo = {}

        def trace(net):
            if net in memo:
                return memo[net]
            memo[net] = (None, None)
            if net in netlist.ports:
                result = (None, net)
            elif net not in netlist.drivers:
                result = (None, None)
            else:
                instance, pin = netlist.drivers[net]
                cell = self.library[netlist.cells[instance]]
                kind = cell.kind()
                if kind in ("buffer", "inverter"):
                    self.clock_tree.add(instance)
                    result = trace(netlist.pins[instance][cell.inputs()[0]])
                elif kind == "gate" and pin == cell.gate_out:
                    result = (instance, trace(netlist.pins[instance].get(cell.gate_clock))[1])
                else:
                    result = (None, None)
            memo[net] = result
            return result

        for instance, cell_name in netlist.cells.items():
            cell = self.library[cell_name]
            for pin in cell.clocks:
                net = netlist.pins[instance].get(pin)
                if net is None:
                    continue
                gate, root = trace(net)
                if cell.kind() in ("flop", "latch"):
                    self.gate_of[instance] = gate
                    self.root_of[instance] = root
        lost = sorted(instance for instance, root in self.root_of.items() if root is None and instance not in self.spares)
        if lost:
            fail(f"{self.folder}: the clock of {len(lost)} registers traces back to no port, "
                 f"{', '.join(lost[:5])} among them")
        roots = Counter(root for root in self.root_of.values() if root)
        if not roots:
            fail(f"{self.folder}: no register has a clock from a port")
        self.clock = roots.most_common(1)[0][0]

    def assign_units(self):
        netlist = self.netlist
        rules = [(re.compile(pattern), unit) for pattern, unit, _ in self.setup["rules"]]
        own = self.setup["own"][0]
        self.unit = {}
        self.method = {}

        for instance, (cell, _) in self.power.items():
            kind = self.library[cell].kind()
            if instance not in netlist.cells:
                unit, method = "fill and decap", "cell without signal pins"
            elif instance in self.spares:
                unit, method = "spares", "spare list"
            elif kind == "diode":
                unit, method = "antenna diodes", "cell"
            elif instance in self.clock_tree:
                unit, method = "clock tree", "clock trace"
            else:
                unit = next((unit for pattern, unit in rules if pattern.match(instance)), None)
                method = "name"
                if unit is None and "$_" in instance:
                    unit = own
            if unit:
                self.unit[instance] = unit
                self.method[instance] = method

        # the rest takes the unit of the pins it drives, or else of the pins that drive it; an SRAM's pins count
        # for the unit around it, and a partition's pins for none
        voting = {instance: next((unit for pattern, unit in rules if unit != "SRAMs" and pattern.match(instance)), own)
                  for instance, unit in self.unit.items() if unit == "SRAMs"}

        def neighbours(instance, forward):
            cell = self.library[netlist.cells[instance]]
            found = []
            if forward:
                for pin in cell.outputs():
                    for bit, net in netlist.pins[instance].items():
                        if re.sub(r"\[.*", "", bit) == pin:
                            found += [load for load, _ in netlist.loads.get(net, [])]
            else:
                for bit, net in netlist.pins[instance].items():
                    if cell.directions.get(re.sub(r"\[.*", "", bit)) == "input" and net in netlist.drivers:
                        found.append(netlist.drivers[net][0])
            return [other for other in found if self.unit.get(other) not in ("spares", "antenna diodes")
                    and other not in self.partitions]

        order = [unit for _, unit, _ in self.setup["rules"]] + [own] + [unit for unit, _ in EXTRA_UNITS]
        rank = {unit: index for index, unit in enumerate(dict.fromkeys(order))}
        for forward, method in ((True, "fan-out"), (False, "fan-in")):
            pending = [instance for instance in netlist.cells if instance not in self.unit]
            state = {}
            for start in pending:
                if start in state:
                    continue
                stack = [(start, iter(neighbours(start, forward)))]
                state[start] = "open"
                while stack:
                    instance, others = stack[-1]
                    other = next(others, None)
                    if other is not None:
                        if other not in self.unit and other not in state:
                            state[other] = "open"
                            stack.append((other, iter(neighbours(other, forward))))
                        continue
                    stack.pop()
                    state[instance] = "done"
                    votes = Counter(voting.get(other, self.unit[other])
                                    for other in neighbours(instance, forward) if other in self.unit)
                    if votes:
                        best = max(votes.items(), key=lambda item: (item[1], -rank[item[0]]))[0]
                        self.unit[instance] = best
                        self.method[instance] = method
        left = [instance for instance in netlist.cells if instance not in self.unit]
        for instance in left:
            self.unit[instance] = "not assigned"
            self.method[instance] = "no labelled neighbour"

        # what the cells left over connect to, for the record
        self.left_ends = Counter()
        for instance in left:
            for bit, net in netlist.pins[instance].items():
                if net in netlist.ports:
                    self.left_ends["port " + re.sub(r"\[.*", "", net)] += 1
                ends = netlist.loads.get(net, []) + ([netlist.drivers[net]] if net in netlist.drivers else [])
                for other, pin in ends:
                    if self.unit.get(other) != "not assigned" and self.unit.get(other) != "antenna diodes":
                        self.left_ends[f"{self.unit[other]} pin " + re.sub(r"\[.*", "", pin)] += 1

    def assign_classes(self):
        self.cell_class = {}
        for instance, (cell, _) in self.power.items():
            kind = self.library[cell].kind()
            if instance not in self.netlist.cells or kind == "diode":
                name = "antenna diodes, fill and decap"
            elif instance in self.spares or kind == "tie":
                name = "spares and ties"
            elif cell == "nsb_beam":
                name = "partitions"
            elif cell.startswith("RM_"):
                name = "SRAM macros"
            elif instance in self.clock_tree:
                name = "clock buffers and inverters"
            elif kind == "gate":
                name = "clock gates"
            elif kind == "flop":
                name = "flops behind a clock gate" if self.gate_of.get(instance) else "flops on an ungated clock"
            elif kind == "latch":
                name = "lockup latches"
            elif kind == "logic" or kind in ("buffer", "inverter"):
                name = "combinational cells"
            else:
                fail(f"{instance} of {cell}: no class for a cell of kind {kind}")
            self.cell_class[instance] = name

    def rate(self, instance, pin):
        name = f"{instance}.{pin}"
        if name not in self.activity:
            fail(f"{self.folder}/activity/activity.tcl: no activity for {name}")
        return self.activity[name]

    def holds(self, instance):
        """Whether the flop's D comes from its own Q within six cells, as a hold multiplexer gives it."""
        netlist = self.netlist
        pins = netlist.pins[instance]
        own = {pins.get("Q")}
        for _ in range(2):
            for net in list(own):
                for load, _ in netlist.loads.get(net, []):
                    if self.library[netlist.cells[load]].kind() in ("buffer", "inverter"):
                        own.add(netlist.pins[load][self.library[netlist.cells[load]].outputs()[0]])
        frontier = {pins.get("D")}
        for _ in range(6):
            if frontier & own:
                return True
            reached = set()
            for net in frontier:
                if net not in netlist.drivers:
                    continue
                driver = netlist.drivers[net][0]
                cell = self.library[netlist.cells[driver]]
                if cell.kind() in ("flop", "latch", "gate") or netlist.cells[driver].startswith("RM_"):
                    continue
                reached |= {netlist.pins[driver].get(pin) for pin in cell.inputs()}
            frontier = reached - {None}
        return bool(frontier & own)

    def registers(self):
        clock_edges = self.activity.get(self.clock, (0.0, 0.0))[0] / 2
        if clock_edges <= 0:
            fail(f"{self.folder}/activity/activity.tcl: the clock {self.clock} does not run")
        groups = {}
        self.enable_misses = []
        self.stopped = []
        for instance, cell in self.netlist.cells.items():
            if self.library[cell].kind() != "flop" or instance in self.spares:
                continue
            register = instance.split("$_")[0]
            name = re.sub(r"(\[\d+\])+$", "", register)
            kind = instance.split("$_")[1] if "$_" in instance else ""
            enable = bool(re.match(r"S?DFF\w*E_", kind))
            mux = self.holds(instance)
            if enable and not mux:
                self.enable_misses.append(instance)
            clock = self.rate(instance, "CLK")[0] / 2
            root = self.root_of[instance]
            root_edges = self.activity.get(root, (0.0, 0.0))[0] / 2
            if root_edges <= 0:
                fail(f"{self.folder}/activity/activity.tcl: the clock {root} of {instance} does not run")
            if "Q" not in self.netlist.pins[instance]:
                continue
            changes = self.rate(instance, "Q")[0]
            group = groups.setdefault(name, {"unit": self.unit[instance], "bits": 0, "slow": [], "clock": [],
                                             "roots": set()})
            group["bits"] += 1
            group["clock"].append(clock / root_edges)
            group["roots"].add(root)
            if clock <= 0:
                self.stopped.append(instance)
            elif changes / clock < 0.5:
                group["slow"].append((instance, changes / clock, self.power[instance][1][3],
                                      self.gate_of.get(instance), enable))
        self.clock_edges = clock_edges
        return groups

    def srams(self):
        frames = round(self.pulses(self.setup["frame_pin"]))
        slots = round(self.pulses(self.setup["slot_pin"]))
        if frames < 1:
            fail(f"{self.folder}: no start of frame on {self.setup['frame_pin']} in the workload")
        rows = []
        for instance, (cell, values) in self.power.items():
            if not cell.startswith("RM_"):
                continue
            clock, _ = self.rate(instance, "A_CLK")
            edges = clock / 2 * self.seconds
            if abs(clock / 2 - self.clock_edges) > 1e-3 * self.clock_edges:
                fail(f"{instance}: its clock is gated, so its enabled clocks cannot be read from the activity")
            enabled = self.rate(instance, "A_MEN")[1] * edges
            writing = self.rate(instance, "A_WEN")[1] * edges
            rows.append((instance, cell, values[3], edges / frames, enabled, writing, enabled / frames,
                         self.setup["needed"].get(instance)))
        return frames, slots, sorted(rows, key=lambda row: -row[2])


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def milliwatts(value):
    return f"{value:,.3f}"


def kept_by(bits):
    gates = sorted({re.sub(r"\.u_cell$", "", bit[3]) for bit in bits if bit[3]})
    gated = sum(1 for bit in bits if bit[3])
    held = sum(1 for bit in bits if bit[4])
    parts = []
    if gates:
        parts.append("clock gate " + ", ".join(gates) + ("" if gated == len(bits) else f" on {gated} bits"))
    if held:
        parts.append("hold multiplexer" + ("" if held == len(bits) else f" on {held} bits"))
    return " and ".join(parts) if parts else "neither"


def sum_by(level, key):
    """Cell count and internal, switching, leakage and total power of each value of key over the instances."""
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, (cell, values) in level.power.items():
        row = sums[key[instance]]
        row[0] += 1
        for index in range(4):
            row[index + 1] += values[index]
    return sums


def report_level(level, rows_shown):
    out = []
    total = level.total
    name = level.report.get("name")
    out.append(f"{name} ({level.top}), {level.items.get('total', '')}; sign-off {level.report.get('version')}, "
               f"release {level.report.get('release')}, from {level.folder}\n")

    figures = [(figure, milliwatts(level.figures[figure])) for figure in
               ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw")]
    out.append(f"{name}: the report's figures (mW)\n")
    out.append(table(["figure", "mW"], figures))

    units = [(unit, instance) for _, unit, instance in level.setup["rules"]]
    units += [level.setup["own"]] + list(EXTRA_UNITS)
    sums = sum_by(level, level.unit)
    rows = []
    for unit, instance in dict(units).items():
        if unit not in sums:
            continue
        count, internal, switching, leakage, power = sums[unit]
        rows.append((unit, instance, f"{count:,}", milliwatts(internal), milliwatts(switching),
                     milliwatts(leakage), milliwatts(power), f"{100 * power / total:.1f}%"))
    added = [sum(row[index] for row in sums.values()) for index in range(5)]
    rows.append(("sum of the rows", "", f"{added[0]:,}", milliwatts(added[1]), milliwatts(added[2]),
                 milliwatts(added[3]), milliwatts(added[4]), f"{100 * added[4] / total:.1f}%"))
    rows.append(("the report's power_mw less the sum", "", "", "", "", "",
                 f"{level.figures['power_mw'] - added[4]:+.6f}", ""))
    out.append(f"{name}: power by unit (mW)\n")
    out.append(table(["unit", "instance", "cells", "internal", "switching", "leakage", "total", "share"], rows))

    if level.left_ends:
        out.append(f"{name}: the cells not assigned connect only to " +
                   ", ".join(f"{end} ({count})" for end, count in sorted(level.left_ends.items())) + "\n")

    methods = defaultdict(lambda: [0, 0.0])
    for instance, (cell, values) in level.power.items():
        methods[level.method[instance]][0] += 1
        methods[level.method[instance]][1] += values[3]
    out.append(f"{name}: how each cell found its unit\n")
    out.append(table(["by", "cells", "mW"], [(method, f"{count:,}", milliwatts(power))
                                             for method, (count, power) in methods.items()]))

    classes = sum_by(level, level.cell_class)
    rows = [(name_, f"{row[0]:,}", milliwatts(row[1]), milliwatts(row[2]), milliwatts(row[3]), milliwatts(row[4]),
             f"{100 * row[4] / total:.1f}%") for name_, row in ((c, classes[c]) for c in CLASSES) if row[0]]
    added = sum(row[4] for row in classes.values())
    rows.append(("sum of the rows", f"{sum(row[0] for row in classes.values()):,}", "", "", "", milliwatts(added),
                 f"{100 * added / total:.1f}%"))
    out.append(f"{name}: power by class of cell (mW)\n")
    out.append(table(["class", "cells", "internal", "switching", "leakage", "total", "share"], rows))

    groups = level.registers()
    candidates = sorted(((register, group, sum(bit[2] for bit in group["slow"]))
                         for register, group in groups.items() if group["slow"]), key=lambda item: -item[2])
    flops = sum(group["bits"] for group in groups.values())
    flop_power = sum(level.power[instance][1][3] for instance, cell in level.netlist.cells.items()
                     if level.library[cell].kind() == "flop" and instance not in level.spares)
    rows = []
    for register, group, power in candidates[:rows_shown]:
        clock = group["clock"]
        share = f"{100 * min(clock):.1f}" if max(clock) - min(clock) < 5e-4 else \
            f"{100 * min(clock):.1f} to {100 * max(clock):.1f}"
        rates = [bit[1] for bit in group["slow"]]
        bits = len(group["slow"])
        rows.append((register, group["unit"], bits if bits == group["bits"] else f"{bits} of {group['bits']}",
                     milliwatts(power), ", ".join(sorted(group["roots"])), share, f"{100 * sum(rates) / bits:.1f}", f"{100 * max(rates):.1f}",
                     kept_by(group["slow"])))
    rest = candidates[rows_shown:]
    if rest:
        rows.append((f"{len(rest)} more registers", "", sum(len(item[1]["slow"]) for item in rest),
                     milliwatts(sum(item[2] for item in rest)), "", "", "", "", ""))
    slow = sum(len(item[1]["slow"]) for item in candidates)
    out.append(f"{name}: registers with flops whose Q changes in fewer than half of the clock edges that reach "
               f"them, largest power first; {len(candidates)} of {len(groups)} registers, {slow:,} of {flops:,} flops, "
               f"{milliwatts(sum(item[2] for item in candidates))} of the flops' {milliwatts(flop_power)} mW\n")
    out.append(table(["register", "unit", "bits", "flops' mW", "clock", "clock edges, % of the clock's",
                      "changes per 100 edges, mean", "busiest bit", "kept by"], rows))
    units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for register, group, power in candidates:
        row = units[group["unit"]]
        row[0] += 1
        for instance, rate, flop, gate, enable in group["slow"]:
            row[1] += 1
            row[2] += flop
            row[3 if gate else 4 if enable else 5] += flop
    rows = [(unit, row[0], f"{row[1]:,}", milliwatts(row[2]), milliwatts(row[3]), milliwatts(row[4]),
             milliwatts(row[5])) for unit, row in sorted(units.items(), key=lambda item: -item[1][2])]
    out.append(f"{name}: the same flops by unit, largest power first (mW)\n")
    out.append(table(["unit", "registers", "flops", "flops' mW", "behind a clock gate", "hold multiplexer only",
                      "neither"], rows))
    out.append(f"{name}: {len(level.enable_misses)} flops that synthesis gave an enable show no path from Q back to D "
               f"within six cells{': ' + ', '.join(level.enable_misses[:5]) if level.enable_misses else ''}; "
               f"{len(level.stopped)} flops never see a clock edge\n")

    frames, slots, srams = level.srams()
    rows = []
    for instance, cell, power, edges, enabled, writing, per_frame, needed in srams:
        rows.append((instance, cell.replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""), milliwatts(power),
                     f"{edges:,.1f}", f"{enabled:,.0f}", f"{writing:,.0f}", f"{per_frame:,.1f}",
                     f"{needed:,.1f}" if needed is not None else "not derived"))
    out.append(f"{name}: SRAMs over the workload's {frames} frames and {slots} solve slots "
               f"({level.setup['frame_pin']} and {level.setup['slot_pin']}), largest power first\n")
    out.append(table(["SRAM", "macro", "mW", "clock edges a frame", "enabled clocks", "A_WEN high", "enabled a frame",
                      "needed a frame"], rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty of the power run's corner")
    parser.add_argument("--spares", required=True, help="the level's spare list")
    parser.add_argument("--partition", help="the partition's sign-off output folder, for a level that holds it")
    parser.add_argument("--rows", type=int, default=25, help="registers shown before the rest are summed")
    options = parser.parse_args()
    try:
        level = Level(options)
        level.check_power()
        level.trace_clocks()
        level.assign_units()
        level.assign_classes()
        print(report_level(level, options.rows))
    except Failure as failure:
        print(f"power breakdown: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
