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
# PERIOD (Tcl or environment variable) is the grade's clk period in ns: 10
# for the 100 MHz grade, the default, and 8 for the 125 MHz grade. It is the
# one parameter of the grades; shift keeps the 40 ns of the tester's clock.
if {[info exists ::PERIOD]} {
    set grade_period $::PERIOD
} elseif {[info exists ::env(PERIOD)]} {
    set grade_period $::env(PERIOD)
} else {
    set grade_period 10.0
}
if {![string is double -strict $grade_period] || $grade_period <= 0} {
    error "gsd_partition.sdc: PERIOD $grade_period is no period in ns"
}
set period [dict get [list func $grade_period shift 40.0 flow $grade_period] $mode]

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
# Layout closes both grades at once at the 125 MHz grade's period. A port
# path of the 100 MHz grade gets 0.4 * 2 ns = 0.8 ns more than at 8 ns, but
# must keep release 1.0's floor of 1.851 ns, where the flow's margin at
# 10 ns was 1.90 ns against 0.10 ns at 8 ns. The flow therefore gives the
# outside 1.90 - 0.10 - 0.8 = 1.0 ns more than 60% of its period, so that a
# port path that it closes at 8 ns also closes at 10 ns.
if {$mode eq "flow"} {
    set budget [expr {0.6 * $period + 1.0}]
}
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
