#!/bin/sh
# The floorplan check must reject a placed partition with one spare cluster removed.
set -eu
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

export DESIGN=gsd_partition
BAD_DEF="$work/removed_cluster.def" openroad -exit -no_init tests/cases/removed_cluster.tcl >"$work/make.log" 2>&1 || {
    tail -20 "$work/make.log"
    exit 1
}
if CHECK_DEF="$work/removed_cluster.def" openroad -exit -no_init scripts/check_floorplan.tcl >"$work/check.log" 2>&1; then
    echo "check_floorplan passed a partition without spare cluster c03"
    exit 1
fi
if ! grep -q '^FAIL  spare reach: 6 clusters, every one of [0-9]* standard cells of the band within [0-9.]* um' "$work/check.log"; then
    cat "$work/check.log"
    exit 1
fi
echo "check_floorplan rejects the partition without cluster c03: $(grep '^FAIL  spare reach' "$work/check.log")"
