#!/bin/sh
# The floorplan check must reject a placed partition with a spare flop that
# is off the chains but out of the spare state.
set -eu
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

export DESIGN=gsd_partition
BAD_DEF="$work/released_spare_flop.def" openroad -exit -no_init tests/cases/released_spare_flop.tcl >"$work/make.log" 2>&1 || {
    tail -20 "$work/make.log"
    exit 1
}
flop=$(sed -n 's/^released //p' "$work/make.log")
if CHECK_DEF="$work/released_spare_flop.def" openroad -exit -no_init scripts/check_floorplan.tcl >"$work/check.log" 2>&1; then
    echo "check_floorplan passed a partition with $flop on test_mode and on no chain"
    exit 1
fi
if ! grep -q "^FAIL  chain cover: 1 of [0-9]* scan flops on no chain $flop, " "$work/check.log" \
        || [ "$(grep -c '^FAIL' "$work/check.log")" -ne 1 ]; then
    cat "$work/check.log"
    exit 1
fi
grep '^FAIL' "$work/check.log"
