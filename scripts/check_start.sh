#!/usr/bin/env bash
# Start database check
set -u

def=${1:?give the final DEF of the start layout}
sums=${2:?give the file of its recorded checksum}

[ -f "$def" ] || { echo "Start check: FAIL, no DEF $def"; exit 1; }
[ -f "$sums" ] || { echo "Start check: FAIL, no checksum file $sums"; exit 1; }
expected=$(grep -v '^#' "$sums" | awk 'NF { print $1; exit }')
[ -n "$expected" ] || { echo "Start check: FAIL, no checksum in $sums"; exit 1; }

# Compare the rebuilt DEF with the released one
actual=$(md5sum < "$def" | awk '{ print $1 }')
if [ "$actual" != "$expected" ]; then
    echo "Start check: FAIL, $def has checksum $actual, the released layout $expected"
    exit 1
fi
echo "Start check: $def equals the released layout ($actual)"
