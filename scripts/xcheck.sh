#!/bin/bash
# usage: SIMULATE="COMMAND" scripts/xcheck.sh rtl|partition-netlist|top-netlist
# SIMULATE runs a four-state simulation of the file list given after it and
# exits non-zero on an error of the testbench. DESIGN_JSON names the design
# description whose RTL the rtl view reads.
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "xcheck: $*" >&2
    exit 1
}

view=${1:-}
[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set"
kit=${KIT_DIR:-build/kit}
syn=${SYN_DIR:-build/syn}
out=${DFT_DIR:-build/dft}/xcheck/$view
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$kit/sg13g2_udp.v"
    "$kit/sg13g2_stdcell.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
)

case $view in
    rtl)
        description=${DESIGN_JSON:-design.json}
        [ -r "$description" ] || fail "cannot read $description"
        sources=($(sed -n 's/^ *"\([^"]*rtl\/[^"]*\.v\)",\{0,1\}$/\1/p' "$description"))
        [ ${#sources[@]} -gt 0 ] || fail "no RTL in $description"
        define=""
        ;;
    partition-netlist)
        sources=("$syn/gsd_partition/gsd_partition.v")
        define=+define+PARTITION
        bad_instance='\u_egress.out_valid$_DFF_PP0_'
        bad_output=out_valid
        ;;
    top-netlist)
        sources=("$syn/gsd_top/gsd_top.v" "$syn/gsd_partition/gsd_partition.v")
        define=""
        bad_instance='\u_align.out_hdr_valid$_DFF_PP0_'
        bad_output=out_hdr_valid
        ;;
    *)
        fail "unknown view '$view'"
        ;;
esac
[ ${#sources[@]} -gt 0 ] || fail "no sources for $view"
for file in "${models[@]}" "${sources[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
done

write_list() {
    local list=$1
    shift
    mkdir -p "$(dirname "$list")"
    {
        [ -z "$define" ] || echo "$define"
        printf '%s\n' "${models[@]}" "$@" tests/xcheck_tb.v
    } > "$list"
}

simulate() {
    local run=$1
    local started=$SECONDS
    local status=0
    timeout 600 $SIMULATE "$run/sources.f" > "$run/sim.log" 2>&1 || status=$?
    echo "xcheck: $view $(basename "$run") run took $((SECONDS - started)) s, exit $status"
    return $status
}

# reset, then idle
rm -rf "$out"
write_list "$out/good/sources.f" "${sources[@]}"
if ! simulate "$out/good"; then
    tail -20 "$out/good/sim.log"
    fail "$view: the run failed"
fi
grep -q '^xcheck: [0-9]* samples, all known' "$out/good/sim.log" || {
    tail -20 "$out/good/sim.log"
    fail "$view: the run ended without its summary"
}
grep '^xcheck: ' "$out/good/sim.log"

# The check must fail on a netlist whose valid register keeps its X start.
# The register is cut from its reset and fed from its own output, because a
# register cut from its reset alone takes a known value at the next edge.
[ -n "${bad_instance:-}" ] || exit 0
bad_source=${sources[0]}
bad_copy=$out/bad/$(basename "$bad_source")
mkdir -p "$out/bad"
pattern=$(printf '%s' "$bad_instance" | sed 's/[][\\$.*^]/\\&/g')
sed "/ $pattern *(/,/);/{
    s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
    s/\.D([^)]*)/.D($bad_output)/
}" "$bad_source" > "$bad_copy"
changes=$(diff "$bad_source" "$bad_copy" | grep -c '^>' || true)
[ "$changes" -eq 2 ] || fail "$view: the bad copy changed $changes lines, not 2"
bad_sources=("${sources[@]}")
bad_sources[0]=$bad_copy
write_list "$out/bad/sources.f" "${bad_sources[@]}"
if simulate "$out/bad"; then
    fail "$view: the check passed a netlist with $bad_output held at X"
fi
grep -q "^xcheck: $bad_output is x" "$out/bad/sim.log" || {
    tail -20 "$out/bad/sim.log"
    fail "$view: the bad copy failed without naming $bad_output"
}
echo "xcheck: $view with $bad_output held at X fails as it should"
