#!/usr/bin/env python3
"""Finds what a new netlist changes in a routed one and writes the patch that the ECO stage applies.

Both netlists are simulated with the same random values on register outputs, macro outputs and ports.
A register input, clock gate enable, macro input or output port whose values differ is a changed point, and
the new netlist's fan-in cone of every changed point is copied. Register names match between the two.
"""

import argparse
import copy
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*$", re.S)
WIRE = re.compile(r"^\s*wire\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*$", re.S)


def plain(name):
    return name.strip().lstrip("\\").strip()


def bits(text, widths):
    """The nets of one connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [net for part in split_top(text[1:-1]) for net in bits(part, widths)]
    if text.startswith("\\"):
        return [plain(text)]
    match = re.match(r"^(\w+)\s*\[(\d+)\]$", text)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    match = re.match(r"^(\w+)\s*\[(\d+):(\d+)\]$", text)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{i}]" for i in range(high, low + step, step)]
    if re.match(r"^\d+'[bh]", text):
        raise ValueError(f"constant connection {text} is not read")
    if text in widths:
        high, low = widths[text]
        step = -1 if high >= low else 1
        return [f"{text}[{i}]" for i in range(high, low + step, step)]
    return [text]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


class Library:
    """Pin directions and functions of the standard cells."""

    def __init__(self, path):
        self.cells = {}
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = self.block(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "clock": set(), "kind": "logic"}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = self.block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                function = re.search(r"\n\s*(?:function|state_function)\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "input":
                    cell["inputs"].append(pin.group(1))
                    if re.search(r"\n\s*clock\s*:\s*\"?true", pin_body):
                        cell["clock"].add(pin.group(1))
                elif direction == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            ff = re.search(r"\n\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
            latch = re.search(r"\n\s*latch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
            if ff:
                cell["kind"] = "flop"
                cell["state"] = (ff.group(1), ff.group(2))
                cell["next"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(3)).group(1)
                clear = re.search(r"clear\s*:\s*\"([^\"]*)\"", ff.group(3))
                cell["clear"] = clear.group(1) if clear else None
            elif latch:
                cell["kind"] = "latch"
                cell["state"] = (latch.group(1), latch.group(2))
            elif "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
            self.cells[match.group(1)] = cell

    @staticmethod
    def block(text, start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[start:index]
        raise ValueError("unbalanced Liberty group")


def compile_function(expression):
    """A Liberty function as a Python expression over the pins' value words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", expression)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous is not None and operand_start and (previous == ")" or re.match(r"[A-Za-z_01']", previous)):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        elif token == "'":
            raise ValueError(f"postfix negation in {expression} is not read")
        else:
            out.append(f"v[{token!r}]")
        previous = token
    return compile("(" + " ".join(out) + ") & MASK", expression, "eval")


class Netlist:

    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        widths = {}
        statements = [s.strip() for s in text.split(";")]
        for statement in statements:
            for pattern in (PORT, WIRE):
                match = pattern.match(statement)
                if match and match.group(pattern.groups - 2):
                    widths[plain(match.group(pattern.groups))] = (int(match.group(pattern.groups - 2)),
                                                                  int(match.group(pattern.groups - 1)))
        for statement in statements:
            if not statement or statement.startswith(("module", "endmodule", "wire", "//")):
                continue
            port = PORT.match(statement)
            if port:
                name = plain(port.group(4))
                for net in bits(name, widths) if port.group(2) else [name]:
                    self.ports[net] = port.group(1)
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assignments are not read: {statement[:100]}")
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            cell, name = match.group(1), plain(match.group(2))
            pins = {}
            for pin, connection in CONNECTION.findall(match.group(3).strip()):
                nets = bits(connection, widths)
                if len(nets) == 1 and not connection.strip().startswith("{"):
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.instances[name] = (cell, pins)
        for net, direction in self.ports.items():
            if direction == "input":
                self.drivers[net] = ("port", net)
        macros = []
        for name, (cell, pins) in self.instances.items():
            if cell not in library.cells:
                macros.append(name)
                continue
            outputs = library.cells[cell]["outputs"]
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # a macro's pin is an output where nothing else drives its net
        self.macro_inputs = {}
        for name in macros:
            cell, pins = self.instances[name]
            self.macro_inputs[name] = []
            for pin, net in pins.items():
                if net in self.drivers:
                    self.macro_inputs[name].append(pin)
                    self.loads.setdefault(net, []).append((name, pin))
            for pin, net in pins.items():
                if net not in self.drivers:
                    self.drivers[net] = ("cell", name, pin)

    def kind(self, name):
        cell = self.instances[name][0]
        if cell not in self.library.cells:
            return "macro"
        return self.library.cells[cell]["kind"]

    def is_source(self, driver):
        return driver[0] == "port" or self.kind(driver[1]) != "logic"


class Simulator:

    def __init__(self, netlist, held, seed, cleared=()):
        self.netlist = netlist
        self.held = held
        self.seed = seed
        self.cleared = set(cleared)
        self.mask = MASK
        self.values = {}
        self.compiled = {}

    def random_word(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)

    def source(self, driver):
        if driver[0] == "port":
            if driver[1] in self.held:
                return MASK if self.held[driver[1]] else 0
            return self.random_word(("port", driver[1]))
        _, name, pin = driver
        cell, _ = self.netlist.instances[name]
        kind = self.netlist.kind(name)
        if kind in ("flop", "latch"):
            state, inverse = self.netlist.library.cells[cell]["state"]
            function = self.netlist.library.cells[cell]["outputs"][pin]
            word = 0 if name in self.cleared else self.random_word(("register", name))
            return word ^ MASK if function == inverse else word
        return self.random_word(("pin", name, pin))

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                raise ValueError(f"net {current} has no driver")
            if self.netlist.is_source(driver):
                self.values[current] = self.source(driver)
                stack.pop()
                continue
            cell, pins = self.netlist.instances[driver[1]]
            inputs = [pins[p] for p in self.netlist.library.cells[cell]["inputs"] if p in pins]
            waiting = [n for n in inputs if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            self.values[current] = self.evaluate(cell, driver[2], {p: self.values[pins[p]]
                                                                     for p in self.netlist.library.cells[cell]["inputs"]
                                                                     if p in pins})
            stack.pop()
        return self.values[net]

    def evaluate(self, cell, pin, inputs, function=None):
        if function is None:
            function = self.netlist.library.cells[cell]["outputs"][pin]
        key = (cell, function)
        if key not in self.compiled:
            self.compiled[key] = compile_function(function)
        return eval(self.compiled[key], {"MASK": self.mask}, {"v": inputs})

    def pin_word(self, name, pin):
        return self.net(self.netlist.instances[name][1][pin])

    def points(self):
        """Values at every compare point, keyed (instance, point) or ('port', name)."""
        found = {}
        library = self.netlist.library
        for name, (cell, pins) in self.netlist.instances.items():
            kind = self.netlist.kind(name)
            if kind == "flop":
                inputs = {p: self.net(pins[p]) for p in library.cells[cell]["inputs"]
                          if p in pins and p not in library.cells[cell]["clock"]}
                found[(name, "next")] = self.evaluate(cell, None, inputs, library.cells[cell]["next"])
                if library.cells[cell]["clear"]:
                    found[(name, "clear")] = self.evaluate(cell, None, inputs, library.cells[cell]["clear"])
            elif kind == "gate":
                enable = self.net(pins["GATE"]) | self.net(pins["SCE"])
                found[(name, "enable")] = enable
            elif kind == "macro":
                for pin in self.netlist.macro_inputs[name]:
                    if pin.startswith("scan_") or pin.endswith("CLK") or pin == "clk_core":
                        continue
                    found[(name, pin)] = self.net(pins[pin])
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                found[("port", port)] = self.net(port)
        return found


def point_pins(netlist, key):
    """The pins of a changed point in a netlist, with the nets that drive them."""
    name, point = key
    if name == "port":
        return [("port", point, point)]
    cell, pins = netlist.instances[name]
    if point == "next":
        return [(name, "D", pins["D"])]
    if point == "clear":
        return [(name, "RESET_B", pins["RESET_B"])]
    if point == "enable":
        return [(name, "GATE", pins["GATE"])]
    return [(name, point, pins[point])]


def tcl(item):
    text = str(item)
    if re.search(r"[\s{}\[\]$\\\"]", text):
        return "{" + text + "}"
    return text


class Support:
    """The registers, macro outputs and inputs that a net's value comes from, through logic."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.found = {}

    def source(self, driver):
        if driver[0] == "port":
            return ("port", driver[1])
        if self.netlist.kind(driver[1]) in ("flop", "latch", "gate"):
            return ("register", driver[1])
        return ("pin", driver[1], driver[2])

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.found:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.found[current] = frozenset()
                stack.pop()
                continue
            if self.netlist.is_source(driver):
                self.found[current] = frozenset([self.source(driver)])
                stack.pop()
                continue
            cell, pins = self.netlist.instances[driver[1]]
            inputs = [pins[p] for p in self.netlist.library.cells[cell]["inputs"] if p in pins]
            waiting = [n for n in inputs if n not in self.found]
            if waiting:
                stack.extend(waiting)
                continue
            self.found[current] = frozenset().union(*(self.found[n] for n in inputs))
            stack.pop()
        return self.found[net]


EXACT_INPUTS = 24
patterns = {}


def pattern(count, index):
    """The values of input index over every assignment of count inputs, one bit an assignment."""
    if (count, index) not in patterns:
        word = ((1 << (1 << index)) - 1) << (1 << index)
        width = 2 << index
        while width < 1 << count:
            word |= word << width
            width *= 2
        patterns[(count, index)] = word
    return patterns[(count, index)]


class Exact(Simulator):
    """Every assignment of a few sources at once, for a net whose random values match another's."""

    def __init__(self, netlist, words, width):
        super().__init__(netlist, {}, 0)
        self.words = words
        self.mask = (1 << width) - 1

    def source(self, driver):
        key = Support.source(self, driver)
        word = self.words.get(key, 0)
        if driver[0] == "cell" and self.netlist.kind(driver[1]) in ("flop", "latch"):
            cell = self.netlist.instances[driver[1]][0]
            if self.netlist.library.cells[cell]["outputs"][driver[2]] == self.netlist.library.cells[cell]["state"][1]:
                return word ^ self.mask
        return word


def forward_points(netlist, name, pin, limit=4000):
    """The compare points that a cell input reaches through logic, or None past the limit."""
    found = set()
    seen = set()
    stack = [(name, pin)]
    while stack:
        name, pin = stack.pop()
        kind = netlist.kind(name)
        if kind == "flop":
            if pin in ("SCD", "SCE"):
                continue
            found.add((name, "clear" if pin == "RESET_B" else "next"))
            continue
        if kind == "gate":
            found.add((name, "enable"))
            continue
        if kind == "macro":
            found.add((name, pin))
            continue
        if kind == "latch":
            continue
        if name in seen:
            continue
        seen.add(name)
        if len(seen) > limit:
            return None
        cell, pins = netlist.instances[name]
        for output in netlist.library.cells[cell]["outputs"]:
            net = pins.get(output)
            if net is None:
                continue
            if netlist.ports.get(net) == "output":
                found.add(("port", net))
            stack.extend(netlist.loads.get(net, []))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spares", help="spare list of the routed netlist, whose cells the new one lacks")
    args = parser.parse_args()

    library = Library(args.liberty)
    held = {}
    for item in args.hold:
        name, value = item.split("=")
        held[name] = int(value)
    routed = Netlist(args.routed, library)
    spares = set()
    if args.spares:
        spares = {line.split()[0] for line in open(args.spares) if line.strip() and not line.startswith("#")}
    new = Netlist(args.new, library)
    new_values = Simulator(new, held, 1).points()
    routed_values = Simulator(routed, held, 1).points()

    # registers and clock gates that only the new netlist has, and the nets that depend on them
    added = [name for name in new.instances if new.kind(name) in ("flop", "gate") and name not in routed.instances]
    removed = [name for name in routed.instances
               if routed.kind(name) in ("flop", "gate") and name not in new.instances and name not in spares]
    if removed:
        sys.exit("eco_cones: registers or clock gates that the new netlist lacks: " + " ".join(removed[:10]))
    order = []
    dependent = set()
    stack = [net for name in added for pin, net in new.instances[name][1].items()
             if new.drivers.get(net) == ("cell", name, pin)]
    while stack:
        net = stack.pop()
        if net in dependent:
            continue
        dependent.add(net)
        order.append(net)
        for name, pin in new.loads.get(net, []):
            if new.kind(name) == "logic":
                cell, pins = new.instances[name]
                stack.extend(pins[output] for output in library.cells[cell]["outputs"] if output in pins)

    # A point is changed where its values differ, or where it depends on an added register, since a change
    # behind a wide decode shows in few random values.
    changed = []
    for key, word in new_values.items():
        if key[0] != "port" and key[0] not in routed.instances:
            continue
        if key not in routed_values:
            sys.exit(f"eco_cones: point {key} of the new netlist is missing in the routed one")
        if routed_values[key] != word or any(net in dependent for _, _, net in point_pins(new, key)):
            changed.append(key)
    changed_set = set(changed)

    # Nets of the routed netlist by their values with the test inputs free, so that a reused net also serves
    # in test. Only nets that take each value several times are matched, since a net that is constant over the
    # random values can differ from another in values that the simulation missed.
    routed_free = Simulator(routed, {}, 2)
    new_free = Simulator(new, {}, 2)
    new_cleared = Simulator(new, {}, 2, cleared=added)
    existing = {}
    for net, driver in routed.drivers.items():
        if driver[0] == "cell" and driver[1] in spares:
            continue
        try:
            word = routed_free.net(net)
        except ValueError:
            continue
        ones = bin(word).count("1")
        if 8 <= ones <= WIDTH - 8:
            existing.setdefault(word, []).append(net)

    # A net of the routed netlist stands for one of the new netlist only where both also come from the same
    # registers, macro outputs and inputs: a decode that is true in none of the random values leaves an enable
    # such as 'write or reset' with the values of the reset alone.
    routed_support = Support(routed)
    new_support = Support(new)

    # Where they come from few inputs, every assignment of those is tried, since a decode can also hide a
    # difference between two nets of the same sources.
    def same_source(net, routed_nets, without=()):
        cleared = {("register", name) for name in without}
        wanted = new_support.of(net) - cleared
        found = [other for other in routed_nets if routed_support.of(other) == wanted]
        if not found or len(wanted) > EXACT_INPUTS:
            return found
        inputs = sorted(wanted)
        words = {key: pattern(len(inputs), index) for index, key in enumerate(inputs)}
        value = Exact(new, words, 1 << len(inputs)).net(net)
        return [other for other in found if Exact(routed, words, 1 << len(inputs)).net(other) == value]

    def root(nets):
        for net in nets:
            driver = routed.drivers[net]
            if driver[0] == "port" or routed.kind(driver[1]) != "logic":
                return net
            cell = routed.instances[driver[1]][0]
            if not cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                return net
        return nets[0]

    # The earliest nets on the way from the added registers whose values with those registers cleared are a
    # net of the routed netlist: the change enters there, and the routed logic after it is kept.
    matched = {}
    behind_match = set()
    for net in order:
        driver = new.drivers[net]
        if driver[0] != "cell" or driver[1] in added:
            continue
        cell, pins = new.instances[driver[1]]
        inputs = [pins[p] for p in library.cells[cell]["inputs"] if p in pins]
        if any(n in matched or n in behind_match for n in inputs):
            behind_match.add(net)
            continue
        word = new_cleared.net(net)
        if word in existing:
            twins = same_source(net, existing[word], added)
            if twins:
                matched[net] = twins

    # cones of the new netlist to copy, down to registers, macros, ports and nets that the routed netlist has
    cone = []
    boundary = {}
    reused = 0

    def copy_cone(start, own_root=True):
        nonlocal reused
        stack = [(start, own_root)]
        while stack:
            net, is_root = stack.pop()
            if net in boundary and not is_root:
                continue
            driver = new.drivers.get(net)
            if driver is None:
                sys.exit(f"eco_cones: net {net} of the new netlist has no driver")
            if driver[0] == "port":
                boundary[net] = ["port", driver[1]]
                continue
            _, name, pin = driver
            if new.kind(name) != "logic":
                if name in added:
                    boundary[net] = ["new", net]
                elif new.kind(name) in ("flop", "latch", "macro"):
                    boundary[net] = ["pin", name, pin]
                else:
                    sys.exit(f"eco_cones: cone reaches clock gate {name}")
                continue
            if not is_root and net not in dependent:
                match = same_source(net, existing.get(new_free.net(net), []))
                if match:
                    boundary[net] = ["net", root(match)]
                    reused += 1
                    continue
            boundary[net] = ["new", net]
            if name in cone:
                continue
            cone.append(name)
            cell, pins = new.instances[name]
            for input_pin in library.cells[cell]["inputs"]:
                if input_pin in pins:
                    stack.append((pins[input_pin], False))

    for name in added:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if pin in library.cells[cell]["inputs"] and pin not in library.cells[cell]["clock"]:
                copy_cone(net, own_root=False)
    for net in matched:
        copy_cone(net)

    # loads of each matched routed net that reach only changed points take the new net
    sinks = {}
    for net, routed_nets in matched.items():
        for routed_net in routed_nets:
            for name, pin in routed.loads.get(routed_net, []):
                reach = forward_points(routed, name, pin)
                if reach and reach <= changed_set:
                    sinks[(name, pin)] = net

    # the routed netlist with the patch, simulated against the new one
    def patched(fallback):
        model = copy.copy(routed)
        model.instances = dict(routed.instances)
        model.drivers = dict(routed.drivers)

        def model_net(net):
            reference = boundary[net]
            if reference[0] == "new":
                return "eco:" + net
            if reference[0] == "port":
                return reference[1]
            if reference[0] == "net":
                return reference[1]
            return routed.instances[reference[1]][1][reference[2]]

        for name in cone + added:
            cell, pins = new.instances[name]
            copied = {}
            for pin, net in pins.items():
                if cell in library.cells and pin in library.cells[cell]["clock"]:
                    copied[pin] = "clock"
                    continue
                copied[pin] = model_net(net) if net in boundary else "eco:" + net
            model_name = name if name in added else "eco_" + name
            model.instances[model_name] = (cell, copied)
            for pin in library.cells[cell]["outputs"]:
                if pin in copied:
                    model.drivers[copied[pin]] = ("cell", model_name, pin)
        for (name, pin), net in list(sinks.items()) + list(fallback.items()):
            cell, pins = model.instances[name] if name != "port" else (None, None)
            if name == "port":
                model.drivers[pin] = model.drivers[model_net(net)]
                continue
            pins = dict(pins)
            pins[pin] = model_net(net)
            model.instances[name] = (cell, pins)
        return Simulator(model, held, 1).points()

    def mismatches(values):
        return [key for key, word in new_values.items() if values.get(key) != word]

    fallback = {}
    missed = mismatches(patched(fallback))
    substituted = len(sinks)
    if missed:
        # points that the kept logic does not give: their whole cones are copied, and loads that broke an
        # unchanged point go back to the routed net
        for key in missed:
            if key not in changed_set:
                for sink in [sink for sink in sinks if key in (forward_points(routed, *sink) or ())]:
                    del sinks[sink]
        for key in missed:
            if key in changed_set:
                for inst, pin, net in point_pins(new, key):
                    copy_cone(net)
                    fallback[(inst, pin)] = net
        missed = mismatches(patched(fallback))
    if missed:
        sys.exit("eco_cones: the patched netlist still differs at " + " ".join(map(str, missed[:10])))

    def reference(net):
        return boundary[net] if net in boundary else ["new", net]

    def clock_reference(net):
        driver = new.drivers.get(net)
        if driver and driver[0] == "port":
            return ["clock", driver[1]]
        if driver and new.kind(driver[1]) == "gate" and driver[1] not in added:
            return ["clock", driver[1]]
        return ["new", net]

    cells = []
    for name in sorted(cone) + added:
        cell, pins = new.instances[name]
        clocks = library.cells[cell]["clock"] if cell in library.cells else set()
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append([pin, clock_reference(net) if pin in clocks else reference(net)])
        cells.append([name, cell, connections])

    with open(args.output, "w") as out:
        out.write("# generated by flow/eco_cones.py from " + args.new + " and " + args.routed + "\n")
        out.write("set eco_cells {\n")
        for name, cell, connections in cells:
            items = " ".join("{" + pin + " {" + " ".join(tcl(x) for x in ref) + "}}" for pin, ref in connections)
            out.write(f"    {{{tcl(name)} {cell} {{{items}}}}}\n")
        out.write("}\nset eco_sinks {\n")
        for (inst, pin), net in sorted(sinks.items()) + sorted(fallback.items()):
            out.write(f"    {{{tcl(inst)} {tcl(pin)} {{{' '.join(tcl(x) for x in ['new', net])}}}}}\n")
        out.write("}\nset eco_registers {" + " ".join(tcl(name) for name in added
                                                   if new.kind(name) == "flop") + "}\n")
        out.write("set eco_added {" + " ".join(tcl(name) for name in added) + "}\n")

    with open(args.report, "w") as out:
        out.write(f"points {len(new_values)} compared over {WIDTH} random values\n")
        out.write(f"changed_points {len(changed)}\n")
        for key in changed:
            out.write(f"changed {key[0]} {key[1]}\n")
        out.write(f"added {len(added)}\n")
        for name in added:
            out.write(f"added {name} {new.instances[name][0]}\n")
        out.write(f"entry_nets {len(matched)}\n")
        for net, routed_nets in sorted(matched.items()):
            out.write(f"entry {net} replaces {root(routed_nets)}\n")
        out.write(f"loads_moved {substituted}\n")
        out.write(f"points_copied_whole {len(fallback)}\n")
        out.write(f"cone_cells {len(cone)}\n")
        out.write(f"reused_nets {reused}\n")
        counts = {}
        for name in cone:
            counts[new.instances[name][0]] = counts.get(new.instances[name][0], 0) + 1
        for cell in sorted(counts):
            out.write(f"cone {cell} {counts[cell]}\n")
        out.write("patched netlist equal to the new one at every point over the random values\n")
    print(f"eco_cones: {len(changed)} changed points, {len(added)} added cells, {len(matched)} entry nets, "
          f"{len(sinks)} loads moved, {len(fallback)} points copied whole, {len(cone)} cone cells")


if __name__ == "__main__":
    main()
