#!/bin/sh
# The floorplan check must reject a routed partition with a signal wire above Metal5.
set -eu
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

routed=build/pnr/gsd_partition/10_final.def
if ! grep -q 'ROUTED Metal2 ' "$routed"; then
    echo "no Metal2 wire to move in $routed"
    exit 1
fi
sed '0,/ROUTED Metal2 /s//ROUTED TopMetal2 /' "$routed" >"$work/high_wire.def"

export DESIGN=gsd_partition STAGE=10_final
if CHECK_DEF="$work/high_wire.def" openroad -exit -no_init scripts/check_floorplan.tcl >"$work/check.log" 2>&1; then
    echo "check_floorplan passed a routed partition with a wire on TopMetal2"
    exit 1
fi
if ! grep -q '^FAIL  wire layers: signal wires on .*TopMetal2.*, nothing above Metal5' "$work/check.log"; then
    cat "$work/check.log"
    exit 1
fi
echo "check_floorplan rejects a signal wire on TopMetal2"
