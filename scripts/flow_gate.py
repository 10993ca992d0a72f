#!/usr/bin/env python3
"""Holds the last stage that the flow reached at each level to its slack and routing.

A routed level is held to its final setup and hold slack, router violations, unrouted nets, wiring faults and
antenna violations; a level that only reached global route is held to its placed slack and its overflow. Any
miss fails unless signoff/pending lists it under flow-KIND-LEVEL (flow-slack-LEVEL-CLOCK for setup). A level
whose reports are missing fails.
"""

import re
import sys
from pathlib import Path

LEVELS = ("nsb_beam", "nsb_top")
ROUTE_ITEMS = ("router_drc", "unrouted_nets", "wiring_faults", "antenna_violations")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def table(path, pattern):
    rows = []
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(pattern, line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line '{line}'")
        rows.append(match.groups())
    if not rows:
        raise ValueError(f"{path}: empty")
    return rows


def overflow(path):
    report = path.read_text().split("Final congestion report", 1)
    if len(report) < 2:
        raise ValueError(f"{path}: no final congestion report")
    match = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", report[1], re.M)
    if not match:
        raise ValueError(f"{path}: no total line in the congestion report")
    return int(match[3])


class Gate:
    def __init__(self, listed):
        self.listed = listed
        self.failures = []

    def judge(self, text, key, good):
        state = "ok" if good else ("pending" if key in self.listed else "FAIL")
        print(f"{text}, {state}")
        if state == "FAIL":
            self.failures.append(key)


def routed(gate, level, reports):
    for clock, worst, total in table(reports / "final.slack.txt", r"(\S+) wns (-?[\d.]+) tns (-?[\d.]+)"):
        gate.judge(f"{level} {clock}: routed setup wns {worst} ns, tns {total} ns",
                   f"flow-slack-{level}-{clock}", float(worst) >= 0)
    for corner, worst, total in table(reports / "final.hold.txt", r"(\S+) hold_wns (-?[\d.]+) hold_tns (-?[\d.]+)"):
        gate.judge(f"{level} {corner}: routed hold wns {worst} ns, tns {total} ns",
                   f"flow-hold-{level}", float(worst) >= 0)
    found = dict(table(reports / "final.route.txt", r"(\w+) (\d+)"))
    for item in ROUTE_ITEMS:
        if item not in found:
            raise ValueError(f"{reports / 'final.route.txt'}: no {item}")
        gate.judge(f"{level}: {item} {found[item]}", f"flow-{item}-{level}", int(found[item]) == 0)


def placed(gate, level, build):
    for clock, worst, total in table(build / "reports" / "7_placed.slack.txt", r"(\S+) wns (-?[\d.]+) tns (-?[\d.]+)"):
        gate.judge(f"{level} {clock}: placed setup wns {worst} ns, tns {total} ns",
                   f"flow-slack-{level}-{clock}", float(worst) >= 0)
    total_overflow = overflow(build / "8_global_route.log")
    gate.judge(f"{level}: global-route overflow {total_overflow}", f"flow-overflow-{level}", total_overflow == 0)


def main(root):
    root = Path(root)
    gate = Gate(pending_keys(root / "signoff" / "pending"))
    for level in LEVELS:
        build = root / "build" / level
        try:
            if (build / "final.odb").exists():
                routed(gate, level, build / "reports")
            else:
                placed(gate, level, build)
        except (OSError, ValueError) as error:
            print(f"{level}: {error}")
            gate.failures.append(level)
    if gate.failures:
        print("flow gate failed: " + " ".join(gate.failures))
        return 1
    print("flow gate passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "."))
