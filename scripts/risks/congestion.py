import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", default="build/nsb_top/reports")
parser.add_argument("--wires", required=True, help="bus wires written by scripts/risks/bus_route.tcl")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

BIN = 50.0


def fail(message):
    sys.exit(f"congestion: {message}")


def plain(name):
    return name.replace("\\", "")


# bus wires, binned by place
nets = set()
bins = collections.defaultdict(list)
with open(arguments.wires) as channel:
    for number, line in enumerate(channel, 1):
        words = line.split()
        if len(words) != 8:
            fail(f"{arguments.wires}:{number}: unparsed line")
        nets.add(plain(words[2]))
        box = tuple(float(value) for value in words[4:8])
        for column in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for row in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                bins[column, row].append(box)
if not nets:
    fail(f"{arguments.wires} holds no wire")


def meets_bus(box):
    for column in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
        for row in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
            for wire in bins.get((column, row), ()):
                if wire[0] <= box[2] and wire[2] >= box[0] and wire[1] <= box[3] and wire[3] >= box[1]:
                    return True
    return False


def entries(path):
    found = []
    entry = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            entry = {"type": text.split(":", 1)[1].strip(), "nets": set()}
            found.append(entry)
        elif entry is None:
            fail(f"{path}:{number}: line outside an entry")
        elif text.startswith("srcs:"):
            entry["nets"] = {plain(word[4:]) for word in text.split()[1:] if word.startswith("net:")}
        elif text.startswith("comment:"):
            match = re.search(r"capacity:(\d+) usage:(\d+)", text)
            if not match:
                fail(f"{path}:{number}: unparsed comment")
            entry["overflow"] = int(match.group(2)) - int(match.group(1))
        elif text.startswith("bbox"):
            numbers = re.findall(r"-?\d+\.?\d*", text)
            if len(numbers) < 4:
                fail(f"{path}:{number}: unparsed bbox")
            entry["box"] = tuple(float(value) for value in numbers[:4])
        else:
            fail(f"{path}:{number}: unparsed line")
    for entry in found:
        if "overflow" not in entry or "box" not in entry:
            fail(f"{path}: an entry of {entry['type']} lacks its comment or bbox")
    return found


reports = sorted(pathlib.Path(arguments.reports).glob("*congestion*"))
if not reports:
    fail(f"no congestion report in {arguments.reports}")
lines = []
for report in reports:
    found = entries(report)
    by_net = [entry for entry in found if entry["nets"] & nets]
    by_place = [entry for entry in found if meets_bus(entry["box"])]
    worst = max(by_place, key=lambda entry: entry["overflow"], default=None)
    line = (f"{report.stem} gcells {len(found)} overflow {sum(entry['overflow'] for entry in found)}"
            f" bus_nets {len(by_net)} overflow {sum(entry['overflow'] for entry in by_net)}"
            f" on_bus_wires {len(by_place)} overflow {sum(entry['overflow'] for entry in by_place)}")
    if worst:
        line += " worst {} at {:.1f} {:.1f}".format(worst["overflow"], *worst["box"][:2])
    lines.append(line)
    print(f"congestion: {line}")
pathlib.Path(arguments.output).write_text("".join(line + "\n" for line in lines))
