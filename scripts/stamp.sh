#!/bin/bash
# Content stamp

set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: scripts/stamp.sh STAMP [--value TEXT | FILE]..." >&2
    exit 2
fi
stamp=$1
shift

# Hash the names and contents of the inputs, and the values given
listing=""
while [ $# -gt 0 ]; do
    if [ "$1" = "--value" ]; then
        listing+="value $2"$'\n'
        shift 2
        continue
    fi
    if [ ! -f "$1" ]; then
        echo "stamp: input $1 is missing" >&2
        exit 1
    fi
    listing+="file $1 $(sha256sum < "$1" | cut -d' ' -f1)"$'\n'
    shift
done
digest=$(printf '%s' "$listing" | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only when the digest changes
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
echo "stamp: $stamp renewed"
