#!/bin/sh
# The floorplan check must reject a placed level with one spare cluster removed:
# by default the partition's middle cluster, or LEVEL and CLUSTER (for
# example gsd_top and c02, in the top's west column).
set -eu
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

export DESIGN=${LEVEL:-gsd_partition}
export CLUSTER=${CLUSTER:-c03}
left=$([ "$DESIGN" = gsd_top ] && echo 11 || echo 6)
where=$([ "$DESIGN" = gsd_top ] && echo "of the columns" || echo "of the band")
BAD_DEF="$work/removed_cluster.def" openroad -exit -no_init tests/cases/removed_cluster.tcl >"$work/make.log" 2>&1 || {
    tail -20 "$work/make.log"
    exit 1
}
if CHECK_DEF="$work/removed_cluster.def" openroad -exit -no_init scripts/check_floorplan.tcl >"$work/check.log" 2>&1; then
    echo "check_floorplan passed $DESIGN without spare cluster $CLUSTER"
    exit 1
fi
if ! grep -q "^FAIL  spare reach: $left clusters, every one of [0-9]* standard cells $where within [0-9.]* um" "$work/check.log"; then
    cat "$work/check.log"
    exit 1
fi
echo "check_floorplan rejects $DESIGN without cluster $CLUSTER: $(grep '^FAIL  spare reach' "$work/check.log")"
