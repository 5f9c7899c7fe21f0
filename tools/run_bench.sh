#!/bin/bash
# Bench runs outside sign-off

set -uo pipefail

if [ $# -lt 6 ]; then
    echo "usage: tools/run_bench.sh poppy|verilator FOLDER TOP RUNS PERIOD_NS FILE..." >&2
    exit 2
fi
simulator=$1
folder=$2
top=$3
runs_file=$4
period_ns=$5
shift 5
files=("$@")
threads=${THREADS:-8}

# Read the runs, one line of plusargs each
runs=()
if [ -f "$runs_file" ]; then
    while IFS= read -r line; do
        line=${line%%#*}
        if [ -n "${line// /}" ]; then
            runs+=("$line")
        fi
    done < "$runs_file"
else
    echo "bench: $runs_file is missing, so only +test=workload runs"
    runs=("+test=workload")
fi
mkdir -p "$folder"

# Build once for Verilator
if [ "$simulator" = verilator ]; then
    echo "bench: building $top with Verilator"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            --top-module "$top" -Mdir "$folder/obj" -j "$threads" "${files[@]}" > "$folder/build.log" 2>&1; then
        tail -20 "$folder/build.log"
        echo "bench: FAIL: the build failed, see $folder/build.log"
        exit 1
    fi
fi

# Run each entry from the project's root
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9=,._-]/_/g')
    log="$folder/$name.log"
    read -r -a words <<< "$run"
    echo "bench: run $run"
    if [ "$simulator" = poppy ]; then
        poppy sim --timescale 1ns/1ps --top "$top" --seed 1 --cache "$folder/cache" \
            "${files[@]}" "${words[@]}" "+period_ns=$period_ns" > "$log" 2>&1
    else
        "$folder/obj/V$top" "${words[@]}" "+period_ns=$period_ns" > "$log" 2>&1
    fi
    status=$?

    # Pass on a clean exit whose last line, Verilator's report aside, is BENCH PASS
    last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        echo "bench: pass $run"
    else
        failed=$((failed + 1))
        tail -5 "$log"
        echo "bench: FAIL $run (exit $status), see $log"
    fi
done

echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ]
