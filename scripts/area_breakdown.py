#!/usr/bin/env python3
"""Cell area of a level by unit, and its growth from synthesis to the routed layout by class of cell."""

import argparse
import re
import sys
from collections import defaultdict


def read_liberty(paths):
    """Area and kind (flop, latch, other) of every cell of the Liberty files."""
    cells = {}
    for path in paths:
        name = None
        with open(path) as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": 0.0, "kind": "other"}
                    continue
                if name is None:
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cells[name]["area"] == 0.0:
                    cells[name]["area"] = float(match.group(1))
                elif re.match(r"\s*ff\s*\(", line):
                    cells[name]["kind"] = "flop"
                elif re.match(r"\s*latch\s*\(", line):
                    cells[name]["kind"] = "latch"
    return cells


def read_twins(settings):
    """The scan twin of each flop, from the flow's settings (set scan_twins {plain twin ...})."""
    with open(settings) as text:
        match = re.search(r"set\s+scan_twins\s+\{([^}]*)\}", text.read())
    if not match:
        sys.exit(f"{settings}: no scan_twins")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def read_modules(path):
    """Instances of every module of a structural netlist: {module: [(cell or module, instance name)]}."""
    modules = {}
    current = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if current is None:
                match = re.match(r"module\s+([\w$\\]+)", stripped)
                if match:
                    current = match.group(1)
                    modules[current] = []
                    statement = ""
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            if not statement:
                match = re.match(r"([\w$\\]+)\s+(\\\S+|[\w$]+)\s*\(", stripped)
                if not match or match.group(1) in ("wire", "input", "output", "inout", "assign", "reg"):
                    continue
                modules[current].append((match.group(1), match.group(2).lstrip("\\")))
                statement = stripped
            else:
                statement += stripped
            if statement.endswith(";"):
                statement = ""
    return modules


class Tally:
    def __init__(self):
        self.cells = 0
        self.registers = 0
        self.area = 0.0
        self.flop_area = 0.0
        self.twin_area = 0.0
        self.macros = 0
        self.macro_area = 0.0

    def add(self, other):
        for key in vars(self):
            setattr(self, key, getattr(self, key) + getattr(other, key))

    def add_cell(self, cell, library, twins):
        entry = library.get(cell)
        if entry is None:
            sys.exit(f"cell {cell} not in the Liberty files")
        if cell.startswith("RM_"):
            self.macros += 1
            self.macro_area += entry["area"]
            return
        self.cells += 1
        self.area += entry["area"]
        if entry["kind"] == "flop":
            self.registers += 1
            self.flop_area += entry["area"]
            self.twin_area += library[twins.get(cell, cell)]["area"] - entry["area"]


def unit_table(netlist, top, library, twins):
    """Rows (unit, instances, tally) of the kept modules below the top, each repeated unit once with its count."""
    modules = read_modules(netlist)
    if top not in modules:
        sys.exit(f"{netlist}: no module {top}")
    rows = defaultdict(lambda: [0, Tally()])
    order = []

    def walk(module, path):
        own = Tally()
        for cell, instance in modules[module]:
            if cell in modules:
                walk(cell, f"{path}.{instance}" if path else instance)
            elif cell in library:
                own.add_cell(cell, library, twins)
        label = re.sub(r"\[\d+\]", "[*]", path) if path else f"{top} (own logic)"
        if label not in rows:
            order.append(label)
        rows[label][0] += 1
        rows[label][1].add(own)

    walk(top, "")
    return [(label, rows[label][0], rows[label][1]) for label in order]


def def_components(path):
    with open(path) as lines:
        inside = False
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    yield match.group(1).replace("\\", ""), match.group(2)


def growth_table(netlist, layout, top, library, twins):
    """Cells and area of the synthesized netlist and of each class that the layout added or changed."""
    modules = read_modules(netlist)
    synthesized = {name: cell for cell, name in modules[top] if cell in library and not cell.startswith("RM_")}
    classes = ["synthesized", "scan twins", "clock tree", "repair and rebuffering", "hold delay cells", "tie cells",
               "antenna diodes", "scan lockup latches"]
    count = {name: 0 for name in classes}
    area = {name: 0.0 for name in classes}
    for cell in synthesized.values():
        count["synthesized"] += 1
        area["synthesized"] += library[cell]["area"]
    placed = set()
    fill = 0
    total_cells = 0
    total_area = 0.0
    for name, cell in def_components(layout):
        if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            fill += 1
            continue
        if cell not in library or cell.startswith("RM_"):
            continue
        cell_area = library[cell]["area"]
        total_cells += 1
        total_area += cell_area
        if name in synthesized:
            placed.add(name)
            before = synthesized[name]
            # a flop's growth to its twin is scan's, and any further sizing is repair's
            twin = twins.get(before, before)
            if twin != before:
                area["scan twins"] += library[twin]["area"] - library[before]["area"]
            area["repair and rebuffering"] += cell_area - library[twin]["area"]
            continue
        if cell == "sg13g2_antennanp":
            kind = "antenna diodes"
        elif name.startswith(("clkbuf", "clkload", "clkinv", "sram_clock", "cts")):
            kind = "clock tree"
        elif name.startswith("hold"):
            kind = "hold delay cells"
        elif cell in ("sg13g2_tiehi", "sg13g2_tielo"):
            kind = "tie cells"
        elif library[cell]["kind"] == "latch" and name.startswith("scan"):
            kind = "scan lockup latches"
        else:
            kind = "repair and rebuffering"
        count[kind] += 1
        area[kind] += cell_area
    for name, cell in synthesized.items():
        if name not in placed:
            count["repair and rebuffering"] -= 1
            area["repair and rebuffering"] -= library[cell]["area"]
    rows = [(name, count[name], area[name]) for name in classes]
    check = sum(area.values())
    if abs(check - total_area) > 1.0 or sum(count.values()) != total_cells:
        sys.exit(f"classes add up to {check:.1f} um2 in {sum(count.values())} cells, "
                 f"the layout holds {total_area:.1f} in {total_cells}")
    return rows, total_cells, total_area, fill


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", required=True, help="netlist of a synthesis that kept the units")
    parser.add_argument("--netlist", help="flat netlist of the level's synthesis, for the growth")
    parser.add_argument("--layout", help="routed DEF of the level, for the growth")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    twins = read_twins(options.settings)

    rows = unit_table(options.units, options.top, library, twins)
    total = Tally()
    lines = []
    for label, instances, tally in rows:
        total.add(tally)
        each = 1.0 / instances
        lines.append((label if instances == 1 else f"{label} (x{instances})", f"{tally.cells * each:,.0f}",
                      f"{tally.registers * each:,.0f}", f"{tally.area * each:,.0f}",
                      f"{100 * tally.flop_area / tally.area:.0f}%" if tally.area else "-",
                      f"{(tally.area + tally.twin_area) * each:,.0f}",
                      f"{100 * (tally.flop_area + tally.twin_area) / (tally.area + tally.twin_area):.0f}%"
                      if tally.area else "-",
                      f"{tally.area:,.0f}" if instances > 1 else ""))
    lines.append(("total", f"{total.cells:,}", f"{total.registers:,}", f"{total.area:,.0f}",
                  f"{100 * total.flop_area / total.area:.0f}%", f"{total.area + total.twin_area:,.0f}",
                  f"{100 * (total.flop_area + total.twin_area) / (total.area + total.twin_area):.0f}%", ""))
    print(f"{options.top}: cells by unit, each instance (um2; SRAMs apart, {total.macros} of "
          f"{total.macro_area:,.0f} um2)\n")
    print(table(("unit", "cells", "registers", "area", "flops", "with scan", "flops with scan", "all instances"),
                lines))

    if options.netlist and options.layout:
        rows, cells, area, fill = growth_table(options.netlist, options.layout, options.top, library, twins)
        base = rows[0][2]
        lines = [(name, f"{count:+,}" if name != "synthesized" else f"{count:,}",
                  f"{value:+,.0f}" if name != "synthesized" else f"{value:,.0f}",
                  f"{100 * value / base:+.1f}%" if name != "synthesized" else "")
                 for name, count, value in rows]
        lines.append(("routed layout", f"{cells:,}", f"{area:,.0f}", f"{100 * (area - base) / base:+.1f}%"))
        print(f"\n{options.top}: standard cells from synthesis to the routed layout ({fill:,} fill and decap cells "
              f"left out)\n")
        print(table(("class", "cells", "area", "of synthesis"), lines))


if __name__ == "__main__":
    main()
