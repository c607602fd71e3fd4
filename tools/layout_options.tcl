# laypnr's own options, which flow/settings.tcl reads when LAYOUT_OPTIONS
# names this file

# placement times ports against the latency of the tree still to come
set placement_options {-virtual_cts}

# The tree builder spends skew on timing unless -max_skew bounds it. The bound
# of 0.8 ns lets it leave the memories' clock pins on its upper levels, about
# 0.7 ns ahead of the registers, which the registers' branches would
# otherwise wait for with delay buffers at the full clock rate; the registers
# still come out within about 0.15 ns of each other. With the early clock
# asked for as a latency of -0.5 ns on the memories' pins (-latency_as_skew)
# and a bound of 0.15 ns, the partition's ungated clock took 74 such buffers
# in release 1.1, against 35 now.
# TREE_MAX_SKEW overrides the bound for the lead check's failing case, whose
# tree at 0.15 ns balances the memories against the registers.
set tree_options [list -max_skew [expr {[info exists ::env(TREE_MAX_SKEW)] ? $::env(TREE_MAX_SKEW) : 0.8}]]

# Estimates follow the extraction rules. Repair keeps the netlist's logic and
# inverters, because the buffer trees are planned for the nets as synthesis
# wrote them.
proc tool_timing_setup {} {
    set_extraction_rules_file [file join $::platform rcx_patterns.rules]
    set_opt_config -keep_logic 1
    tool_via_resistance
}

# The platform's RC script sets the via layers to a tenth of the technology
# LEF's resistance, 2 ohms a cut against 20, and with the rules file the
# estimates gave the top's long nets too little resistance. The LEF's values
# are set again, which took the top's estimates of global routing from 0.30
# to 0.19 ns too fast on average over the 200 worst setup endpoints of the
# routed layout, and the partition's hold at its worst endpoint to within
# 0.001 ns of it.
proc tool_via_resistance {} {
    set channel [open [lindex $::lefs 0]]
    set text [read $channel]
    close $channel
    set name ""
    set cut 0
    foreach line [split $text \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set name $layer
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && $name ni {"" Cont} && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}] -fitted
            set name ""
        }
    }
}

# test_mode is held by case analysis in layout, and repair still buffers the
# nets of such ports
set repair_options {-case_ports}

# laypnr times an output delay that has -reference_pin against the pin's
# capture-side arrival (late for hold, early for setup) less reconvergence,
# while sign-off's timer takes the pin's arrival on the check's own side.
# Egress hold read 0.12 ns worse at fast and every output 0.24 ns worse at
# slow, and hold repair put delay cells on the outputs. Such delays are set
# against the clock edge instead, moved by that arrival: the late one at the
# slow corner for -max and the early one at the fast corner for -min. Input
# delays are timed alike by both, and keep their reference pin, which follows
# each corner.
proc tool_clock_arrival {pin side} {
    set scenes [lmap scene [sta::scenes] {$scene name}]
    set corner [expr {$side eq "max" ? "slow" : "fast"}]
    if {$corner ni $scenes} {
        set corner [lindex $scenes end]
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {$side eq "max" ? $late : $early}]
}

proc tool_output_delay {args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
        return [tool_set_output_delay {*}$args]
    }
    set pin [lindex $args [expr {$at + 1}]]
    set args [lreplace $args $at [expr {$at + 1}]]
    set sides [lmap side {max min} {expr {"-$side" in $args ? $side : [continue]}}]
    if {[llength $sides] == 0} {
        set sides {max min}
    }
    set options [lsearch -all -inline -not -regexp [lrange $args 0 end-2] {^-(max|min)$}]
    lassign [lrange $args end-1 end] delay ports
    foreach side $sides {
        tool_set_output_delay {*}$options -$side [expr {$delay - [tool_clock_arrival $pin $side]}] $ports
    }
}
rename set_output_delay tool_set_output_delay
rename tool_output_delay set_output_delay

# Hold repair pads ends that meet the margin too, by up to 0.6% of the area
# in each call, against crosstalk that sign-off does not time. Only the ends
# that miss the margin are repaired.
set hold_options {-hold_missed_only}

# laypnr's extract_parasitics leaves out the resistance of vias (18 ohms a
# via against the rules' 20, over the partition's nets, which gave the routed
# nets a fifth of sign-off's resistance), so routed timing reads OpenROAD's
# extraction of the stage's DEF, which is what sign-off extracts.
proc tool_extract_spef {def spef} {
    write_def $def
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set log [file rootname $spef].extract.log
    if {[catch {exec env -u LAYOUT_OPTIONS DESIGN=$::design LAYOUT=$def SPEF=$spef \
            $openroad -exit -no_init [file join $::root scripts extract_spef.tcl] > $log 2>@1} message]} {
        error "extraction of $def failed, see $log: $message"
    }
    if {![file exists $spef]} {
        error "extraction of $def wrote no $spef, see $log"
    }
}
