# SIGNOFF_MODE (Tcl or environment variable) picks the mode: func, shift, or
# flow for layout, which times both at the functional clocks with the test
# controls left free so that repair sees the shift paths too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "gsd_top.sdc: unknown mode $mode"
}
# PERIOD (Tcl or environment variable) is the grade's clk period in ns: 10
# for the 100 MHz grade, the default, and 8 for the 125 MHz grade. It is the
# one parameter of the grades; shift keeps the 40 ns of the tester's clock,
# and ring_clk and the ports' budgets in ns are the same in both grades.
if {[info exists ::PERIOD]} {
    set grade_period $::PERIOD
} elseif {[info exists ::env(PERIOD)]} {
    set grade_period $::env(PERIOD)
} else {
    set grade_period 10.0
}
if {![string is double -strict $grade_period] || $grade_period <= 0} {
    error "gsd_top.sdc: PERIOD $grade_period is no period in ns"
}
set period [dict get [list func $grade_period shift 40.0 flow $grade_period] $mode]
set ring_period [dict get {func 50.0 shift 40.0 flow 50.0} $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# test_mode is low in func and high in shift, where it opens every clock gate
# and bypasses the reset synchronizers.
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
set_load 0.025 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ingress, west edge
set_input_delay {*}$core -max 4.0 [get_ports in*]
set_input_delay {*}$core -min 0.0 [get_ports in*]

# egress, east edge
set_output_delay {*}$core -max 5.0 [get_ports out*]
set_output_delay {*}$core -min 0.0 [get_ports out*]

# ring, south edge
set_input_delay {*}$ring -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# scan and test controls, south edge
# The tester side keeps 40% of the clk period. Chains enter and leave the
# partitions without a top register, and each partition assumes 60% of the
# period outside its ports, so 20% is left for the top's wires.
set test_budget [expr {0.4 * $period}]
set test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_en test_mode}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core -max $test_budget $core_chains
set_output_delay {*}$core -min 0.0 $core_chains

# chain 9 holds the ring_clk registers
set ring_test_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring -max $ring_test_budget [get_ports {scan_in[9]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring -max $ring_test_budget [get_ports {scan_out[9]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[9]}]

# asynchronous resets
# rst_n and ring_rst_n are asynchronous to both clocks. Each enters the
# two-flop reset synchronizer of its domain, and rst_n also the ring node's
# synchronizer of the core reset; in shift both bypass their synchronizers
# to the reset pins. Their delay is bounded by one clk period instead of a
# port budget, and hold does not apply to an asynchronous input. Their input
# delays only give each port a launching clock.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# no hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports ring_rst_n]
# no hold check on the asynchronous ring reset
set_false_path -hold -from [get_ports ring_rst_n]

# ring bridge crossings
# The bridge passes requests and responses by a four-phase handshake. Each
# level goes through a two-flop synchronizer, and the held request and
# response words stay stable from before their level rises until after the
# other side has taken them. Every crossing path is bounded by one period of
# the faster clock, which keeps the words ahead of their level, and hold does
# not apply between the asynchronous clocks.
set request_level [get_pins u_ring_bridge.u_request_sync.first*/D]
set request_words [get_pins u_ring_bridge.copy_*/D]
set acknowledge_level [get_pins u_ring_node.u_acknowledge_sync.first*/D]
set response_words [get_pins u_ring_node.ring_out_data*/D]

# request level, ring_clk to clk
set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to $request_level
# request level: no hold between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to $request_level
# held request word, ring_clk to clk
set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to $request_words
# held request word: no hold between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to $request_words
# acknowledge level, clk to ring_clk
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to $acknowledge_level
# acknowledge level: no hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $acknowledge_level
# held response word, clk to ring_clk
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to $response_words
# held response word: no hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $response_words

# layout only: scan enable at the shift clock
# scan_en is held at 0 in func, so it starts no functional path. It switches
# only in test, whose clock is four times the functional period, so layout
# gives its paths four functional cycles. Sign-off's shift mode times the
# same paths at the shift clock itself, setup and hold.
if {$mode eq "flow"} {
    set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold 3 -from [get_ports scan_en] -to [get_clocks clk]
}
# scan_en also reaches the ring_clk registers. At 8 ns the nearest clk edge
# falls 2 ns ahead of a ring_clk edge, where in test both clocks run at the
# shift clock in phase, so layout gives these paths four clk cycles as well.
if {$mode eq "flow"} {
    set_multicycle_path -setup -start 4 -from [get_ports scan_en] -to [get_clocks ring_clk]
    set_multicycle_path -hold -start 3 -from [get_ports scan_en] -to [get_clocks ring_clk]
}
