import argparse
import collections
import os
import sys

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
STATEMENT_START = ROUTING | {"SHIELD", "RECT", "POLYGON", "VIA"}
# the power grid's layers, which no signal net may use
GRID_METAL = "TopMetal2"
GRID_CUT = "TopVia2"


class SpliceError(Exception):
    pass


class Def:
    def __init__(self, path):
        self.path = path
        with open(path, newline="") as handle:
            self.lines = handle.read().splitlines(keepends=True)
        self.starts = collections.defaultdict(list)
        self.ends = collections.defaultdict(list)
        for i, line in enumerate(self.lines):
            if line[:1].isspace() or not line.strip():
                continue
            words = line.split()
            if words[0] == "END" and len(words) > 1:
                self.ends[words[1]].append(i)
            else:
                self.starts[words[0]].append(i)
        self.cache = {}

    def has(self, name):
        return bool(self.starts[name])

    def section(self, name):
        starts, ends = self.starts[name], self.ends[name]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            raise SpliceError(f"{self.path}: no single {name} section")
        return starts[0], ends[0]

    # the entries of a section as {name: (first line, last line)}, in the file's order
    def entries(self, name):
        if name in self.cache:
            return self.cache[name]
        start, end = self.section(name)
        found = {}
        first = None
        for i in range(start + 1, end):
            text = self.lines[i].strip()
            if first is None:
                if not text:
                    continue
                if not text.startswith("- "):
                    raise SpliceError(f"{self.path}:{i + 1}: expected a new {name} entry")
                first = i
            if text.endswith(";"):
                net = self.lines[first].split()[1]
                if net in found:
                    raise SpliceError(f"{self.path}:{first + 1}: {net} given twice")
                found[net] = (first, i)
                first = None
        if first is not None:
            raise SpliceError(f"{self.path}:{first + 1}: entry not closed before END {name}")
        count = self.lines[start].split()[1]
        if not count.isdigit() or int(count) != len(found):
            raise SpliceError(f"{self.path}: {name} declares {count} entries and holds {len(found)}")
        self.cache[name] = found
        return found

    def text(self, span):
        return "".join(self.lines[span[0]:span[1] + 1])

    # header and routing words of a net entry, and its connections
    def net(self, name):
        words = self.text(self.entries("NETS")[name]).split()
        if words[-1] != ";":
            raise SpliceError(f"{self.path}: {name} does not end with ';'")
        words = words[:-1]
        pins = []
        i = 2
        while i < len(words) and words[i] == "(":
            close = words.index(")", i)
            pins.append(tuple(words[i + 1:close]))
            i = close + 1
        routing = len(words)
        for j in range(i, len(words) - 1):
            if words[j] == "+" and words[j + 1] in ROUTING:
                routing = j
                break
        return words[:routing], words[routing:], sorted(pins)


# routing words cut into statements at NEW and at the keywords that open a wire, shield, rect, polygon or via
def statements(words):
    found = []
    current = []
    i = 0
    while i < len(words):
        if words[i] == "NEW" or (words[i] == "+" and i + 1 < len(words) and words[i + 1] in STATEMENT_START):
            if current:
                found.append(current)
            current = [words[i]] if words[i] == "NEW" else [words[i], words[i + 1]]
            i += 1 if words[i] == "NEW" else 2
            continue
        current.append(words[i])
        i += 1
    if current:
        found.append(current)
    return found


# layer types in the order of the technology LEF, and each via's layers
def lef_layers(path):
    openers = {"LAYER", "VIA", "VIARULE", "UNITS", "PROPERTYDEFINITIONS", "SITE", "NONDEFAULTRULE", "MACRO"}
    layer_types = {}
    vias = {}
    block = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0].upper()
            if block is None:
                if key in openers:
                    block, name = key, words[1] if len(words) > 1 else key
                    if block == "LAYER":
                        layer_types[name] = None
                    elif block == "VIA":
                        vias[name] = []
            elif key == "END" and len(words) > 1 and words[1] == name:
                block = None
            elif block == "LAYER" and key == "TYPE":
                layer_types[name] = words[1].rstrip(";").upper()
            elif block == "VIA" and key == "LAYER":
                vias[name].append(words[1].rstrip(";"))
    if block is not None:
        raise SpliceError(f"{path}: {block} {name} not closed")
    if not layer_types or not vias:
        raise SpliceError(f"{path}: no layers or vias read")
    return layer_types, vias


class Technology:
    def __init__(self, lef, design):
        self.types, vias = lef_layers(lef)
        if design.has("VIAS"):
            for span in design.entries("VIAS").values():
                words = design.text(span).split()
                layers = []
                for i, word in enumerate(words):
                    if word == "LAYERS":
                        layers += words[i + 1:i + 4]
                    elif word in ("RECT", "POLYGON"):
                        layers.append(words[i + 1])
                vias[words[1]] = layers
        self.order = [name for name, kind in self.types.items() if kind == "ROUTING"]
        self.vias = {}
        for via, layers in vias.items():
            metals = sorted({layer for layer in layers if self.types.get(layer) == "ROUTING"}, key=self.order.index)
            cuts = {layer for layer in layers if self.types.get(layer) == "CUT"}
            if len(metals) != 2 or len(cuts) != 1:
                raise SpliceError(f"via {via}: layers {layers} are not two metals and a cut")
            self.vias[via] = (metals[0], cuts.pop(), metals[1])

    def grid_kind(self, statement):
        if any(self.vias.get(word, (None, None))[1] == GRID_CUT for word in statement):
            return GRID_CUT
        if GRID_METAL in statement:
            return GRID_METAL
        return None

    # TopMetal2 and TopVia2 statements of every special and regular net, counted by section, net, kind and text
    def grid_shapes(self, design):
        shapes = collections.Counter()
        names = [GRID_METAL] + [via for via, layers in self.vias.items() if layers[1] == GRID_CUT]
        for section in ("SPECIALNETS", "NETS"):
            for net, span in design.entries(section).items():
                text = design.text(span)
                if not any(name in text for name in names):
                    continue
                for statement in statements(text.split()):
                    kind = self.grid_kind(statement)
                    if kind:
                        shapes[(section, net, kind, " ".join(statement))] += 1
        return shapes

    # centre-line wire in database units on each metal and vias on each cut of a net's regular wiring
    def wire(self, routing, net):
        wire = collections.Counter()
        vias = collections.Counter()
        for statement in statements(routing):
            if statement[0] == "+" and statement[1] not in ROUTING:
                raise SpliceError(f"{net}: '+ {statement[1]}' in its wiring is not read")
            words = statement[1:] if statement[0] == "NEW" else statement[2:]
            layer = words[0]
            point = None
            i = 1
            while i < len(words):
                word = words[i]
                if word == "TAPER":
                    i += 1
                elif word == "VIRTUAL":
                    point = None
                    i += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    i += 2
                elif word == "RECT":
                    i += 7
                elif word == "(":
                    close = words.index(")", i)
                    x, y = words[i + 1:i + 3]
                    x = point[0] if x == "*" else int(x)
                    y = point[1] if y == "*" else int(y)
                    if point is not None:
                        wire[layer] += abs(x - point[0]) + abs(y - point[1])
                    point = (x, y)
                    i = close + 1
                elif word in self.vias:
                    bottom, cut, top = self.vias[word]
                    if layer not in (bottom, top):
                        raise SpliceError(f"{net}: via {word} does not touch {layer}")
                    vias[cut] += 1
                    layer = top if layer == bottom else bottom
                    i += 1
                else:
                    raise SpliceError(f"{net}: '{word}' in its wiring is not read")
        return wire, vias


# problems of the output against the patched DEF, and the figures that show it
def check(patched, output, listed, technology, start=None):
    problems = []
    patched_nets = patched.entries("NETS")
    output_nets = output.entries("NETS")
    first, last = patched.section("NETS")
    output_first, output_last = output.section("NETS")

    # every byte outside the nets
    for label, ours, theirs in (("before", patched.lines[:first + 1], output.lines[:output_first + 1]),
                                ("after", patched.lines[last:], output.lines[output_last:])):
        if ours != theirs:
            at = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
            problems.append(f"the text {label} the nets differs, first at line {at + 1} of that part")
    if list(patched_nets) != list(output_nets):
        problems.append("the nets or their order differ")

    # nets whose routing changed
    changed = []
    routed = 0
    for net, span in patched_nets.items():
        if net not in output_nets:
            continue
        if net not in listed and patched.text(span) == output.text(output_nets[net]):
            continue
        old_header, old_routing, _ = patched.net(net)
        new_header, new_routing, new_pins = output.net(net)
        if old_routing != new_routing:
            changed.append(net)
        if net not in listed:
            problems.append(f"{net} is not listed and its entry differs")
            continue
        if old_header != new_header:
            problems.append(f"{net}: pins or properties differ")
        if len(new_pins) > 1:
            routed += 1
            if not new_routing:
                problems.append(f"{net} is listed and has no wiring")
        elif new_routing:
            problems.append(f"{net} has one pin and yet wiring")
    missing = sorted(set(listed) - set(output_nets))
    if missing:
        problems.append(f"listed nets missing from the output: {' '.join(missing)}")
    if len(changed) != routed:
        problems.append(f"{len(changed)} nets changed their routing against {routed} listed nets with two or more pins")

    # the power grid's top metal and via
    grid = technology.grid_shapes(output)
    if grid != technology.grid_shapes(patched):
        problems.append(f"{GRID_METAL} or {GRID_CUT} shapes differ from the patched DEF")
    if start is not None and grid != technology.grid_shapes(start):
        problems.append(f"{GRID_METAL} or {GRID_CUT} shapes differ from {start.path}")
    in_nets = sum(count for key, count in grid.items() if key[0] == "NETS")
    if in_nets:
        problems.append(f"{in_nets} {GRID_METAL} or {GRID_CUT} shapes on signal nets")

    figures = {
        "listed_nets": len(listed),
        "listed_nets_to_route": routed,
        "routing_changed_nets": len(changed),
        "unlisted_nets_changed": len([net for net in changed if net not in listed]),
        f"{GRID_METAL}_wires": sum(count for key, count in grid.items() if key[2] == GRID_METAL),
        f"{GRID_CUT}_vias": sum(count for key, count in grid.items() if key[2] == GRID_CUT),
    }
    return problems, figures


def report_wire(technology, design, listed):
    dbu = next(int(line.split()[3]) for line in design.lines if line.startswith("UNITS DISTANCE MICRONS"))
    wire = collections.Counter()
    vias = collections.Counter()
    for net in listed:
        if net not in design.entries("NETS"):
            continue
        net_wire, net_vias = technology.wire(design.net(net)[1], net)
        wire.update(net_wire)
        vias.update(net_vias)
    for layer in technology.order:
        if wire[layer]:
            print(f"listed_wire {layer} {wire[layer] / dbu:.1f} um")
    for layer in technology.types:
        if vias[layer]:
            print(f"listed_vias {layer} {vias[layer]}")


def splice(patched, scratch, listed):
    patched_nets = patched.entries("NETS")
    scratch_nets = scratch.entries("NETS")
    for net in listed:
        for design in (patched, scratch):
            if net not in design.entries("NETS"):
                raise SpliceError(f"{net} is not a net of {design.path}")
        old_header, _, old_pins = patched.net(net)
        new_header, _, new_pins = scratch.net(net)
        if old_pins != new_pins:
            raise SpliceError(f"{net}: pins differ between {patched.path} and {scratch.path}")
        if old_header != new_header:
            raise SpliceError(f"{net}: properties differ between {patched.path} and {scratch.path}")
    taken = {patched_nets[net][0]: (scratch_nets[net], patched_nets[net][1]) for net in listed}
    output = []
    i = 0
    while i < len(patched.lines):
        if i in taken:
            (first, last), end = taken[i]
            output += scratch.lines[first:last + 1]
            i = end + 1
        else:
            output.append(patched.lines[i])
            i += 1
    return output


def read_listed(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise SpliceError(f"{path}: no nets")
    if len(set(names)) != len(names):
        raise SpliceError(f"{path}: a net is given twice")
    return names


def main():
    parser = argparse.ArgumentParser(description="Splice an ECO's routed nets into the patched DEF, and check it.")
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias' layers")
    parser.add_argument("--start", help="DEF whose TopMetal2 and TopVia2 shapes the output must also keep")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("splice", help="write the output DEF and check it")
    run.add_argument("patched")
    run.add_argument("scratch")
    run.add_argument("nets")
    run.add_argument("output")
    verify = commands.add_parser("check", help="check an output DEF against the patched DEF")
    verify.add_argument("patched")
    verify.add_argument("output")
    verify.add_argument("nets")
    arguments = parser.parse_args()

    try:
        listed = read_listed(arguments.nets)
        patched = Def(arguments.patched)
        # the spliced DEF takes its name only once it has passed
        written = arguments.output
        if arguments.command == "splice":
            written = arguments.output + ".part"
            lines = splice(patched, Def(arguments.scratch), listed)
            with open(written, "w", newline="") as handle:
                handle.writelines(lines)
            print(f"splice: {len(listed)} nets from {arguments.scratch} into {written}")
        output = Def(written)
        technology = Technology(arguments.lef, patched)
        start = Def(arguments.start) if arguments.start else None
        problems, figures = check(patched, output, set(listed), technology, start)
        for name, value in figures.items():
            print(f"{name} {value}")
        report_wire(technology, output, listed)
    except (SpliceError, OSError, ValueError, IndexError) as error:
        print(f"eco_splice: {error}", file=sys.stderr)
        return 1
    for problem in problems:
        print(f"eco_splice: {problem}", file=sys.stderr)
    print(f"check: {'failed' if problems else 'passed'}, {len(problems)} problems")
    if problems:
        return 1
    if written != arguments.output:
        os.replace(written, arguments.output)
        print(f"splice: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
