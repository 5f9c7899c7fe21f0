#!/bin/bash
# One step of the CI sequence

set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: scripts/ci_step.sh TARGET GRADE" >&2
    exit 2
fi
target=$1
grade=$2
make=${MAKE:-make}
log=build/ci/$target@$grade.log
mkdir -p build/ci

# Run the step, keeping its output
$make --no-print-directory "$target" GRADE="$grade" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Run it once more where the sign-off command could not start one of its own
# scripts because the kernel still saw it open for writing (ETXTBSY). That is a
# race inside the command, seen once in r19, and the rerun is the whole step.
if [ "$status" -ne 0 ] && grep -q "Text file busy" "$log"; then
    echo "ci: $target@$grade met the sign-off command's 'Text file busy' fault; running the whole step once more"
    mv "$log" "build/ci/$target@$grade.first.log"
    $make --no-print-directory "$target" GRADE="$grade" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
fi
exit "$status"
