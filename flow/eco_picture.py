"""Draws an ECO's top over the outline of its layout, with the cells that the ECO added and removed marked.

The added cells' places come from the ECO's DEF and the removed cells' from the start's DEF; filler cells are left
out. Marks are enlarged to stay visible.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

from congestion_picture import CHARACTER, DBU, fail, read_def, read_lefs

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

    view_box = db.DBox(die_box)
    lines = [args.title or args.def_file]
    um_per_pixel = view_box.width() / args.width
    text_height = 12 * um_per_pixel
    line_pitch = 1.5 * text_height
    canvas = db.DBox(view_box.left, view_box.bottom - (len(lines) + 3) * line_pitch, view_box.right, view_box.top)

    layout = db.Layout()
    layout.dbu = DBU
    top_cell = layout.create_cell("eco")
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return top_cell.shapes(layers[name])

    def write(string, x, y, height, backdrop):
        text = db.DText(string, db.DTrans(x, y))
        text.size = height
        text.valign = db.VAlign.VAlignCenter
        shapes("text").insert(text)
        shapes(f"{backdrop} cover").insert(db.DBox(x - 2 * um_per_pixel, y - 2 * um_per_pixel,
                                                  x + um_per_pixel, y + 2 * um_per_pixel))

    row_region = db.Region()
    for row in rows:
        row_region.insert(row.to_itype(DBU))
    shapes("rows").insert(row_region.merged())
    frame = db.Region(die_box.to_itype(DBU)) - db.Region(die_box.enlarged(-1.5 * um_per_pixel).to_itype(DBU))
    shapes("die").insert(frame)
    for name, master, box in placed:
        kind = "partition" if master == args.partition else "macro"
        shapes(kind).insert(box)
        if not box.overlaps(view_box):
            continue
        if kind == "partition":
            label, height = name, 2 * text_height
        else:
            label, height = ".".join(re.sub(r"\.u_macro$", "", name).split(".")[-2:]), text_height
        height = min(height, 0.9 * box.width() / (CHARACTER * len(label)), 0.6 * box.height())
        visible = box & view_box
        write(label, visible.center().x - CHARACTER * height * len(label) / 2, visible.center().y, height, kind)

    # an added cell is a filled square, a removed one a ring, each 7 pixels across
    half = 3.5 * um_per_pixel
    for kind, places in marks.items():
        for x, y in places.values():
            square = db.DBox(x - half, y - half, x + half, y + half)
            if kind == "added":
                shapes(kind).insert(square)
            else:
                ring = db.Region(square.to_itype(DBU)) - db.Region(square.enlarged(-1.5 * um_per_pixel).to_itype(DBU))
                shapes(kind).insert(ring)

    masters = {}
    for master in changes["added"].values():
        family = re.sub(r"_\d+$", "", master).replace("sg13g2_", "")
        masters[family] = masters.get(family, 0) + 1
    common = ", ".join(f"{count} {family}" for family, count in sorted(masters.items(), key=lambda i: -i[1])[:6])
    lines.append(f"{len(changes['added'])} cells added (filled squares: {common}, ...)")
    lines.append(f"{len(changes['removed'])} cells removed (rings); filler cells left out; marks enlarged to stay visible")
    shapes("strip").insert(db.DBox(canvas.left, canvas.bottom, canvas.right, view_box.bottom))
    x = canvas.left + 4 * um_per_pixel
    y = view_box.bottom - line_pitch
    for line in lines:
        write(line, x, y, text_height, "strip")
        y -= line_pitch

    backdrops = {"partition": (0xe4e4ec, 0x9090a0), "macro": (0xc8c8c8, 0x707070), "strip": (0xffffff, 0xffffff)}
    styles = [("rows", 0xf4efe2, 0xf4efe2)]
    styles += [(name, fill, frame_colour) for name, (fill, frame_colour) in backdrops.items()]
    styles += [("die", 0x000000, 0x000000), ("text", 0x303030, 0x303030)]
    styles += [(f"{name} cover", fill, fill) for name, (fill, _) in backdrops.items()]
    styles += [(kind, colour, colour) for kind, colour in COLOURS.items()]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, frame_colour in styles:
        if name not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = 0
        properties.width = 0 if name.endswith("cover") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    height = round(canvas.height() / um_per_pixel)
    view.save_image_with_options(args.output, args.width, height, 1, 1, 0, canvas, False)
    depth = "RGB"
    convert = shutil.which("convert")
    if convert:
        palette = subprocess.run([convert, args.output, "+dither", "-colors", "64", f"PNG8:{args.output}"])
        depth = "PNG8" if palette.returncode == 0 else "RGB, convert failed"
    print(f"eco picture: {args.output}, {args.width}x{height} px {depth}, "
          f"{len(marks['added'])} added and {len(marks['removed'])} removed cells marked")


if __name__ == "__main__":
    sys.exit(main())
