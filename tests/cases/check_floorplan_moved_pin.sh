#!/bin/sh
# The floorplan check must reject a placed partition with one pin on the wrong edge.
set -eu
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

export DESIGN=gsd_partition
BAD_DEF="$work/moved_pin.def" openroad -exit -no_init tests/cases/moved_pin.tcl >"$work/make.log" 2>&1 || {
    tail -20 "$work/make.log"
    exit 1
}
if CHECK_DEF="$work/moved_pin.def" openroad -exit -no_init scripts/check_floorplan.tcl >"$work/check.log" 2>&1; then
    echo "check_floorplan passed a partition with out_valid on the west edge"
    exit 1
fi
if ! grep -q '^FAIL  pin sides: 1 pins on a wrong edge {out_valid (west, east expected)}' "$work/check.log"; then
    cat "$work/check.log"
    exit 1
fi
echo "check_floorplan rejects out_valid on the west edge"
