#!/bin/sh
# The routed check must reject the top with a tie cell moved 500 um from its
# loads and an east register joined to a net of the west column. The joined
# net is explained, and so is a net that does not exist.
set -eu
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

export DESIGN=gsd_top STAGE=10_final
BAD_DEF="$work/crossings.def" BAD_NAMES="$work/names.txt" openroad -exit -no_init tests/cases/routed_crossings.tcl >"$work/make.log" 2>&1 || {
    tail -20 "$work/make.log"
    exit 1
}
tie=$(awk '$1 == "tie" {print $2}' "$work/names.txt")
net=$(awk '$1 == "net" {print $2}' "$work/names.txt")
printf '# accepted for the test\ngsd_top %s joined across the columns\ngsd_top no_such_net stale entry\n' "$net" >"$work/long_nets.explained"
if CHECK_DEF="$work/crossings.def" LONG_NETS_EXPLAINED="$work/long_nets.explained" openroad -exit -no_init scripts/check_floorplan.tcl >"$work/check.log" 2>&1; then
    echo "check_floorplan passed the top with $tie moved and $net across the columns"
    exit 1
fi
for line in "  tie  $tie: " "  across  $net: " "explained  $net: " "1 explained nets within the limit or missing no_such_net"; do
    if ! grep -qF -- "$line" "$work/check.log"; then
        cat "$work/check.log"
        echo "check_floorplan_routed_crossings: no line '$line'"
        exit 1
    fi
done
if grep '^FAIL' "$work/check.log" | grep -qv '^FAIL  \(wire rule\|tie cells\|columns\):'; then
    grep '^FAIL' "$work/check.log"
    echo "check_floorplan_routed_crossings: other items failed"
    exit 1
fi
for item in 'wire rule' 'tie cells' columns; do
    grep "^FAIL  $item:" "$work/check.log" || { echo "check_floorplan_routed_crossings: $item passed"; exit 1; }
done
grep '^\(  tie  '"$tie"'\|  across  '"$net"'\|explained  '"$net"'\):' "$work/check.log"
