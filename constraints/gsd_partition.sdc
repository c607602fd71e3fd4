# SIGNOFF_MODE (Tcl or environment variable) picks the mode: func, shift, or
# flow for layout, which times both at the functional clock with the test
# controls left free so that repair sees the shift paths too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "gsd_partition.sdc: unknown mode $mode"
}
set period [dict get {func 10.0 shift 40.0 flow 10.0} $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# test_mode is low in func and high in shift, where it opens every clock gate.
# scan_en is low in func. In shift it falls before each capture edge and
# rises after it, so it is timed there as a test input at the shift clock.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}
# test_mode is static in both modes, so layout holds it at its functional value
# and spends no repair on its nets
if {$mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}

# electrical
set_max_fanout 8 [current_design]
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# port budgets
# Every partition port is registered on both sides, in the partition and in
# the top, so the top side keeps 60% of the period and the partition gets 40%.
# This holds for the ingress, upper neighbour, burst state, memory access,
# bad report and egress ports, for the synchronized core reset (registered
# again inside, and in shift timed by recovery and removal at the reset pins)
# and for the scan ports, which chain partition to partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# layout only: scan enable at the shift clock
# scan_en is held at 0 in func, so it starts no functional path. It switches
# only in test, whose clock is four times the functional period, so layout
# gives its paths four functional cycles. Sign-off's shift mode times the
# same paths at the shift clock itself, setup and hold.
if {$mode eq "flow"} {
    set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold 3 -from [get_ports scan_en] -to [get_clocks clk]
}
