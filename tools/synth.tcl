# gatesyn tools/synth.tcl TOP OUTPUT_FOLDER [NAME=VALUE ..]
# Run from the repository root after flow/kit/make_kit.tcl has built build/kit.
# Words after the folder are parameters of the top module. SYNTH_SOURCES may
# name the source files (default rtl/*.v).

lassign $argv top output
set parameters [lrange $argv 2 end]
if {$top eq "" || $output eq ""} {
    error "usage: gatesyn tools/synth.tcl TOP OUTPUT_FOLDER \[NAME=VALUE ..\]"
}
set kit build/kit
set sram_name RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
file mkdir $output

# libraries: restricted cells first for the units, the SRAM last
read_liberty $kit/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${sram_name}_slow_1p08V_125C.lib
# gsd_top: PARTITION_LIB names the hardened partition's slow view once it exists
if {$top eq "gsd_top" && [info exists env(PARTITION_LIB)]} {
    read_liberty $env(PARTITION_LIB)
}
read_lef -tech $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef $sram/lef/$sram_name.lef

# cell list
# The restricted Liberty no longer holds the removed cells; they are barred
# here as well so that a run on the full library keeps to the list too.
set removed {}
set channel [open flow/kit/removed_cells.txt r]
foreach line [split [read $channel] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { lappend removed $line }
}
close $channel
# The delay cell is kept for hold repair in layout, not for logic.
set_dont_use -quiet [concat $removed {sg13g2_dlygate4sd3_1 sg13g2_lgcp_1 sg13g2_sighold}]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written
set_thread_count 4
set_reset_inputs [dict get {gsd_partition rst_n gsd_top {rst_n ring_rst_n}} $top]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred gates get the scan clock gate. Its SCE pin is tied here; scan
# insertion connects it to test_mode.
set_clock_gating -cells sg13g2_slgcp_1

# sources
if {[info exists env(SYNTH_SOURCES)]} {
    set sources $env(SYNTH_SOURCES)
} else {
    set sources [lsort [glob rtl/*.v]]
}
set options [list -top $top]
foreach parameter $parameters { lappend options -parameter $parameter }
# Without its view the partition is a black box, which is written with its
# LANES parameter; OpenSTA refuses that, so layout needs PARTITION_LIB.
if {$top eq "gsd_top" && ![info exists env(PARTITION_LIB)]} {
    lappend options -blackbox gsd_partition
}
read_rtl {*}$options {*}$sources

# functional mode constraints
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$top.sdc

synthesize -stages $output/stages

write_netlist $output/$top.v
write_hints $output/hints
write_register_record $output/$top.registers.tsv
write_reference -findings $output/reference.findings $output/reference.v

report_results > $output/results.txt
report_cell_usage > $output/cell_usage.txt
report_design_area > $output/area.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20 > $output/checks.txt
report_check_types > $output/electrical.txt
report_self_check > $output/self_check.txt

# counts for the run table: logic leaves out buffers, ties and macros
set all 0
set logic 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
    incr all
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} { set area [expr {$area + $cell_area}] }
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || $master eq "gsd_partition"} {
        incr macros
    } elseif {![get_property $cell is_buffer] && ![string match sg13g2_tie* $master]} {
        incr logic
    }
}
set channel [open $output/summary.txt w]
puts $channel "cells $all"
puts $channel "logic_cells $logic"
puts $channel "macros $macros"
puts $channel "area [format %.1f $area]"
puts $channel "worst_slack_ns [format %.3f [worst_slack -max]]"
close $channel
report_results
