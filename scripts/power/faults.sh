#!/bin/bash
set -u
source=$(realpath "$1")
liberty=$2
spares=$3
work=$4
top=$5
top_spares=$6
rm -rf "$work"
mkdir -p "$work"

# a copy of the folder's inputs as links, with one file replaced by the caller
copy() {
    mkdir -p "$work/$1/power" "$work/$1/activity" "$work/$1/layout"
    ln -s "$source/report.json" "$work/$1/report.json"
    ln -s "$source/layout/final.v" "$work/$1/layout/final.v"
    ln -s "$source/activity/activity.tcl" "$work/$1/activity/activity.tcl"
    ln -s "$source/power/instances.tsv" "$work/$1/power/instances.tsv"
    for library in "$source"/power/macro*.lib; do ln -s "$library" "$work/$1/power/"; done
}

passed=0
failed=0
expect() {
    if python3 scripts/power/breakdown.py --liberty "$liberty" "${@:3}" > "$work/$1.out" 2> "$work/$1.err"; then
        echo "$1: FAIL, the breakdown passed"
        failed=$((failed + 1))
    elif grep -q "$2" "$work/$1.err"; then
        echo "$1: stopped as expected: $(cat "$work/$1.err")"
        passed=$((passed + 1))
    else
        echo "$1: FAIL, stopped for another reason: $(cat "$work/$1.err")"
        failed=$((failed + 1))
    fi
}

copy truncated
rm "$work/truncated/power/instances.tsv"
head -c $(( $(stat -c %s "$source/power/instances.tsv") / 2 )) "$source/power/instances.tsv" \
    > "$work/truncated/power/instances.tsv"
expect truncated "instances.tsv:[0-9]*: " --signoff "$work/truncated" --spares "$spares"

copy rows_missing
rm "$work/rows_missing/power/instances.tsv"
head -n 50000 "$source/power/instances.tsv" > "$work/rows_missing/power/instances.tsv"
expect rows_missing "no row for" --signoff "$work/rows_missing" --spares "$spares"

# one SRAM's internal and total power a tenth higher, every row still consistent in itself
copy sums
rm "$work/sums/power/instances.tsv"
awk -F'\t' 'BEGIN { OFS = "\t"; OFMT = CONVFMT = "%.17g" } $2 ~ /^RM_/ && !done { $3 *= 1.1; $6 = $3 + $4 + $5; done = 1 } { print }' \
    "$source/power/instances.tsv" > "$work/sums/power/instances.tsv"
expect sums "the instances add up to" --signoff "$work/sums" --spares "$spares"

copy activity
rm "$work/activity/activity/activity.tcl"
sed '1000s/{\(.*\) \(.*\)}/{\1}/' "$source/activity/activity.tcl" > "$work/activity/activity/activity.tcl"
expect activity "activity.tcl:1000: not an activity line" --signoff "$work/activity" --spares "$spares"

copy netlist_missing
rm "$work/netlist_missing/layout/final.v"
expect netlist_missing "final.v: No such file" --signoff "$work/netlist_missing" --spares "$spares"

# the top counted with the power of a run that is not its partition's
expect partition_power "are not counted with" --signoff "$top" --spares "$top_spares" --partition "$top"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
