"""Draws a level's spare groups over the outline of its layout."""

import argparse
import os
import re
import sys

import klayout.db as db

from congestion_picture import CHARACTER, Drawing, fail, read_def, read_lefs

COLOURS = {"grid": (0x2166ac, 0x08306b), "unit": (0xd7301f, 0x7f0000)}
# spares that an ECO took
TAKEN = (0x1a9850, 0x00441b)
# the rows' fill, under the group numbers
ROWS = 0xf4efe2
# DEF orientations of the list's names
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW",
                "MYR90": "FE"}
# smallest marker side, in pixels
MARKER = 9


def read_spares(path, macros):
    """The list's spares as {name: (cell, group, x, y, orientation)}."""
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            name, cell, group, x, y, orientation = words
            if not re.fullmatch(r"[a-z][a-z0-9_]*_\d+", group) or not name.startswith(f"spare_{group}_"):
                fail(f"{path}:{number}: spare {name} in group {group}, which its name does not give")
            if cell not in macros:
                fail(f"{path}:{number}: spare {name} of {cell}, which no LEF defines")
            if orientation not in ORIENTATIONS:
                fail(f"{path}:{number}: unknown orientation {orientation}")
            try:
                place = (float(x), float(y))
            except ValueError:
                fail(f"{path}:{number}: cannot read the place '{x} {y}'")
            if name in spares:
                fail(f"{path}:{number}: {name} listed twice")
            spares[name] = (cell, group) + place + (orientation,)
    if not spares:
        fail(f"{path}: lists no spare")
    return spares


def check_places(path, spares):
    """Every listed spare must stand in the DEF as the listed cell, place and orientation."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no UNITS or no COMPONENTS section")
    scale = int(units.group(1))
    found = set()
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not head or head.group(1) not in spares:
            continue
        name, master = head.groups()
        cell, _, x, y, orientation = spares[name]
        where = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not where:
            fail(f"{path}: spare {name} is not placed")
        if master != cell or (int(where.group(1)), int(where.group(2))) != (round(x * scale), round(y * scale)) \
                or where.group(3) != ORIENTATIONS[orientation]:
            fail(f"{path}: spare {name} stands as {master} at ({where.group(1)} {where.group(2)}) {where.group(3)}, "
                 f"where the list has {cell} at {x:.2f} {y:.2f} {orientation}")
        found.add(name)
    missing = sorted(set(spares) - found)
    if missing:
        fail(f"{path}: {len(missing)} listed spares are not in it, the first {missing[0]}")


def span(numbers):
    """Group numbers as '29 to 32' where they run on, else one by one."""
    values = [int(number) for number in numbers]
    if len(values) > 2 and values == list(range(values[0], values[-1] + 1)):
        return f"{numbers[0]} to {numbers[-1]}"
    return ", ".join(numbers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="the level's spare list")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", help="partition macro, drawn apart from the SRAMs")
    parser.add_argument("--used", help="list of the spares that an ECO took, marked over the groups")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.spares] + args.lef + ([args.used] if args.used else []):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    macros, sites = read_lefs(args.lef)
    die_box, rows, placed = read_def(args.def_file, macros, sites)
    spares = read_spares(args.spares, macros)
    check_places(args.def_file, spares)

    # groups
    groups, sizes, kinds, numbers = {}, {}, {}, {}
    area = 0.0
    for cell, group, x, y, orientation in spares.values():
        width, height = macros[cell][:2]
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        area += width * height
        groups[group] = groups.get(group, db.DBox()) + db.DBox(x, y, x + width, y + height)
        sizes[group] = sizes.get(group, 0) + 1
        kinds[group], numbers[group] = re.fullmatch(r"(.*)_(\d+)", group).groups()
    if len(set(numbers.values())) != len(numbers):
        fail(f"{args.spares}: two groups share a number")
    units = {}
    for group in sorted(groups, key=lambda group: int(numbers[group])):
        if kinds[group] != "grid":
            units.setdefault(kinds[group], []).append(numbers[group])
    colours = {group: "grid" if kind == "grid" else "unit" for group, kind in kinds.items()}
    counts = {colour: list(colours.values()).count(colour) for colour in COLOURS}

    drawing = Drawing("spares", db.DBox(die_box), args.width, 6)
    drawing.floorplan(die_box, rows, placed, args.partition)
    um_per_pixel, text_height = drawing.um_per_pixel, drawing.text_height

    # markers, enlarged so that a group stays visible
    least = MARKER * um_per_pixel
    markers = {}
    for group, box in sorted(groups.items()):
        centre = box.center()
        width, height = max(box.width(), least), max(box.height(), least)
        markers[group] = db.DBox(centre.x - width / 2, centre.y - height / 2, centre.x + width / 2,
                                 centre.y + height / 2)
        drawing.shapes(colours[group]).insert(markers[group])

    # Each group's number goes above its marker, or else at the first place around it that covers no macro,
    # marker or other number, because groups beside a unit can overlap a grid group.
    label_height = 0.8 * text_height
    gap = 2 * um_per_pixel
    taken = list(markers.values()) + [box for _, _, box in placed]
    for group, marker in markers.items():
        number = numbers[group]
        width = CHARACTER * label_height * len(number)
        centre = marker.center()
        above, below = marker.top + gap + label_height / 2, marker.bottom - gap - label_height / 2
        right, left = marker.right + gap, marker.left - gap - width
        places = [(centre.x - width / 2, above), (centre.x - width / 2, below), (right, centre.y), (left, centre.y),
                  (left, above), (right, above), (left, below), (right, below)]
        boxes = [db.DBox(x, y - label_height / 2, x + width, y + label_height / 2) for x, y in places]
        free = [index for index, box in enumerate(boxes) if die_box.contains(box.p1) and die_box.contains(box.p2)
                and not any(box.overlaps(other) for other in taken)]
        if not free:
            fail(f"no room for the number of group {group}")
        taken.append(boxes[free[0]])
        drawing.write(number, *places[free[0]], label_height, "rows")

    # Spares taken by an ECO stand where the start had them, so each is checked against the DEF and marked with
    # its role over the groups.
    taken = {}
    if args.used:
        with open(args.used) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                words = line.split()
                role = re.search(r"\{([^}]*)\}", line)
                if len(words) < 8 or not role:
                    fail(f"{args.used}:{number}: cannot read '{line.strip()}'")
                taken[words[0]] = (words[1], words[2], float(words[3]), float(words[4]), words[5], role.group(1))
        if not taken:
            fail(f"{args.used}: lists no spare")
        check_places(args.def_file, {name: value[:5] for name, value in taken.items()})
        for name, (cell, group, x, y, orientation, role) in sorted(taken.items()):
            width, height = macros[cell][:2]
            centre = db.DPoint(x + width / 2, y + height / 2)
            side = 0.6 * least
            drawing.shapes("taken").insert(db.DBox(centre.x - side, centre.y - side, centre.x + side, centre.y + side))

    # legend
    low, high = min(sizes.values()), max(sizes.values())
    cells = f"{low} cells each" if low == high else f"{low} to {high} cells each"
    biggest = max(groups.values(), key=lambda box: box.width() * box.height())
    lines = [args.title or args.spares,
             f"{len(groups)} spare groups of {cells}, {len(spares):,} cells and {area:,.0f} um2 in all",
             f"each marker is a group's bounding box (at most {biggest.width():.0f} x {biggest.height():.0f} um, "
             f"drawn at least {MARKER} px across)"]
    x, y = drawing.legend(lines)
    keys = {"grid": f"{counts['grid']} on the grid", "unit": f"{counts['unit']} beside units"}
    for colour, label in keys.items():
        drawing.shapes(colour).insert(db.DBox(x, y - 0.4 * text_height, x + 1.5 * text_height, y + 0.4 * text_height))
        drawing.write(label, x + 1.7 * text_height, y, text_height, "strip")
        x += (2.7 + CHARACTER * len(label)) * text_height
    if taken:
        drawing.shapes("taken").insert(db.DBox(x, y - 0.4 * text_height, x + 1.5 * text_height, y + 0.4 * text_height))
        label = f"{len(taken)} spares taken by the ECO"
        drawing.write(label, x + 1.7 * text_height, y, text_height, "strip")
        x += (2.7 + CHARACTER * len(label)) * text_height
    drawing.write("numbers as in the spare list", x + text_height, y, text_height, "strip")
    if units:
        beside = ", ".join(f"{unit} {span(group_numbers)}" for unit, group_numbers in units.items())
        drawing.write(f"beside units: {beside}", drawing.canvas.left + 4 * um_per_pixel, y - drawing.line_pitch,
                      text_height, "strip")

    marks = [("rows cover", ROWS, ROWS)] + [(kind, fill, frame) for kind, (fill, frame) in COLOURS.items()]
    if taken:
        marks.append(("taken",) + TAKEN)
    depth = drawing.save(marks, args.output)
    print(f"spare picture: {args.output}, {depth}, {len(groups)} groups ({counts['grid']} on the grid, "
          f"{counts['unit']} beside units), {len(spares)} cells")

if __name__ == "__main__":
    sys.exit(main())
