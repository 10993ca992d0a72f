"""Draws a level's global-route congestion over the outline of its placed layout."""

import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

DBU = 0.001
# average advance of the sans font, in text heights
CHARACTER = 0.85

# overflow bins, lightest first: the router also reports gcells whose usage is within their capacity
BINS = ("<=0", "1", "2", "3+")
COLOURS = {
    "Horizontal": (0xf6c85f, 0xf08a24, 0xd7301f, 0x7f0000),
    "Vertical": (0x9ecae1, 0x4292c6, 0x08519c, 0x3f007d),
}


def fail(message):
    raise SystemExit(f"{os.path.splitext(os.path.basename(sys.argv[0]))[0]}: {message}")


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        block = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if block is None:
                    if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                        block = {"kind": words[0], "name": words[1]}
                    continue
                if words == ["END", block["name"]]:
                    if "size" not in block:
                        fail(f"{path}: {block['kind']} {block['name']} has no SIZE")
                    if block["kind"] == "SITE":
                        sites[block["name"]] = block["size"]
                    else:
                        macros[block["name"]] = block["size"] + (block.get("class", ""),)
                    block = None
                elif words[:1] == ["SIZE"] and "size" not in block:
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path}: cannot read '{line.strip()}'")
                    block["size"] = (float(words[1]), float(words[3]))
                elif words[:1] == ["CLASS"] and "class" not in block:
                    block["class"] = words[1].rstrip(";")
        if block is not None:
            fail(f"{path}: {block['kind']} {block['name']} has no END")
    return macros, sites


def read_def(path, macros, sites):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / int(units.group(1))

    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        fail(f"{path}: no DIEAREA")
    points = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = db.DBox(min(p[0] for p in points), min(p[1] for p in points),
                      max(p[0] for p in points), max(p[1] for p in points))

    rows = []
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        name, site, x, y, _, count_x, count_y = match.groups()[:7]
        if site not in sites:
            fail(f"{path}: row {name} on site {site}, which no LEF defines")
        step_x = int(match.group(8) or 0) * scale or sites[site][0]
        step_y = int(match.group(9) or 0) * scale or sites[site][1]
        width = step_x * (int(count_x) - 1) + sites[site][0]
        height = step_y * (int(count_y) - 1) + sites[site][1]
        rows.append(db.DBox(int(x) * scale, int(y) * scale, int(x) * scale + width, int(y) * scale + height))
    if len(rows) != len(re.findall(r"^ROW\s", text, re.M)):
        fail(f"{path}: a ROW statement could not be read")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    placed = []
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    if len(statements) != int(section.group(1)):
        fail(f"{path}: COMPONENTS declares {section.group(1)} and holds {len(statements)}")
    for statement in statements:
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not head:
            fail(f"{path}: cannot read component '{statement[:80]}'")
        name, master = head.groups()
        if master not in macros:
            fail(f"{path}: component {name} of {master}, which no LEF defines")
        width, height, kind = macros[master]
        if kind != "BLOCK":
            continue
        where = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not where:
            fail(f"{path}: macro {name} is not placed")
        x, y = int(where.group(1)) * scale, int(where.group(2)) * scale
        if where.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((name.replace("\\", ""), master, db.DBox(x, y, x + width, y + height)))
    return die_box, rows, placed


def read_congestion(path):
    boxes = []
    entry = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            kind = re.fullmatch(r"violation type: (Horizontal|Vertical) congestion", line)
            comment = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:-?\d+", line)
            bbox = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer .*", line)
            if kind:
                if entry is not None:
                    fail(f"{path}:{number}: entry before it has no bbox")
                entry = {"direction": kind.group(1)}
            elif entry is None:
                fail(f"{path}:{number}: line outside an entry: {line[:80]}")
            elif line.startswith("srcs:"):
                pass
            elif comment:
                capacity, usage = (int(value) for value in comment.groups())
                entry.update(capacity=capacity, usage=usage, overflow=usage - capacity)
            elif bbox:
                if "overflow" not in entry:
                    fail(f"{path}:{number}: bbox without a capacity comment")
                entry["box"] = db.DBox(*(float(value) for value in bbox.groups()))
                boxes.append(entry)
                entry = None
            else:
                fail(f"{path}:{number}: unknown line: {line[:80]}")
    if entry is not None:
        fail(f"{path}: last entry has no bbox")
    return boxes


def band_box(die_box, placed, partition):
    lower = [box for _, master, box in placed if master == partition and box.center().y < die_box.center().y]
    upper = [box for _, master, box in placed if master == partition and box.center().y >= die_box.center().y]
    if not lower or not upper:
        fail(f"no {partition} instances both below and above the middle of the die, so there is no band")
    bottom = max(box.top for box in lower)
    top = min(box.bottom for box in upper)
    if top <= bottom:
        fail(f"the {partition} instances overlap in y, so there is no band")
    return bottom, top


# fill and frame colours of the floorplan's backdrops, each with a cover in its fill that hides a text's origin dot
BACKDROPS = {"partition": (0xe4e4ec, 0x9090a0), "macro": (0xc8c8c8, 0x707070), "strip": (0xffffff, 0xffffff)}


class Drawing:
    """A picture of a view box over a level's floorplan, with a legend strip of text lines below it."""

    def __init__(self, cell, view_box, width, strip_lines):
        self.view_box = view_box
        self.width = width
        self.um_per_pixel = view_box.width() / width
        self.text_height = 12 * self.um_per_pixel
        self.line_pitch = 1.5 * self.text_height
        self.canvas = db.DBox(view_box.left, view_box.bottom - strip_lines * self.line_pitch, view_box.right,
                              view_box.top)
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top_cell = self.layout.create_cell(cell)
        self.layers = {}

    def shapes(self, name):
        if name not in self.layers:
            self.layers[name] = self.layout.layer(len(self.layers) + 1, 0, name)
        return self.top_cell.shapes(self.layers[name])

    # The view marks each text's origin with a dot in the text's colour. The text starts a few pixels right of
    # its origin, so a small box in the colour underneath, drawn over the text, hides the dot alone.
    def write(self, string, x, y, height, backdrop):
        text = db.DText(string, db.DTrans(x, y))
        text.size = height
        text.valign = db.VAlign.VAlignCenter
        self.shapes("text").insert(text)
        pixel = self.um_per_pixel
        self.shapes(f"{backdrop} cover").insert(db.DBox(x - 2 * pixel, y - 2 * pixel, x + pixel, y + 2 * pixel))

    def floorplan(self, die_box, rows, placed, partition):
        """The rows, the die's frame and the macros, each macro with its name."""
        row_region = db.Region()
        for row in rows:
            row_region.insert(row.to_itype(DBU))
        self.shapes("rows").insert(row_region.merged())
        inner = die_box.enlarged(-1.5 * self.um_per_pixel)
        self.shapes("die").insert(db.Region(die_box.to_itype(DBU)) - db.Region(inner.to_itype(DBU)))
        for name, master, box in placed:
            kind = "partition" if master == partition else "macro"
            self.shapes(kind).insert(box)
            if kind == "partition":
                label, height = name, 2 * self.text_height
            else:
                label, height = ".".join(re.sub(r"\.u_macro$", "", name).split(".")[-2:]), self.text_height
            height = min(height, 0.9 * box.width() / (CHARACTER * len(label)), 0.6 * box.height())
            self.write(label, box.center().x - CHARACTER * height * len(label) / 2, box.center().y, height, kind)

    def legend(self, lines):
        """The strip below the view with the lines of text; gives the place of the next line."""
        self.shapes("strip").insert(db.DBox(self.canvas.left, self.canvas.bottom, self.canvas.right,
                                            self.view_box.bottom))
        x = self.canvas.left + 4 * self.um_per_pixel
        y = self.view_box.bottom - self.line_pitch
        for line in lines:
            self.write(line, x, y, self.text_height, "strip")
            y -= self.line_pitch
        return x, y

    def save(self, marks, output):
        """Draws the floorplan's layers and then the marks, each (name, fill, frame) in order; gives the depth."""
        styles = [("rows", 0xf4efe2, 0xf4efe2)]
        styles += [(name, fill, frame_colour) for name, (fill, frame_colour) in BACKDROPS.items()]
        styles += [("die", 0x000000, 0x000000), ("text", 0x303030, 0x303030)]
        styles += [(f"{name} cover", fill, fill) for name, (fill, _) in BACKDROPS.items()]
        styles += marks
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        # font 2 is the scalable sans font, which takes each text's own size
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for name, fill, frame_colour in styles:
            if name not in self.layers:
                continue
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(self.layers[name]).layer}/0@{index + 1}"
            properties.fill_color = fill
            properties.frame_color = frame_colour
            properties.dither_pattern = 0
            properties.width = 0 if name.endswith("cover") else 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(self.canvas.height() / self.um_per_pixel)
        view.save_image_with_options(output, self.width, height, 1, 1, 0, self.canvas, False)
        # A PNG8 keeps the committed picture small. Without a working convert the view's RGB picture is kept.
        convert = shutil.which("convert")
        if not convert:
            return f"{self.width}x{height} px RGB"
        palette = subprocess.run([convert, output, "+dither", "-colors", "64", f"PNG8:{output}"])
        return f"{self.width}x{height} px " + ("PNG8" if palette.returncode == 0 else "RGB, convert failed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="global route congestion report")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", help="partition macro, drawn apart from the SRAMs")
    parser.add_argument("--band", action="store_true", help="crop to the band between the partitions")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.report] + args.lef:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    macros, sites = read_lefs(args.lef)
    die_box, rows, placed = read_def(args.def_file, macros, sites)
    boxes = read_congestion(args.report)
    lines = [args.title or args.report]

    # window and legend strip
    view_box = db.DBox(die_box)
    if args.band:
        if not args.partition:
            fail("--band needs --partition")
        bottom, top = band_box(die_box, placed, args.partition)
        margin = 0.04 * (top - bottom)
        view_box = db.DBox(die_box.left, bottom - margin, die_box.right, top + margin)
        inside = sum(1 for entry in boxes if entry["box"].overlaps(view_box))
        lines.append(f"cropped to the band from y {bottom:.2f} to {top:.2f} um, {inside} of {len(boxes)} boxes in it")
    drawing = Drawing("congestion", view_box, args.width, len(lines) + 3.6)
    drawing.floorplan(die_box, rows, placed, args.partition)
    um_per_pixel, text_height = drawing.um_per_pixel, drawing.text_height

    # marks, enlarged so that a single gcell stays visible
    short = 3 * um_per_pixel
    long = 9 * um_per_pixel
    counts = {"Horizontal": 0, "Vertical": 0}
    for entry in boxes:
        box = entry["box"]
        counts[entry["direction"]] += 1
        width, height = (long, short) if entry["direction"] == "Horizontal" else (short, long)
        width, height = max(width, box.width()), max(height, box.height())
        level = min(max(entry["overflow"], 0), len(BINS) - 1) + 1
        centre = box.center()
        drawing.shapes(f"{entry['direction']}{level}").insert(
            db.DBox(centre.x - width / 2, centre.y - height / 2, centre.x + width / 2, centre.y + height / 2))

    # legend
    within = sum(1 for entry in boxes if entry["overflow"] <= 0)
    total = sum(max(entry["overflow"], 0) for entry in boxes)
    lines.append(f"{len(boxes)} boxes: {counts['Horizontal']} horizontal, {counts['Vertical']} vertical, "
                 f"{within} within capacity; marks are enlarged to stay visible")
    if boxes:
        worst = max(boxes, key=lambda entry: entry["overflow"])
        lines.append(f"worst overflow {worst['overflow']} (usage {worst['usage']} less capacity {worst['capacity']}, "
                     f"{worst['direction'].lower()}) at ({worst['box'].left:.1f}, {worst['box'].bottom:.1f}) um, "
                     f"overflow sum {total}")
    else:
        lines.append("no congestion reported")
    x, y = drawing.legend(lines)
    for direction in ("Horizontal", "Vertical"):
        drawing.write(direction.lower(), x, y, text_height, "strip")
        x += CHARACTER * text_height * len(direction) + text_height
        for level, low in enumerate(BINS, 1):
            drawing.shapes(f"{direction}{level}").insert(db.DBox(x, y - 0.4 * text_height, x + 1.5 * text_height,
                                                                 y + 0.4 * text_height))
            drawing.write(low, x + 1.7 * text_height, y, text_height, "strip")
            x += (3 + len(low)) * text_height
        x += text_height

    marks = [(f"{direction}{level}", COLOURS[direction][level - 1], COLOURS[direction][level - 1])
             for direction in ("Horizontal", "Vertical") for level in range(1, len(BINS) + 1)]
    depth = drawing.save(marks, args.output)
    print(f"congestion picture: {args.output}, {depth}, {len(boxes)} boxes")

if __name__ == "__main__":
    sys.exit(main())
