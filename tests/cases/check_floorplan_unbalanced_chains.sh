#!/bin/sh
# The floorplan check must reject the top with every top clk flop on chain 8.
set -eu
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

export DESIGN=gsd_top
BAD_DEF="$work/unbalanced_chains.def" openroad -exit -no_init tests/cases/unbalanced_chains.tcl >"$work/make.log" 2>&1 || {
    tail -20 "$work/make.log"
    exit 1
}
if CHECK_DEF="$work/unbalanced_chains.def" openroad -exit -no_init scripts/check_floorplan.tcl >"$work/check.log" 2>&1; then
    echo "check_floorplan passed the top with every top clk flop on chain 8"
    exit 1
fi
if ! grep -q '^pass  chain 8: .* ok, [0-9]* flops, clock clk' "$work/check.log" \
        || ! grep -q '^FAIL  chain balance clk: longest [0-9]* of 9 chains' "$work/check.log" \
        || [ "$(grep -c '^FAIL' "$work/check.log")" -ne 1 ]; then
    cat "$work/check.log"
    exit 1
fi
grep '^FAIL' "$work/check.log"
