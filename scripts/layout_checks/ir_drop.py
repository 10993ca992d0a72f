import argparse
import hashlib
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", default="build/signoff")
parser.add_argument("--build", default="build")
parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "SHARE_PCT"), required=True)
parser.add_argument("--limit", type=float, default=2.5)
arguments = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Only a whole sign-off run of the level's current layout counts, so its report must hold the figure and must
# have read the DEF that the build folder holds now.
failures = 0
total = 0.0
for name, share in arguments.level:
    report = pathlib.Path(arguments.reports) / name / "report.json"
    layout = pathlib.Path(arguments.build) / name / "final.def"
    if not report.exists():
        print(f"ir_drop: {name} has no sign-off report ({report}) FAIL")
        failures += 1
        continue
    data = json.loads(report.read_text())
    figure = data.get("figures", {}).get("ir_drop_pct") if isinstance(data.get("figures"), dict) else None
    if figure is None:
        reason = "its ir check was not run" if "ir" in data.get("not_run", []) else "its ir check gave none"
        print(f"ir_drop: {name} sign-off report ({data.get('verdict')}) has no ir_drop_pct, {reason} FAIL")
        failures += 1
        continue
    read = data.get("inputs", {}).get(str(layout))
    if read is None or read != sha256(layout):
        print(f"ir_drop: {name} ir_drop_pct {figure} comes from another layout than {layout} FAIL")
        failures += 1
        continue
    verdict = "pass" if figure <= float(share) else "FAIL"
    failures += verdict != "pass"
    total += figure
    print(f"ir_drop: {name} {figure:.3f}% of its share {float(share):.1f}% {verdict}")

if failures:
    print(f"ir_drop: sum not judged, {failures} failed")
    sys.exit(1)
verdict = "pass" if total <= arguments.limit else "FAIL"
print(f"ir_drop: levels added {total:.3f}% against {arguments.limit:.1f}% {verdict}")
sys.exit(verdict != "pass")
