#!/bin/sh
# RTL coverage of the top bench
set -eu
cd "$(dirname "$0")/.."

# settings: the threshold in percent, and "judge" to judge the last run's data again without building
threshold="${1:-90}"
mode="${2:-full}"
jobs="${COVERAGE_JOBS:-3}"
out=build/verif/coverage
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
design=designs/melodica_nr.json

# Read the RTL, the bench and its runs from the design file
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
runs=$(python3 -c 'import json, sys; print(" ".join(p.replace(" ", "").lstrip("+") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

if [ "$mode" != "judge" ]; then
    rm -rf "$out"
    mkdir -p "$out"

    # Build the bench with line and branch points
    echo "coverage: building $bench_top with Verilator"
    cells=$(ls "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
    cell_options=""
    for cell in $cells; do
        cell_options="$cell_options -v $cell"
    done
    if ! verilator --binary --timing -j "$jobs" --coverage-line -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$bench_top" -Mdir "$out/obj" -o ../bench $cell_options \
            tb/models/*.sv $rtl_files $bench_files > "$out/verilator.log" 2>&1; then
        tail -20 "$out/verilator.log"
        echo "coverage: FAIL, the bench did not build"
        exit 1
    fi

    # Run every bench run, a few at a time, each into its own data file
    echo "coverage: running $(echo $runs | wc -w) runs, $jobs at a time"
    for run in $runs; do
        echo "$run"
    done | xargs -P "$jobs" -I RUN sh -c '
        out="$1"
        run="$2"
        period_ns="$3"
        plusargs=$(echo "+$run" | sed "s/+/ +/g")
        "$out/bench" $plusargs +period_ns="$period_ns" +verilator+coverage+file+"$out/$run.dat" > "$out/$run.log" 2>&1 || true
        echo "coverage: $run $(grep -E "^BENCH (PASS|FAIL)" "$out/$run.log" | tail -1)"
    ' run "$out" RUN "$period_ns"

    # Fail on a run that did not pass, since its points would not be earned
    failed=0
    for run in $runs; do
        if ! grep -q "^BENCH PASS" "$out/$run.log" || grep -qE "^BENCH FAIL|%Error|Assertion failed" "$out/$run.log"; then
            echo "coverage: run $run did not pass, see $out/$run.log"
            failed=1
        fi
        if [ ! -s "$out/$run.dat" ]; then
            echo "coverage: run $run wrote no coverage data"
            failed=1
        fi
    done
    if [ "$failed" -ne 0 ]; then
        echo "coverage: FAIL"
        exit 1
    fi

    # Merge the runs and annotate the sources
    verilator_coverage --write "$out/merged.dat" $(for run in $runs; do echo "$out/$run.dat"; done)
    verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > /dev/null
fi

# Judge the merged data, which must exist
if [ ! -s "$out/merged.dat" ]; then
    echo "coverage: FAIL, no merged coverage data in $out"
    exit 1
fi
echo "coverage: judging $out/merged.dat"

# Count points of the RTL alone, a module's instances as one, and compare with the threshold
python3 - "$out/merged.dat" "$threshold" "$out/uncovered.txt" $rtl_files <<'EOF'
import collections
import os
import sys

data_path, threshold, uncovered_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]
rtl = {os.path.realpath(path) for path in sys.argv[4:]}

# Read every point: file, line, column, type and comment, keeping the most hits over instances
points = collections.defaultdict(int)
with open(data_path, encoding="latin-1") as data:
    for record in data:
        if not record.startswith("C '"):
            continue
        body, hits = record[3:].rstrip("\n").rsplit("' ", 1)
        fields = dict(part.split("\x02", 1) for part in body.split("\x01") if "\x02" in part)
        source = os.path.realpath(fields.get("f", ""))
        if source not in rtl:
            continue
        key = (os.path.relpath(source), int(fields["l"]), fields.get("n", ""), fields["t"], fields.get("o", ""))
        points[key] = max(points[key], int(hits))

# Lines are source lines with a statement point; branches are the arms of if and ?:, and case items
lines = collections.defaultdict(int)
branches = {}
for (source, number, column, kind, comment), hits in points.items():
    if kind == "line":
        lines[(source, number)] = max(lines[(source, number)], hits)
    if kind == "branch" or comment == "case":
        branches[(source, number, column, comment)] = hits

if not lines or not branches:
    print("coverage: FAIL, no line or branch points of the RTL were read from %s" % data_path)
    sys.exit(1)

# List what was not reached
with open(uncovered_path, "w") as uncovered:
    for source, number in sorted(key for key, hits in lines.items() if hits == 0):
        uncovered.write("line %s:%d\n" % (source, number))
    for source, number, column, comment in sorted(key for key, hits in branches.items() if hits == 0):
        uncovered.write("branch %s:%d column %s %s\n" % (source, number, column, comment))

# Report and judge both figures
passed = True
for name, counts in (("lines", lines), ("branches", branches)):
    covered = sum(1 for hits in counts.values() if hits > 0)
    percent = 100.0 * covered / len(counts)
    verdict = "pass" if percent >= threshold else "FAIL"
    print("coverage: %s %.2f%% (%d of %d), threshold %.2f%%: %s" % (name, percent, covered, len(counts), threshold, verdict))
    passed = passed and percent >= threshold
print("coverage: uncovered points in %s" % uncovered_path)
sys.exit(0 if passed else 1)
EOF
