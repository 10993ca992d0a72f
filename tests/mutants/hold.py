#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--source", default=".", help="the repository, with rtl/, tb/ and tests/cases/")
parser.add_argument("--output", required=True)
parser.add_argument("--list", default="tests/mutants/hold.txt")
parser.add_argument("--runs", required=True, help="the testbench's runs, every one of which the bench must report")
parser.add_argument("--workers", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each build and each bench")
parser.add_argument("--title", default="hold", help="what the mutants change, for the verdict lines")
arguments = parser.parse_args()

source = pathlib.Path(arguments.source).resolve()
output = pathlib.Path(arguments.output).resolve()
runs = arguments.runs.split()


def fail(message):
    print(f"{arguments.title} mutants: {message}")
    print(f"{arguments.title.upper()} MUTANTS FAIL")
    sys.exit(1)


# the list
mutants = []
for number, line in enumerate(pathlib.Path(arguments.list).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = [field.strip() for field in line.split(" | ")]
    if len(fields) not in (4, 5) or not all(fields):
        fail(f"{arguments.list} line {number}: {len(fields)} fields, expected 4, or 5 for a survivor")
    survives = None
    expects = None
    if len(fields) == 5:
        kind, _, text = fields[4].partition(":")
        if kind not in ("survives", "expects") or not text.strip():
            fail(f"{arguments.list} line {number}: the fifth field is neither 'survives: REASON' nor 'expects: TEXT'")
        if kind == "survives":
            survives = text.strip()
        else:
            expects = text.strip()
    if fields[0] in [mutant["name"] for mutant in mutants]:
        fail(f"{arguments.list} line {number}: mutant {fields[0]} is listed twice")
    mutants.append(dict(name=fields[0], file=fields[1], text=fields[2], mutated=fields[3], survives=survives,
                        expects=expects))
if not mutants:
    fail(f"{arguments.list} lists no mutant")
if not runs:
    fail("no testbench runs given")

# sub-makes take their settings from here alone, not from a calling make
environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}


def make(goal, settings):
    command = ["make", "--no-print-directory", "-f", "tb/bench.mk", goal] + settings
    return subprocess.run(command, cwd=source, env=environment, capture_output=True, text=True,
                          timeout=arguments.timeout)


# pass, fail or ERROR, with a detail
def bench(name, files, rtl_dependencies):
    folder = output / name
    settings = [f"BENCH_BUILD={folder}/tb", f"BENCH_RTL=-f {files}", f"BENCH_RTL_DEPS={rtl_dependencies}",
                f"BENCH_PLUSARGS=+cases={source}/tests/cases", "BENCH_JOBS=1"]
    try:
        build = make("bench-build", settings)
        if build.returncode != 0:
            (folder / "make.log").write_text(build.stdout + build.stderr)
            return "ERROR", f"the testbench did not build, see {folder}/make.log"
        result = make("bench", settings)
    except subprocess.TimeoutExpired:
        return "ERROR", f"no end after {arguments.timeout} s"
    (folder / "bench.log").write_text(result.stdout + result.stderr)

    # each run's line: name, seconds and the run's last line
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(\S+)\s+\d+\.\d s  (.*)$", line)
        if match:
            verdicts.setdefault(match.group(1), []).append(match.group(2))
    missing = [run for run in runs if len(verdicts.get(run, [])) != 1]
    if missing or sorted(verdicts) != sorted(runs):
        return "ERROR", f"the bench did not report each run once ({' '.join(missing) or 'unknown runs'}), see {folder}/bench.log"
    failing = [run for run in runs if verdicts[run][0] != "BENCH PASS"]
    if bool(failing) != (result.returncode != 0):
        return "ERROR", f"the bench exited {result.returncode} with {len(failing)} failing runs, see {folder}/bench.log"
    if failing:
        return "fail", "failing runs: " + " ".join(failing)
    return "pass", "every run passes"


def rtl_files(path):
    lines = [re.sub(r"(//|#).*", "", line).strip() for line in path.read_text().splitlines()]
    return [line for line in lines if line]


def unchanged():
    folder = output / "unchanged"
    folder.mkdir(parents=True)
    files = [str(source / file) for file in rtl_files(source / "rtl" / "files.f")]
    (folder / "files.f").write_text("\n".join(files) + "\n")
    return bench("unchanged", folder / "files.f", " ".join(files))


def mutant_run(mutant):
    name = mutant["name"]
    folder = output / name
    shutil.copytree(source / "rtl", folder / "rtl")
    path = folder / "rtl" / mutant["file"]
    if not path.is_file():
        return mutant, "ERROR", f"no file rtl/{mutant['file']}"
    original = path.read_text()
    count = original.count(mutant["text"])
    if count != 1:
        return mutant, "ERROR", f"rtl/{mutant['file']} holds the text {count} times, not once"
    path.write_text(original.replace(mutant["text"], mutant["mutated"]))
    files = [str(folder / file) if file.startswith("rtl/") else str(source / file)
             for file in rtl_files(source / "rtl" / "files.f")]
    (folder / "files.f").write_text("\n".join(files) + "\n")
    verdict, detail = bench(name, folder / "files.f", path)
    # A planted fault that names the message it expects is caught only when a failing run prints it.
    if verdict == "fail" and mutant["expects"]:
        logs = sorted((folder / "tb" / "logs").glob("*.log"))
        if not logs:
            return mutant, "ERROR", f"no run logs in {folder}/tb/logs"
        printing = [log.stem for log in logs if mutant["expects"] in log.read_text(errors="replace")]
        if not printing:
            return mutant, "pass", f"runs fail, but none prints '{mutant['expects']}'"
        detail += "; '" + mutant["expects"] + "' in " + " ".join(printing)
    return mutant, verdict, detail


shutil.rmtree(output, ignore_errors=True)
output.mkdir(parents=True)
with concurrent.futures.ThreadPoolExecutor(arguments.workers) as pool:
    reference = pool.submit(unchanged)
    results = list(pool.map(mutant_run, mutants))
    reference_verdict, reference_detail = reference.result()

# verdicts
problems = []
print(f"unchanged RTL: {reference_verdict}, {reference_detail}")
if reference_verdict != "pass":
    problems.append("the unchanged RTL does not pass the bench, so no mutant can be judged")
caught = 0
for mutant, verdict, detail in results:
    name = mutant["name"]
    if verdict == "ERROR":
        print(f"mutant {name}: ERROR, {detail}")
        problems.append(f"{name} did not run")
    elif verdict == "fail":
        caught += 1
        if mutant["survives"]:
            print(f"mutant {name}: caught, {detail}; listed as a survivor, so the list is stale")
            problems.append(f"{name} is listed as a survivor but is caught")
        else:
            print(f"mutant {name}: caught, {detail}")
    elif mutant["survives"]:
        print(f"mutant {name}: survives as listed, {detail}")
    else:
        print(f"mutant {name}: SURVIVES, {detail}, and is not listed as a survivor")
        problems.append(f"{name} survives")
print(f"{arguments.title} mutants: {caught} of {len(results)} caught")
for mutant, verdict, detail in results:
    if mutant["survives"] and verdict == "pass":
        print(f"known survivor {mutant['name']}: not caught, because {mutant['survives']}")
for problem in problems:
    print(f"problem: {problem}")
print(f"{arguments.title.upper()} MUTANTS {'PASS' if not problems else 'FAIL'}")
sys.exit(1 if problems else 0)
