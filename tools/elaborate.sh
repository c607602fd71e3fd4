#!/bin/sh
# usage: tools/elaborate.sh TOP OUTPUT [BLACK_BOX]
# The RTL as one flat module in plain Verilog, with library cells and the
# black box left as instances, for the project's register listings. RTL_DIR
# names another folder of sources than rtl/.
set -eu
top=$1
output=$2
kit=${KIT_DIR:-build/kit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
set -- --top "$top" --lib "$kit/sg13g2_stdcell_slow_1p08V_125C.lib" --lib "$sram" --names --plain-holds -o "$output" \
    ${3:+--blackbox "$3"}
mkdir -p "$(dirname "$output")"
exec ${GATESYN:-gatesyn} elab "$@" "${RTL_DIR:-rtl}"/*.v
