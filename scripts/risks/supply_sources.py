import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/nsb_top/final.def")
parser.add_argument("--layer", default="TopMetal2")
parser.add_argument("--pitch", type=float, default=200.0, help="bump pitch in um, both directions")
parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
parser.add_argument("--toml", help="configuration whose [power] sources are rewritten")
parser.add_argument("--output", help="file for the bump list and its figures")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"supply_sources: {message}")


# die and straps
units = None
die = None
straps = {net: [] for net in arguments.nets}
net = None
inside = False
statement = ""
with open(arguments.def_file) as channel:
    for line in channel:
        if not inside:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"die area is not a rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("SPECIALNETS"):
                inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        words = line.split()
        if words and words[0] == "-":
            net = words[1]
            continue
        if net not in straps or arguments.layer not in words:
            continue
        match = re.search(rf"\b{arguments.layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
        if not match:
            if re.search(rf"\b{arguments.layer}\s+0\b", line):
                continue
            fail(f"unparsed {arguments.layer} wire of {net}: {line.strip()}")
        width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        straps[net].append((int(width), int(x1), int(y1), int(x2), int(y2)))
    else:
        fail(f"no complete SPECIALNETS section in {arguments.def_file}")
if units is None or die is None:
    fail(f"no units or die area in {arguments.def_file}")
for name, found in straps.items():
    if not found:
        fail(f"{name} has no {arguments.layer} strap in {arguments.def_file}")


def nearest(net_straps, x, y):
    best = None
    for width, x1, y1, x2, y2 in net_straps:
        if y1 == y2:
            along = min(max(x, min(x1, x2)), max(x1, x2))
            point = (along, y1)
        elif x1 == x2:
            along = min(max(y, min(y1, y2)), max(y1, y2))
            point = (x1, along)
        else:
            fail(f"strap from ({x1}, {y1}) to ({x2}, {y2}) is not straight")
        distance = abs(point[0] - x) + abs(point[1] - y)
        if best is None or distance < best[0]:
            best = (distance, point)
    return best


# bump array
# The array is centred on the die and alternates the nets in a checkerboard. Each bump feeds the strap of its
# own net that lies nearest, as the redistribution layer under the bump would join it.
pitch = round(arguments.pitch * units)
width = die[2] - die[0]
height = die[3] - die[1]
columns = width // pitch
rows = height // pitch
if columns < 1 or rows < 1:
    fail(f"a pitch of {arguments.pitch} um leaves no bump on a die of {width / units} x {height / units} um")
x0 = die[0] + (width - (columns - 1) * pitch) // 2
y0 = die[1] + (height - (rows - 1) * pitch) // 2
sources = {name: [] for name in arguments.nets}
moves = []
for row in range(rows):
    for column in range(columns):
        name = arguments.nets[(row + column) % 2]
        x = x0 + column * pitch
        y = y0 + row * pitch
        distance, point = nearest(straps[name], x, y)
        if distance > pitch // 2:
            fail(f"no {name} strap within half a pitch of the bump at ({x / units}, {y / units})")
        moves.append(distance)
        sources[name].append((point[0] / units, point[1] / units))

summary = (f"{columns} x {rows} bumps at {arguments.pitch:g} um on a die of {width / units:.2f} x {height / units:.2f} um, "
           + ", ".join(f"{len(points)} {name}" for name, points in sources.items())
           + f", each at most {max(moves) / units:.2f} um from its bump")
print(f"supply_sources: {summary}")

if arguments.output:
    with open(arguments.output, "w") as channel:
        channel.write(f"# {summary}\n")
        for name, points in sources.items():
            for x, y in points:
                channel.write(f"{name} {arguments.layer} {x:.3f} {y:.3f}\n")

if arguments.toml:
    lines = {}
    for name, points in sources.items():
        entries = [f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points]
        rows_of_entries = [", ".join(entries[start:start + 4]) for start in range(0, len(entries), 4)]
        lines[name] = "\n".join([f"sources.{name} = ["] + [f"    {row}," for row in rows_of_entries] + ["]"])
    comment = (f"# written by scripts/risks/supply_sources.py from {arguments.def_file} (die {width / units:.2f} x "
               f"{height / units:.2f} um): flip-chip bumps at {arguments.pitch:g} um")
    with open(arguments.toml) as channel:
        text = channel.read().splitlines()
    kept = []
    section = None
    power_at = None
    skipping = False
    for line in text:
        if skipping:
            skipping = line.strip() != "]"
            continue
        header = re.match(r"^\s*\[\[?([^\]]+)\]\]?\s*$", line)
        if header:
            section = header.group(1).strip()
            if section == "power":
                power_at = len(kept)
        if section == "power" and line.startswith("# written by scripts/risks/supply_sources.py"):
            continue
        if section == "power" and line.startswith("sources."):
            skipping = line.rstrip().endswith("[")
            continue
        kept.append(line)
    if power_at is None:
        while kept and not kept[-1].strip():
            kept.pop()
        kept += ["", "[power]"]
        power_at = len(kept) - 1
    kept[power_at + 1:power_at + 1] = [comment] + [lines[name] for name in arguments.nets]
    with open(arguments.toml, "w") as channel:
        channel.write("\n".join(kept) + "\n")
    print(f"supply_sources: {arguments.toml} [power] sources rewritten")
