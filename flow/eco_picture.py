"""Draws an ECO's top over the outline of its layout, with the cells that the ECO added and removed marked.

The added cells' places come from the ECO's DEF and the removed cells' from the start's DEF; filler cells are left
out. Marks are enlarged to stay visible.
"""

import argparse
import os
import re
import sys

import klayout.db as db

from congestion_picture import DBU, Drawing, fail, read_def, read_lefs

COLOURS = {"added": 0xd7301f, "removed": 0x2166ac}


def read_changes(path):
    """The change list's added and removed cells, fill aside, as {name: master}."""
    changes = {"added": {}, "removed": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "rerouted" and len(words) == 2:
                continue
            if words[0] not in changes or len(words) != 3:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            if not words[2].startswith("sg13g2_fill"):
                changes[words[0]][words[1]] = words[2]
    return changes


def cell_places(path, names):
    """The places of the named components in a DEF, as {name: (x, y)} in um; every name must be placed."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no UNITS or no COMPONENTS section")
    scale = 1.0 / int(units.group(1))
    places = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not head or head.group(1).replace("\\", "") not in names:
            continue
        where = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not where:
            fail(f"{path}: {head.group(1)} is not placed")
        places[head.group(1).replace("\\", "")] = (int(where.group(1)) * scale, int(where.group(2)) * scale)
    missing = sorted(set(names) - set(places))
    if missing:
        fail(f"{path}: {len(missing)} listed cells are not in it, the first {missing[0]}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's DEF")
    parser.add_argument("--start-def", required=True, help="the start's DEF, for the removed cells")
    parser.add_argument("--changes", required=True, help="the ECO's change list")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", help="partition macro, drawn apart from the SRAMs")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.start_def, args.changes] + args.lef:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    macros, sites = read_lefs(args.lef)
    die_box, rows, placed = read_def(args.def_file, macros, sites)
    changes = read_changes(args.changes)
    if not changes["added"]:
        fail(f"{args.changes}: no added cells")
    marks = {"added": cell_places(args.def_file, changes["added"]),
             "removed": cell_places(args.start_def, changes["removed"])}

    drawing = Drawing("eco", db.DBox(die_box), args.width, 4)
    drawing.floorplan(die_box, rows, placed, args.partition)

    # an added cell is a filled square, a removed one a ring, each 7 pixels across
    half = 3.5 * drawing.um_per_pixel
    for kind, places in marks.items():
        for x, y in places.values():
            square = db.DBox(x - half, y - half, x + half, y + half)
            if kind == "added":
                drawing.shapes(kind).insert(square)
            else:
                inner = square.enlarged(-1.5 * drawing.um_per_pixel)
                drawing.shapes(kind).insert(db.Region(square.to_itype(DBU)) - db.Region(inner.to_itype(DBU)))

    masters = {}
    for master in changes["added"].values():
        family = re.sub(r"_\d+$", "", master).replace("sg13g2_", "")
        masters[family] = masters.get(family, 0) + 1
    common = ", ".join(f"{count} {family}" for family, count in sorted(masters.items(), key=lambda i: -i[1])[:6])
    drawing.legend([args.title or args.def_file,
                    f"{len(changes['added'])} cells added (filled squares: {common}, ...)",
                    f"{len(changes['removed'])} cells removed (rings); filler cells left out; marks enlarged to stay "
                    "visible"])
    depth = drawing.save([(kind, colour, colour) for kind, colour in COLOURS.items()], args.output)
    print(f"eco picture: {args.output}, {depth}, "
          f"{len(marks['added'])} added and {len(marks['removed'])} removed cells marked")

if __name__ == "__main__":
    sys.exit(main())
