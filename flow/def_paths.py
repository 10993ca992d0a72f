#!/usr/bin/env python3
"""Puts in order the wiring of each net whose extracted resistance network leaves its pins apart.

Usage: def_paths.py DEF SPEF
Exits 10 when it rewrote the DEF in place (extract again), 0 when every net's network joins its pins.

The router writes a net's paths in any order, and the extractor can then leave a net's network in pieces,
though its shapes touch and connect every pin (a spare tie net of nine pins in two pieces, in the partition of
release 1.6's first layout). Such a net's paths are written again so that each starts on wiring of its own
metal that the paths before it reached, a plain wire whose end meets that wiring from its other end. The
shapes are not changed. Other nets keep the router's order, which the extractor reads whole.
"""

import heapq
import re
import sys

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"
PIECE = re.compile(r"^(?P<layer>\S+(?:\s+TAPER)?)\s+" + POINT + r"\s*(?P<rest>.*)$")
SECOND = re.compile(r"^" + POINT + r"\s*$")


def parse(text):
    """A piece as (layer, start, end or None, rest), points as (x, y, extension or None)."""
    match = PIECE.match(text.strip())
    if not match:
        raise ValueError(f"unparsed path '{text.strip()}'")
    x, y, extension = match.group(2), match.group(3), match.group(4)
    if x == "*" or y == "*":
        raise ValueError(f"path starts at a repeated coordinate '{text.strip()}'")
    start = (int(x), int(y), extension)
    rest = match.group("rest").strip()
    second = SECOND.match(rest)
    if second:
        x2 = start[0] if second.group(1) == "*" else int(second.group(1))
        y2 = start[1] if second.group(2) == "*" else int(second.group(2))
        return match.group("layer"), start, (x2, y2, second.group(3)), ""
    return match.group("layer"), start, None, rest


def point_text(point, previous=None):
    x = "*" if previous is not None and point[0] == previous[0] else str(point[0])
    y = "*" if previous is not None and point[1] == previous[1] else str(point[1])
    return f"( {x} {y}{'' if point[2] is None else ' ' + point[2]} )"


def piece_text(layer, start, end, rest):
    if end is not None:
        return f"{layer} {point_text(start)} {point_text(end, start)}"
    return f"{layer} {point_text(start)} {rest}".rstrip()


def via_layers(layer, name):
    """The two metals that a via of the kit joins, from its name; the path names its lower metal."""
    match = re.match(r"(?:(Top)?Via|via)(\d)", name)
    if not match:
        raise ValueError(f"via of unknown layers '{name}'")
    top, number = match.group(1), int(match.group(2))
    if top:
        return ("Metal5", "TopMetal1") if number == 1 else ("TopMetal1", "TopMetal2")
    if number < 5:
        return f"Metal{number}", f"Metal{number + 1}"
    return "Metal5", "TopMetal1"


def order(pieces):
    """Pieces in an order in which each starts on wiring of its own metal reached before, where the wiring allows
    it. A via counts as reached on both its metals."""
    parsed = [parse(piece) for piece in pieces]
    metals = []
    for layer, start, end, rest in parsed:
        metal = layer.split()[0]
        if end is None and rest and not rest.startswith("RECT"):
            metals.append(via_layers(metal, rest.split()[0]))
        else:
            metals.append((metal,))
    by_start = {}
    by_end = {}
    for index, (layer, start, end, rest) in enumerate(parsed):
        for metal in metals[index]:
            by_start.setdefault(start[:2] + (metal,), []).append(index)
        if end is not None:
            by_end.setdefault(end[:2] + metals[index], []).append(index)
    done = [False] * len(parsed)
    reached = set()
    ready = []
    result = []

    def reach(place):
        if place in reached:
            return
        reached.add(place)
        for index in by_start.get(place, ()):
            heapq.heappush(ready, (0, index))
        for index in by_end.get(place, ()):
            heapq.heappush(ready, (1, index))

    def take(index, reverse):
        layer, start, end, rest = parsed[index]
        if reverse:
            start, end = end, start
        result.append(piece_text(layer, start, end, rest))
        done[index] = True
        for metal in metals[index]:
            reach(start[:2] + (metal,))
            if end is not None:
                reach(end[:2] + (metal,))

    # pieces that start on reached wiring first, then wires that end on it, written from that end; a piece
    # that no wiring reaches starts a new part where the router wrote it
    first_open = 0
    while len(result) < len(parsed):
        while ready and done[ready[0][1]]:
            heapq.heappop(ready)
        if ready:
            reverse, index = heapq.heappop(ready)
            take(index, bool(reverse))
            continue
        while done[first_open]:
            first_open += 1
        take(first_open, False)
    return result


def parted_nets(path):
    """Nets of a SPEF whose resistances leave some of their pins apart."""
    with open(path) as source:
        text = source.read()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    parted = []
    for match in re.finditer(r"\*D_NET \*?(\S+) \S+\n(.*?)\*END", text, re.S):
        body = match.group(2)
        connections = re.search(r"\*CONN\n(.*?)(?=\*CAP|\*RES|$)", body, re.S)
        pins = [line.split()[1] for line in connections.group(1).splitlines() if line.startswith(("*I", "*P"))]
        if len(pins) < 2:
            continue
        parent = {}

        def root(node):
            while parent.get(node, node) != node:
                node = parent[node]
            return node

        resistances = re.search(r"\*RES\n(.*)", body, re.S)
        if resistances:
            for line in resistances.group(1).splitlines():
                fields = line.split()
                if len(fields) >= 3:
                    parent[root(fields[1])] = root(fields[2])
        if len({root(pin) for pin in pins}) > 1:
            parted.append(names.get(match.group(1), match.group(1)))
    return parted


def rewrite(text, nets):
    out = []
    in_nets = False
    statement = []
    changed = 0
    for line in text.split("\n"):
        if line.startswith("NETS "):
            in_nets = True
            out.append(line)
            continue
        if line.startswith("END NETS"):
            in_nets = False
        if not in_nets:
            out.append(line)
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        block = "\n".join(statement)
        statement = []
        if "+ ROUTED" not in block or block.split()[1] not in nets:
            out.append(block)
            continue
        head, wiring = block.split("+ ROUTED", 1)
        if re.search(r"\+\s*(FIXED|COVER|SHIELD|NOSHIELD)\b|\+\s*[A-Z]+\b", wiring):
            raise ValueError(f"net with more than routed wiring: {head.split()[1]}")
        pieces = [piece for piece in re.split(r"\bNEW\b", wiring.rstrip().rstrip(";")) if piece.strip()]
        out.append(head + "+ ROUTED " + "\n      NEW ".join(order(pieces)) + " ;")
        changed += 1
    if statement:
        raise ValueError("the NETS section ends inside a statement")
    return "\n".join(out), changed


def main(definition, parasitics):
    parted = parted_nets(parasitics)
    if not parted:
        print(f"{parasitics}: every net's resistances join its pins")
        return 0
    with open(definition) as source:
        text, changed = rewrite(source.read(), set(parted))
    if changed != len(parted):
        print(f"{definition}: {len(parted)} nets with parted resistances, {changed} of them routed")
        return 1
    with open(definition, "w") as target:
        target.write(text)
    print(f"{definition}: wiring of {changed} nets with parted resistances put in order: {' '.join(parted)}")
    return 10


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
