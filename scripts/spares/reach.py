#!/usr/bin/env python3
"""Maps the cells that a functional ECO added onto the spare cells of a layout within a given reach."""

import argparse
import collections
import math
import re
import sys

# each added cell as the group cells that stand in for it
# An and, or or b-input form takes its inverter from the group, and a wider gate is a tree of two-input ones.
# A constant comes from a tie that a used spare frees.
EQUIVALENTS = {
    "inv": {"inv_1": 1},
    "buf_1": {"buf_2": 1},
    "buf_2": {"buf_2": 1},
    "buf_4": {"buf_4": 1},
    "buf_8": {"buf_4": 2},
    "dlygate4sd1_1": {"dlygate4sd3_1": 1},
    "dlygate4sd2_1": {"dlygate4sd3_1": 1},
    "dlygate4sd3_1": {"dlygate4sd3_1": 1},
    "nand2": {"nand2_1": 1},
    "nand2b": {"nand2_1": 1, "inv_1": 1},
    "nand3": {"nand2_1": 2, "inv_1": 1},
    "nand4": {"nand2_1": 3, "inv_1": 2},
    "and2": {"nand2_1": 1, "inv_1": 1},
    "and3": {"nand2_1": 2, "inv_1": 2},
    "nor2": {"nor2_1": 1},
    "nor2b": {"nor2_1": 1, "inv_1": 1},
    "nor3": {"nor2_1": 2, "inv_1": 1},
    "nor4": {"nor2_1": 3, "inv_1": 2},
    "or2": {"nor2_1": 1, "inv_1": 1},
    "or3": {"nor2_1": 2, "inv_1": 2},
    "or4": {"nor2_1": 3, "inv_1": 3},
    "a21oi": {"a21oi_1": 1},
    "a21o": {"a21oi_1": 1, "inv_1": 1},
    "o21ai": {"o21ai_1": 1},
    "a22oi": {"a22oi_1": 1},
    "a221oi": {"a22oi_1": 1, "inv_1": 1, "nor2_1": 1},
    "mux2": {"mux2_1": 1},
    "xor2": {"xor2_1": 1},
    "xnor2": {"xor2_1": 1, "inv_1": 1},
    "antennanp": {"antennanp": 1},
    "sdfrbpq": {"sdfrbpq_1": 1},
    "slgcp": {"slgcp_1": 1},
    "dllrq": {"dllrq_1": 1},
    "tiehi": {},
    "tielo": {},
}


def fail(message):
    raise SystemExit(f"reach: {message}")


def equivalent(cell):
    name = cell.removeprefix("sg13g2_")
    if name in EQUIVALENTS:
        return EQUIVALENTS[name]
    base = re.sub(r"_\d+$", "", name)
    if base in EQUIVALENTS:
        return EQUIVALENTS[base]
    fail(f"no stand-in for {cell}")


def read_components(path):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no UNITS or COMPONENTS")
    scale = 1.0 / int(units.group(1))
    cells = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            fail(f"{path}: cannot read component '{entry[:80]}'")
        name, cell, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        location = (int(place.group(1)) * scale, int(place.group(2)) * scale) if place else None
        cells[name] = (cell, location)
    if len(cells) != int(section.group(1)):
        fail(f"{path}: {len(cells)} components read, {section.group(1)} declared")
    return cells


def read_spares(path):
    spares = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}: cannot read '{line.strip()}'")
        name, cell, group, x, y, _ = fields
        spares.append((name, cell.removeprefix("sg13g2_"), group, (float(x), float(y))))
    if not spares:
        fail(f"{path}: no spare")
    return spares


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the ECO's start")
parser.add_argument("--eco", required=True, help="DEF after the ECO")
parser.add_argument("--spares", required=True, help="spare list of the layout to map onto")
parser.add_argument("--reach", type=float, default=200.0, help="um from an added cell to a spare")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

start = read_components(arguments.start)
eco = read_components(arguments.eco)
added = sorted((name, cell, location) for name, (cell, location) in eco.items()
               if name not in start and not cell.startswith("sg13g2_fill") and not cell.startswith("sg13g2_decap"))
if not added:
    fail("the ECO added no cell")
spares = read_spares(arguments.spares)

# demands: one for each group cell that an added cell needs
demands = []
for name, cell, location in added:
    if location is None:
        fail(f"{name} is not placed")
    for spare_cell, count in equivalent(cell).items():
        demands.extend((name, cell, spare_cell, location) for _ in range(count))

# the most demands that distinct spares within reach can meet, by augmenting paths, nearest spares tried first
pairs = []
candidates = collections.defaultdict(list)
for index, (_, _, spare_cell, location) in enumerate(demands):
    for spare_index, (_, cell, _, spare_location) in enumerate(spares):
        if cell != spare_cell:
            continue
        distance = math.dist(location, spare_location)
        if distance <= arguments.reach:
            pairs.append((distance, index, spare_index))
            candidates[index].append((distance, spare_index))
holder = {}


def augment(index, seen):
    for _, spare_index in sorted(candidates[index]):
        if spare_index in seen:
            continue
        seen.add(spare_index)
        if spare_index not in holder or augment(holder[spare_index], seen):
            holder[spare_index] = index
            return True
    return False


sys.setrecursionlimit(10000)
for index in range(len(demands)):
    augment(index, set())
met = {index: spare_index for spare_index, index in holder.items()}

by_cell = collections.defaultdict(lambda: [set(), 0, 0])
by_spare = collections.defaultdict(lambda: [0, 0])
for index, (name, cell, spare_cell, _) in enumerate(demands):
    entry = by_cell[cell]
    entry[0].add(name)
    entry[1] += 1
    entry[2] += index in met
    by_spare[spare_cell][0] += 1
    by_spare[spare_cell][1] += index in met
constants = [(name, cell) for name, cell, _ in added if not equivalent(cell)]
reachable = collections.Counter(spares[s][1] for s in {s for _, _, s in pairs})
groups = {spares[spare_index][2] for spare_index in met.values()}

with open(arguments.output, "w") as out:
    out.write(f"# generated by scripts/spares/reach.py: the cells added from {arguments.start} to {arguments.eco},\n")
    out.write(f"# mapped onto the spares of {arguments.spares} within {arguments.reach:.0f} um\n")
    out.write(f"summary added_cells {len(added)} group_cells_needed {len(demands)} met {len(met)} "
              f"unmet {len(demands) - len(met)} groups_used {len(groups)} constants {len(constants)}\n")
    out.write("# added cell type, cells, group cells needed, met within reach, stand-in\n")
    for cell in sorted(by_cell, key=lambda c: (-len(by_cell[c][0]), c)):
        names, needed, found = by_cell[cell]
        standin = " + ".join(f"{count} {spare}" for spare, count in equivalent(cell).items())
        out.write(f"added {cell} {len(names)} {needed} {found} {standin}\n")
    for cell, count in sorted(collections.Counter(cell for _, cell in constants).items()):
        out.write(f"added {cell} {count} 0 0 a tie freed by a used spare\n")
    out.write("# group cell type, needed, met, spares of that type within reach of any added cell\n")
    for spare_cell in sorted(by_spare):
        needed, found = by_spare[spare_cell]
        out.write(f"spare {spare_cell} {needed} {found} {reachable[spare_cell]}\n")
print(f"reach: {len(added)} added cells need {len(demands)} group cells, {len(met)} met within "
      f"{arguments.reach:.0f} um from {len(groups)} groups, {len(demands) - len(met)} unmet")
