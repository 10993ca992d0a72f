#!/usr/bin/env python3
"""Finds the routed nets that a metal-only patch connects to, and lists the patch's gates for the ECO stage.

taps: each port of the patch module is resolved on the routed netlist as eco/taps.txt says, and a wrapper
of the patch module is written whose inputs are those nets, in the polarity found.
cells: the wrapper, synthesized with the spare cells' types only, is written as a Tcl list of gates.
"""

import argparse
import re
import sys

from eco_cones import EXACT_INPUTS, Exact, Library, Netlist, Support, pattern, plain, tcl

INPUT_KINDS = ("d", "function", "register")
OUTPUT_KINDS = ("register_d", "d_moved")
OTHER_KINDS = ("register_reset",)


def read_taps(path):
    taps = []
    for line in open(path):
        line = line.split("#", 1)[0].strip() if not line.lstrip().startswith("#") else ""
        if not line:
            continue
        port, kind, source = line.split(None, 2)
        if kind not in INPUT_KINDS + OUTPUT_KINDS + OTHER_KINDS:
            sys.exit(f"eco_metal: unknown tap kind {kind} of {port}")
        taps.append((port, kind, source.strip()))
    return taps


def register_of(netlist, net):
    """The register whose output is the named net."""
    driver = netlist.drivers.get(net)
    if driver is None or driver[0] != "cell" or netlist.kind(driver[1]) != "flop":
        sys.exit(f"eco_metal: no register drives {net}")
    return driver[1]


def resolve_function(routed, support_of, expression):
    """The routed net equal to the expression over its registers, or its complement, with the polarity."""
    # the first pass collects the registers, the second evaluates over every assignment of them
    collected = []

    class Term:
        def __init__(self, word):
            self.word = word

        def __and__(self, other):
            return Term(self.word & other.word)

        def __or__(self, other):
            return Term(self.word | other.word)

        def __invert__(self):
            return Term(self.word ^ mask)

    def first_q(net):
        collected.append(register_of(routed, net))
        return Term(0)

    def first_equal(bus, high, low, value):
        for bit in range(low, high + 1):
            first_q(f"{bus}[{bit}]")
        return Term(0)

    mask = 0
    eval(expression, {"q": first_q, "equal": first_equal, "__builtins__": {}})
    names = list(dict.fromkeys(collected))
    if len(names) > EXACT_INPUTS:
        sys.exit(f"eco_metal: {expression} reads {len(names)} registers, more than {EXACT_INPUTS}")
    count = len(names)
    mask = (1 << (1 << count)) - 1
    words = {("register", name): pattern(count, index) for index, name in enumerate(names)}

    def word_q(net):
        return Term(words[("register", register_of(routed, net))])

    def word_equal(bus, high, low, value):
        term = Term(mask)
        for bit in range(low, high + 1):
            bit_word = word_q(f"{bus}[{bit}]")
            term = term & (bit_word if value >> (bit - low) & 1 else ~bit_word)
        return term

    target = eval(expression, {"q": word_q, "equal": word_equal, "__builtins__": {}}).word
    wanted = frozenset(words)

    # candidates: nets reached from the registers through logic alone that read exactly those registers
    candidates = []
    seen = set()
    stack = [pins["Q"] for name in names for pins in [routed.instances[name][1]]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if support_of(net) == wanted:
            candidates.append(net)
        for name, pin in routed.loads.get(net, []):
            if routed.kind(name) != "logic":
                continue
            cell, pins = routed.instances[name]
            for output in routed.library.cells[cell]["outputs"]:
                if output in pins and support_of(pins[output]) <= wanted:
                    stack.append(pins[output])
    exact = Exact(routed, words, 1 << count)
    found = []
    for net in candidates:
        value = exact.net(net)
        if value == target:
            found.append((net, False))
        elif value == target ^ mask:
            found.append((net, True))
    return found, names, len(candidates)


def taps_command(args):
    library = Library(args.liberty)
    routed = Netlist(args.routed, library)
    support = Support(routed)
    taps = read_taps(args.taps)
    report = []
    resolved = []
    for port, kind, source in taps:
        if kind in ("d", "d_moved"):
            name = register_of(routed, source)
            net = routed.instances[name][1]["D"]
            resolved.append((port, kind, name, False, [net]))
            report.append(f"{port} {kind} {name} D net {net}")
        elif kind == "function":
            found, names, searched = resolve_function(routed, support.of, source)
            if not found:
                sys.exit(f"eco_metal: no net of the routed netlist is {port} ({searched} nets of its registers searched)")
            # a net driven by a buffer is a copy; the first net after the logic serves best
            found.sort(key=lambda item: (item[1], routed.instances[routed.drivers[item[0]][1]][0].startswith("sg13g2_buf"),
                                         item[0]))
            inverted = found[0][1]
            nets = [net for net, polarity in found if polarity == inverted]
            resolved.append((port, kind, source, inverted, nets))
            report.append(f"{port} function over {len(names)} registers: {len(found)} of {searched} nets match, "
                          f"{len(nets)} taken{' as the complement' if inverted else ''}: {' '.join(nets)}")
        else:
            resolved.append((port, kind, source, False, []))
            report.append(f"{port} {kind} {source}")

    # nets of the candidates and of the spare flops' outputs wired on the top signal layer, which the stage
    # leaves where another serves
    on_top_layer = set()
    if args.def_file:
        wanted = {net.replace("\\", "") for _, _, _, _, nets in resolved for net in nets}
        text = open(args.def_file).read()
        section = text[text.index("\nNETS "):text.index("\nEND NETS")]
        for match in re.finditer(r"\n\s*- (\S+)(.*?);", section, re.S):
            name = match.group(1).replace("\\", "")
            spare_output = name.startswith("spare_") and name.endswith("_Q")
            if (name in wanted or spare_output) and re.search(r"(?:ROUTED|NEW) " + args.top_layer + r"\b", match.group(2)):
                on_top_layer.add(name)
    for port, kind, source, inverted, nets in resolved:
        for net in nets:
            if net.replace("\\", "") in on_top_layer:
                report.append(f"{port} copy {net} is wired on {args.top_layer}")

    # the wrapper's inputs are the routed nets, named after the ports with _n where the complement was found
    inputs = [(port, inverted) for port, kind, _, inverted, _ in resolved if kind in INPUT_KINDS]
    outputs = [port for port, kind, _, _, _ in resolved if kind in OUTPUT_KINDS]
    with open(args.wrapper, "w") as out:
        out.write(f"// generated by flow/eco_metal.py from {args.taps} and {args.routed}\n")
        ports = [f"  input  logic {port}{'_n' if inverted else ''}" for port, inverted in inputs]
        ports += [f"  output logic {port}" for port in outputs]
        out.write("module nsb_carrier_fault_eco (\n" + ",\n".join(ports) + "\n);\n\n")
        connections = [f"    .{port}({'!' if inverted else ''}{port}{'_n' if inverted else ''})" for port, inverted in inputs]
        connections += [f"    .{port}({port})" for port in outputs]
        out.write("  nsb_carrier_fault_patch u_patch (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    with open(args.output, "w") as out:
        out.write(f"# generated by flow/eco_metal.py from {args.taps} and {args.routed}\n")
        out.write("set eco_taps {\n")
        for port, kind, source, inverted, nets in resolved:
            name = port + ("_n" if inverted else "")
            source = source if kind != "function" else ""
            out.write(f"    {{{tcl(name)} {kind} {{{tcl(source)}}} {{{' '.join(tcl(net) for net in nets)}}}}}\n")
        out.write("}\n")
        out.write("set eco_top_layer_nets {" + " ".join(tcl(net) for net in sorted(on_top_layer)) + "}\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(f"eco_metal: {line}" for line in report))


def cells_command(args):
    library = Library(args.liberty)
    patch = Netlist(args.netlist, library)
    barred = {line.strip() for line in open(args.barred) if line.strip()}
    cells = []
    for name, (cell, pins) in sorted(patch.instances.items()):
        if cell in barred or cell not in library.cells:
            sys.exit(f"eco_metal: {name} is a {cell}, which no spare group holds")
        cells.append((name, cell, sorted(pins.items())))
    for net, direction in patch.ports.items():
        if direction == "output" and patch.drivers.get(net, ("",))[0] == "port":
            sys.exit(f"eco_metal: output {net} is fed straight from an input, which a metal fix can't join")
    with open(args.output, "w") as out:
        out.write(f"# generated by flow/eco_metal.py from {args.netlist}\n")
        out.write("set eco_gates {\n")
        for name, cell, pins in cells:
            items = " ".join("{" + pin + " " + tcl(net) + "}" for pin, net in pins)
            out.write(f"    {{{tcl(name)} {cell} {{{items}}}}}\n")
        out.write("}\n")
        out.write("set eco_ports {" + " ".join(tcl(port) for port in sorted(patch.ports)) + "}\n")
    counts = {}
    for _, cell, _ in cells:
        counts[cell] = counts.get(cell, 0) + 1
    print(f"eco_metal: {len(cells)} gates: " + ", ".join(f"{counts[cell]} {cell}" for cell in sorted(counts)))


def barred_command(args):
    """The cells of the library that no spare of the list is, flops, clock gates and latches among them."""
    library = Library(args.liberty)
    spares = set()
    for line in open(args.spares):
        fields = line.split()
        if fields and not line.startswith("#"):
            spares.add(fields[1])
    usable = {cell for cell in spares if cell in library.cells and library.cells[cell]["kind"] == "logic"
              and library.cells[cell]["inputs"] and not cell.startswith("sg13g2_antenna")}
    with open(args.output, "w") as out:
        for cell in sorted(library.cells):
            if cell not in usable:
                out.write(cell + "\n")
    print(f"eco_metal: {len(usable)} spare cells usable: {' '.join(sorted(usable))}")


def near_command(args):
    """The taken spares that stand within a distance of a violation that the router left."""
    boxes = [tuple(float(v) for v in match) for match in
             re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.drc).read())]
    if not boxes:
        sys.exit(f"eco_metal: no violation box in {args.drc}")
    near = set()
    for line in open(args.used):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        x, y = float(fields[3]), float(fields[4])
        for x0, y0, x1, y1 in boxes:
            if x0 - args.distance - 10 <= x <= x1 + args.distance and y0 - args.distance - 4 <= y <= y1 + args.distance:
                near.add(fields[0])
    if not near:
        sys.exit(f"eco_metal: no taken spare within {args.distance} um of the {len(boxes)} violations")
    print("\n".join(sorted(near)))


def spef_command(args):
    """A copy of a SPEF without the nets named, which the timer then times from its own estimate."""
    excluded = {line.strip().replace("\\", "") for line in open(args.exclude) if line.strip()}
    names = {}
    kept = 0
    dropped = set()
    with open(args.spef) as spef, open(args.output, "w") as out:
        skipping = False
        for line in spef:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, key).replace("\\", "")
                skipping = name in excluded
                if skipping:
                    dropped.add(name)
                else:
                    kept += 1
            elif not skipping and re.match(r"^\*\d+ \S", line):
                index, name = line.split(None, 1)
                names[index] = name.strip()
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = excluded - dropped
    print(f"eco_metal: {kept} nets kept, {len(dropped)} left to the estimate, {len(missing)} not in the file")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    taps = commands.add_parser("taps")
    taps.add_argument("--routed", required=True)
    taps.add_argument("--liberty", required=True)
    taps.add_argument("--taps", required=True)
    taps.add_argument("--wrapper", required=True)
    taps.add_argument("--output", required=True)
    taps.add_argument("--report", required=True)
    taps.add_argument("--def", dest="def_file", help="the routed DEF, for the layers of each candidate's wires")
    taps.add_argument("--top-layer", default="TopMetal1")
    cells = commands.add_parser("cells")
    cells.add_argument("--netlist", required=True)
    cells.add_argument("--liberty", required=True)
    cells.add_argument("--barred", required=True)
    cells.add_argument("--output", required=True)
    barred = commands.add_parser("barred")
    barred.add_argument("--liberty", required=True)
    barred.add_argument("--spares", required=True)
    barred.add_argument("--output", required=True)
    near = commands.add_parser("near")
    near.add_argument("--drc", required=True)
    near.add_argument("--used", required=True)
    near.add_argument("--distance", type=float, default=5.0)
    spef = commands.add_parser("spef")
    spef.add_argument("--spef", required=True)
    spef.add_argument("--exclude", required=True)
    spef.add_argument("--output", required=True)
    args = parser.parse_args()
    {"taps": taps_command, "cells": cells_command, "barred": barred_command, "near": near_command, "spef": spef_command}[args.command](args)


if __name__ == "__main__":
    main()
