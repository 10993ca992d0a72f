import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--limit", type=float, default=2.0)
parser.add_argument("levels", nargs="+")
arguments = parser.parse_args()

# The final stage sums the hold buffers (instances named holdN) and every standard cell but fill in the
# routed database. Its report must be no older than that database.
failures = 0
for level in arguments.levels:
    report = pathlib.Path(arguments.build) / level / "reports" / "final.area.txt"
    database = pathlib.Path(arguments.build) / level / "final.odb"
    if not report.exists() or not database.exists():
        print(f"hold_share: {level} has no {report if not report.exists() else database} FAIL")
        failures += 1
        continue
    if report.stat().st_mtime < database.stat().st_mtime:
        print(f"hold_share: {level} {report} is older than {database} FAIL")
        failures += 1
        continue
    figures = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2:
            figures[fields[0]] = fields[1:]
    try:
        hold = float(figures["hold_buffer_area_um2"][0])
        cells = float(figures["cell_area_um2"][0])
    except (KeyError, ValueError):
        print(f"hold_share: {level} {report} lacks cell_area_um2 or hold_buffer_area_um2 FAIL")
        failures += 1
        continue
    share = 100 * hold / cells
    verdict = "pass" if share < arguments.limit else "FAIL"
    failures += verdict != "pass"
    print(f"hold_share: {level} {hold:.0f} um2 of {cells:.0f} um2, {share:.2f}% against under {arguments.limit:.1f}% {verdict}")

sys.exit(1 if failures else 0)
