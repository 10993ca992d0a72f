import argparse
import re
import sys

# DEF orientation as a map of a shape's offset from the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

EDGE_ORDER = "NESW"


def fail(message):
    sys.exit(f"pin_order: {message}")


def pins_section(path):
    units = None
    die = None
    lines = []
    inside = False
    with open(path) as channel:
        for line in channel:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        fail(f"die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("PINS "):
                    count = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            lines.append(line)
        else:
            fail(f"no complete PINS section in {path}")
    if units is None or die is None:
        fail(f"no units or die area in {path}")
    return units, die, count, " ".join(lines)


def parse_pin(statement):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"unparsed pin statement: {statement[:80]}")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    shapes = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            fail(f"unparsed token {token} in pin {pin['name']}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            shapes = []
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners = tokens[index:index + 8]
            if len(corners) < 8 or corners[0] != "(" or corners[3] != ")" or corners[4] != "(" or corners[7] != ")":
                fail(f"unparsed shape in pin {pin['name']}")
            shapes.append((layer, int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                fail(f"unparsed placement in pin {pin['name']}")
            x, y, orientation = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4]
            if orientation not in ORIENTATIONS:
                fail(f"unknown orientation {orientation} in pin {pin['name']}")
            if not shapes:
                fail(f"placement without shapes in pin {pin['name']}")
            pin["ports"].append((x, y, orientation, shapes))
            shapes = []
            index += 5
        else:
            fail(f"unsupported keyword {keyword} in pin {pin['name']}")
    if not pin["ports"]:
        fail(f"pin {pin['name']} has no placed shape")
    return pin


# A shape that runs over half the die is a strap and meets both edges at its ends; any other shape is taken
# to the nearest edge.
def edges_of(box, die):
    left, bottom, right, top = box
    die_left, die_bottom, die_right, die_top = die
    if right - left > (die_right - die_left) / 2:
        return [("W", (bottom + top) / 2, top - bottom), ("E", (bottom + top) / 2, top - bottom)]
    if top - bottom > (die_top - die_bottom) / 2:
        return [("S", (left + right) / 2, right - left), ("N", (left + right) / 2, right - left)]
    distances = {"N": die_top - top, "E": die_right - right, "S": bottom - die_bottom, "W": left - die_left}
    edge = min(EDGE_ORDER, key=lambda name: distances[name])
    if edge in "NS":
        return [(edge, (left + right) / 2, right - left)]
    return [(edge, (bottom + top) / 2, top - bottom)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    units, die, count, text = pins_section(arguments.def_file)
    statements = [statement.strip() for statement in text.split(";") if statement.strip()]
    pins = [parse_pin(statement) for statement in statements]
    if len(pins) != count:
        fail(f"{len(pins)} pins read, the PINS section declares {count}")

    rows = []
    for pin in pins:
        for x, y, orientation, shapes in pin["ports"]:
            for layer, x0, y0, x1, y1 in shapes:
                ax, ay = ORIENTATIONS[orientation](x0, y0)
                bx, by = ORIENTATIONS[orientation](x1, y1)
                box = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
                for edge, position, width in edges_of(box, die):
                    kind = pin["use"].lower() if pin["use"] in ("POWER", "GROUND") else pin["direction"].lower()
                    rows.append((EDGE_ORDER.index(edge), position, edge, width, layer, kind, pin["name"]))
    rows.sort()

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    with open(arguments.output, "w") as out:
        out.write(f"# generated by flow/pin_order.py from {arguments.def_file}\n")
        out.write(f"# die {width:.2f} x {height:.2f} um, positions of pin centres from the west end of the N and S "
                  f"edges and from the south end of the E and W edges, in um\n")
        out.write(f"{'edge':<5}{'position':>10}{'width':>9}  {'layer':<10}{'kind':<8}pin\n")
        for _, position, edge, shape_width, layer, kind, name in rows:
            out.write(f"{edge:<5}{position / units:>10.3f}{shape_width / units:>9.3f}  {layer:<10}{kind:<8}{name}\n")
    signals = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
    print(f"pin_order: {signals} signal and {len(pins) - signals} supply pins, {len(rows)} shapes, in {arguments.output}")


if __name__ == "__main__":
    main()
