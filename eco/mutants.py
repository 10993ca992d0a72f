#!/usr/bin/env python3
"""Runs the testbench on each mutant of eco/mutants.txt; a mutant that every run passes survives."""

import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="the patched copy, with rtl/, tb/ and tests/cases/")
parser.add_argument("--output", required=True)
parser.add_argument("--list", default="eco/mutants.txt")
parser.add_argument("--workers", type=int, default=3)
arguments = parser.parse_args()

source = pathlib.Path(arguments.source)
output = pathlib.Path(arguments.output)
mutants = []
for line in pathlib.Path(arguments.list).read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    name, file, text, mutated = [field.strip() for field in line.split(" | ")]
    mutants.append((name, file, text, mutated))


def run(mutant):
    name, file, text, mutated = mutant
    folder = output / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source / "rtl", folder / "rtl")
    path = folder / "rtl" / file
    original = path.read_text()
    if original.count(text) != 1:
        return name, "ERROR", f"{file} holds '{text}' {original.count(text)} times, not once"
    path.write_text(original.replace(text, mutated))
    files = [line.replace("rtl/", f"{folder}/rtl/", 1) for line in (source / "rtl" / "files.f").read_text().split()]
    (folder / "files.f").write_text("\n".join(files) + "\n")
    settings = [f"BENCH_BUILD={folder}/tb", f"BENCH_RTL=-f {folder}/files.f", f"BENCH_RTL_DEPS={path}",
                f"BENCH_TB={source}/tb/nsb_tb_monitor.sv {source}/tb/nsb_tb.sv",
                f"BENCH_PLUSARGS=+cases={source}/tests/cases", "BENCH_JOBS=4"]
    build = subprocess.run(["make", "--no-print-directory", "bench-build"] + settings, capture_output=True, text=True)
    if build.returncode != 0:
        return name, "ERROR", "the testbench did not build"
    bench = subprocess.run(["make", "--no-print-directory", "bench"] + settings, capture_output=True, text=True)
    failing = [line.split()[0] for line in bench.stdout.splitlines()
               if line and not line.startswith(" ") and "BENCH PASS" not in line and " s " in line]
    if bench.returncode == 0:
        return name, "SURVIVED", "every run passes"
    return name, "caught", "failing runs: " + " ".join(failing)


with concurrent.futures.ThreadPoolExecutor(arguments.workers) as pool:
    results = list(pool.map(run, mutants))
caught = 0
for name, verdict, detail in results:
    print(f"mutant {name}: {verdict}, {detail}")
    caught += verdict == "caught"
print(f"eco mutants: {caught} of {len(results)} caught")
sys.exit(0 if caught == len(results) else 1)
