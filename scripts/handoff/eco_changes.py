"""Writes an ECO's change list for the hand-off from the start's DEF and the ECO's DEF.

Cells are compared by name: added, removed, resized (another master) and moved (another place or orientation).
Nets are compared by their routing, signal and supply nets alike: a net whose set of wire and via segments
differs, or that has wiring in one DEF only, is rerouted, and the layers on which its segments differ are the
layers that changed. Cells added, removed or resized change the base layers drawn inside the cells as well.
"""

import argparse
import re
import sys
from collections import Counter


def fail(message):
    raise SystemExit(f"eco_changes: {message}")


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        fail(f"{path}: no {name} section")
    statements = [s.strip() for s in re.split(r";\s*\n", match.group(2)) if s.strip()]
    if len(statements) != int(match.group(1)):
        fail(f"{path}: {name} declares {match.group(1)} and holds {len(statements)}")
    return statements


def via_layers(text, path):
    """Cut layer of each via that the DEF itself defines."""
    layers = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.M | re.S)
    for statement in (match.group(1).split(";") if match else []):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        cut = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", statement)
        if not cut:
            fail(f"{path}: via {head.group(1)} has no LAYERS")
        layers[head.group(1)] = cut.group(1)
    return layers


def cut_layer(via, defined):
    if via in defined:
        return defined[via]
    match = re.match(r"(TopVia\d|Via\d)(?!\d)", via)
    if not match:
        fail(f"via {via} is neither defined in the DEF nor named after its cut layer")
    return match.group(1)


def read(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, re.S)
        if not match:
            fail(f"{path}: cannot read component '{statement[:80]}'")
        name, master, x, y, orient = match.groups()
        cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    defined = via_layers(text, path)
    nets = {}
    for kind in ("SPECIALNETS", "NETS"):
        for statement in section(text, kind, path):
            head = re.match(r"-\s+(\S+)", statement)
            if not head:
                fail(f"{path}: cannot read net '{statement[:80]}'")
            segments = {}
            for routed in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+", statement)[1:]:
                routed = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|SHIELD)\b", routed)[0]
                for segment in re.split(r"\bNEW\s+", routed):
                    words = segment.split()
                    if not words:
                        continue
                    layers = set()
                    if segment.count("(") >= 2:
                        layers.add(words[0])
                    last = words[-1]
                    if not last.endswith(")") and "(" in segment:
                        layers.add(cut_layer(last, defined))
                    if not layers:
                        fail(f"{path}: cannot read the segment '{segment.strip()[:80]}' of net {head.group(1)}")
                    segments[" ".join(words)] = layers
            nets[head.group(1).replace("\\", "")] = segments
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start's DEF")
    parser.add_argument("--eco", required=True, help="the ECO's DEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start_cells, start_nets = read(args.start)
    end_cells, end_nets = read(args.eco)

    lines = []
    counts = Counter()
    base = Counter()
    for name in sorted(end_cells.keys() - start_cells.keys()):
        lines.append(f"added {name} {end_cells[name][0]}")
        counts["cells_added"] += 1
        base[end_cells[name][0]] += 1
    for name in sorted(start_cells.keys() - end_cells.keys()):
        lines.append(f"removed {name} {start_cells[name][0]}")
        counts["cells_removed"] += 1
        base[start_cells[name][0]] += 1
    for name in sorted(start_cells.keys() & end_cells.keys()):
        before, after = start_cells[name], end_cells[name]
        if before[0] != after[0]:
            lines.append(f"resized {name} {before[0]} {after[0]}")
            counts["cells_resized"] += 1
            base[after[0]] += 1
        elif before != after:
            lines.append(f"moved {name}")
            counts["cells_moved"] += 1
    layer_nets = Counter()
    for name in sorted(start_nets.keys() | end_nets.keys()):
        before, after = start_nets.get(name, {}), end_nets.get(name, {})
        changed = before.keys() ^ after.keys()
        if not changed:
            continue
        layers = set()
        for segment in changed:
            layers |= before.get(segment) or after.get(segment)
        note = "" if name in start_nets and name in end_nets else (" new" if name in end_nets else " gone")
        lines.append(f"rerouted {name}{note} {','.join(sorted(layers))}")
        counts["nets_rerouted"] += 1
        for layer in layers:
            layer_nets[layer] += 1

    with open(args.output, "w") as out:
        out.write(f"# {args.level}: the ECO's changes against its start, written by scripts/handoff/eco_changes.py\n")
        out.write(f"# start {args.start}, ECO {args.eco}\n")
        for figure in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
            out.write(f"summary {figure} {counts[figure]}\n")
        fill = sum(count for master, count in base.items() if master.startswith("sg13g2_fill"))
        out.write(f"layers base {sum(base.values())} cells added, removed or resized ({fill} of them filler cells)"
                  f" change the layers drawn inside the cells\n")
        for layer in sorted(layer_nets):
            out.write(f"layers {layer} {layer_nets[layer]} nets\n")
        out.write("\n".join(lines) + "\n")
    print(f"eco_changes: {args.output}: " + ", ".join(f"{counts[f]} {f}" for f in
          ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")) +
          "; layers " + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_nets.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
