#!/usr/bin/env python3
"""Holds the last stage of the flow at each level to its slack and global-route overflow.

Negative slack or overflow fails unless signoff/pending lists it under flow-slack-LEVEL-CLOCK or
flow-overflow-LEVEL. A level whose reports are missing fails.
"""

import re
import sys
from pathlib import Path

LEVELS = ("nsb_beam", "nsb_top")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def slacks(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\S+) wns (-?[\d.]+) tns (-?[\d.]+)", line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line '{line}'")
        found[match[1]] = (float(match[2]), float(match[3]))
    if not found:
        raise ValueError(f"{path}: no clock")
    return found


def overflow(path):
    text = path.read_text()
    report = text.split("Final congestion report", 1)
    if len(report) < 2:
        raise ValueError(f"{path}: no final congestion report")
    match = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", report[1], re.M)
    if not match:
        raise ValueError(f"{path}: no total line in the congestion report")
    return int(match[3])


def main(root):
    root = Path(root)
    listed = pending_keys(root / "signoff" / "pending")
    failures = []
    for level in LEVELS:
        build = root / "build" / level
        try:
            for clock, (worst, total) in slacks(build / "reports" / "7_placed.slack.txt").items():
                key = f"flow-slack-{level}-{clock}"
                state = "ok" if worst >= 0 else ("pending" if key in listed else "FAIL")
                print(f"{level} {clock}: placed wns {worst:.3f} ns, tns {total:.3f} ns, {state}")
                if state == "FAIL":
                    failures.append(key)
            total_overflow = overflow(build / "8_global_route.log")
            key = f"flow-overflow-{level}"
            state = "ok" if total_overflow == 0 else ("pending" if key in listed else "FAIL")
            print(f"{level}: global-route overflow {total_overflow}, {state}")
            if state == "FAIL":
                failures.append(key)
        except (OSError, ValueError) as error:
            print(f"{level}: {error}")
            failures.append(level)
    if failures:
        print("flow gate failed: " + " ".join(failures))
        return 1
    print("flow gate passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "."))
