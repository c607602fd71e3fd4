package require json

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# Runs a reading command and returns its warnings and errors, one a line.
proc messages {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    set found [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
    if {$failed} {
        lappend found "Error: $message"
    }
    return $found
}

# Commands of the file that are not standard SDC (a sourced file, a variable,
# a procedure of the project), found by evaluating it where only SDC exists.
proc foreign_commands {path} {
    set channel [open [readable $path]]
    set text [read $channel]
    close $channel
    set sandbox [interp create -safe]
    foreach name [$sandbox eval {info commands}] {
        $sandbox hide $name
    }
    foreach name {
        create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_clock_groups set_clock_gating_check set_timing_derate set_case_analysis
        set_max_fanout set_max_transition set_max_capacitance set_load set_driving_cell set_input_transition
        set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
        set_disable_timing set_min_pulse_width set_sense set_ideal_network group_path set_units
        set_operating_conditions get_ports get_pins get_clocks get_cells get_nets current_design
        all_inputs all_outputs all_clocks
    } {
        $sandbox alias $name concat
    }
    set ::foreign {}
    $sandbox alias unknown apply {{name args} {
        dict incr ::foreign $name
        return ""
    }}
    set failed [catch {$sandbox eval $text} message]
    interp delete $sandbox
    set found [lmap {name count} $::foreign {string cat "Error: $name is not a standard SDC command ($count uses)"}]
    if {$failed} {
        lappend found "Error: the file stops outside standard SDC: $message"
    }
    return $found
}

proc check_handoff_sdc {} {
    set level [input LEVEL]
    set mode [input MODE]
    set corner [input CORNER]
    set sdc [readable [input SDC]]
    set report [input REPORT]
    set side [dict get {slow setup fast hold} [lindex [split $corner _] 0]]

    # sign-off's figure first, so that a missing one fails before the timing
    set figure ${side}_slack_${mode}_${corner}_ns
    set channel [open [readable [input SIGNOFF_REPORT]]]
    set signoff [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $signoff figures $figure]} {
        error "sign-off's report [input SIGNOFF_REPORT] has no figure $figure"
    }
    set reference [dict get $signoff figures $figure]

    foreach lib [input LIBS] {
        read_liberty [readable $lib]
    }
    read_verilog [readable [input NETLIST]]
    set problems [messages [list link_design -no_black_boxes $level]]
    lappend problems {*}[messages [list read_spef [readable [input SPEF]]]]

    # The file must read in a plain session, without the project's mode and
    # period variables or helper, so it is read only when it holds nothing
    # but SDC.
    unset -nocomplain ::env(SIGNOFF_MODE) ::SIGNOFF_MODE ::env(PERIOD) ::PERIOD
    set foreign [foreign_commands $sdc]
    if {[llength $foreign]} {
        foreach problem $foreign {
            puts "  $problem"
        }
        puts [format "handoff_sdc %s %s: %d findings outside standard SDC: FAIL" \
            [file rootname [file tail $sdc]] $corner [llength $foreign]]
        return 0
    }
    lappend problems {*}[messages [list read_sdc $sdc]]

    # sign-off's timer settings
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    if {[llength [all_clocks]] == 0} {
        lappend problems "Error: no clock was created"
    }
    with_output_to_variable checks {check_setup -verbose -unconstrained_endpoints}
    set unconstrained 0
    if {[string trim $checks] ne ""} {
        if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $checks -> unconstrained]} {
            error "cannot read the unconstrained endpoint report: [string range $checks 0 200]"
        }
    }
    set slack [sta::time_sta_ui [sta::worst_slack_cmd [dict get {setup max hold min} $side]]]

    set channel [open $report w]
    puts $channel "hand-off SDC $sdc, $level, mode $mode, corner $corner"
    puts $channel ""
    puts $channel "[llength $problems] warnings and errors while reading the netlist, parasitics and SDC"
    puts $channel [join $problems \n]
    puts $channel $checks
    close $channel
    report_checks -path_delay [dict get {setup max hold min} $side] -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded -digits 3 >> $report

    set verdict [expr {[llength $problems] == 0 && $unconstrained == 0 && $slack >= 0.0 ? "PASS" : "FAIL"}]
    foreach problem [lrange $problems 0 9] {
        puts "  $problem"
    }
    puts [format "handoff_sdc %s %s: %s %.3f ns, sign-off %.3f ns (%+.3f), read messages %d, unconstrained %d: %s" \
        [file rootname [file tail $sdc]] $corner $side $slack $reference [expr {$slack - $reference}] \
        [llength $problems] $unconstrained $verdict]
    return [expr {$verdict eq "PASS"}]
}

if {[catch check_handoff_sdc passed]} {
    puts "handoff_sdc: FAIL, the check could not run: $passed"
    exit 1
}
exit [expr {$passed ? 0 : 1}]
