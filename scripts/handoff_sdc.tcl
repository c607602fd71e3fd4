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

proc read_text {path} {
    set channel [open [readable $path]]
    set text [read $channel]
    close $channel
    return $text
}

# SDC commands that carry over (any other command stops the generator)
set sdc_commands {
    create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_clock_gating_check set_timing_derate set_case_analysis
    set_max_fanout set_max_transition set_max_capacitance set_load set_driving_cell set_input_transition
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_min_pulse_width set_sense set_ideal_network group_path
}
set queries {get_ports get_pins get_clocks get_cells get_nets all_inputs all_outputs all_clocks current_design}

# recorder
# After the timed pass, the project SDC is evaluated again in an interpreter
# of its own, in which every SDC command is recorded with its source line,
# every object query is answered with explicit names from the timed design,
# and at_mean_arrival returns a marker in place of the reference pin.
namespace eval record {
    variable events {}
    variable collections {}
    variable mean_clocks {}
}

proc record::line {frame} {
    if {[dict get $frame type] ne "source" || ![dict exists $frame line]} {
        error "an SDC command outside the file's own lines: [dict get $frame cmd]"
    }
    return [dict get $frame line]
}

proc record::command {name frame arguments} {
    variable events
    lappend events [list command [line $frame] $name $arguments]
    return ""
}

proc record::query {name frame arguments} {
    variable events
    variable collections
    if {$name eq "current_design"} {
        return @design
    }
    set found [$name {*}$arguments]
    if {[llength $found] == 0} {
        error "line [line $frame]: $name $arguments matches nothing"
    }
    set kind [dict get {get_ports ports all_inputs ports all_outputs ports get_pins pins get_clocks clocks
        all_clocks clocks get_cells cells get_nets nets} $name]
    if {$kind eq "clocks"} {
        set names [lmap object $found {get_name $object}]
    } else {
        set names [lmap object $found {get_full_name $object}]
    }
    set token @[llength $collections]
    lappend collections [list $kind [lsort -dictionary $names]]
    lappend events [list query [line $frame] $name $arguments]
    return $token
}

proc record::mean_arrival {clock} {
    variable mean_clocks
    if {$clock ni $mean_clocks} {
        lappend mean_clocks $clock
    }
    return [list -clock $clock -reference_pin @mean:$clock]
}

proc record::source {path} {
    if {[file normalize $path] ne [file normalize [input SIGNOFF_HELPER]]} {
        error "the SDC sources $path, which the hand-off cannot carry"
    }
    interp alias recorder at_mean_arrival {} record::mean_arrival
    return ""
}

# layout session at one corner, in openroad
proc measure {} {
    set level [input LEVEL]
    set mode [input MODE]
    set corner [input CORNER]
    set period [input PERIOD]
    set sdc [readable [input SDC]]
    set work [input WORK]

    foreach lef [input LEFS] {
        read_lef [readable $lef]
    }
    foreach lib [input LIBS] {
        read_liberty [readable $lib]
    }
    read_def [readable [input DEF]]
    if {[current_design] ne $level} {
        error "the layout holds [current_design], not $level"
    }
    read_spef [readable [input SPEF]]

    # timed pass, as sign-off reads the SDC after the clock tree
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    set ::PERIOD $period
    source $sdc

    # recorded pass
    interp create recorder
    recorder eval {rename source project_source}
    foreach name $::sdc_commands {
        recorder alias record_$name record::command $name
        recorder eval [list proc $name args "record_$name \[info frame -1\] \$args"]
    }
    foreach name $::queries {
        recorder alias query_$name record::query $name
        recorder eval [list proc $name args "query_$name \[info frame -1\] \$args"]
    }
    recorder alias source record::source
    recorder eval [list set ::SIGNOFF_MODE $mode]
    recorder eval [list set ::PERIOD $period]
    recorder eval [list project_source $sdc]
    interp delete recorder

    # The reference pins are read back from the timer, so that they are the
    # ones that the project SDC chose at this corner.
    set written [file join $work $level.$mode.$corner.sdc]
    write_sdc -no_timestamp -digits 6 $written
    set references {}
    foreach {all clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?\-reference_pin \[get_pins \{([^\}]+)\}\]} [read_text $written]] {
        dict set references $clock $pin 1
    }

    set latency {}
    foreach clock $record::mean_clocks {
        set pins [expr {[dict exists $references $clock] ? [dict keys [dict get $references $clock]] : {}}]
        if {[llength $pins] != 1} {
            error "expected one reference pin for $clock in the timed SDC, found {$pins}"
        }
        set pin [lindex $pins 0]
        set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
        sta::redirect_string_begin
        report_arrival -digits 6 [get_pins $pin]
        set text [sta::redirect_string_end]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "cannot read the rising arrival of $clock at $pin: $text"
        }
        dict set latency $clock [dict create pin $pin early [expr {$early - $edge}] late [expr {$late - $edge}]]
        puts [format "%s %s %s: %s at %s, early %.3f ns, late %.3f ns" $level $mode $corner $clock $pin \
            [expr {$early - $edge}] [expr {$late - $edge}]]
    }

    set channel [open [input RECORD] w]
    puts $channel [list level $level mode $mode period $period corner $corner sdc [input SDC] latency $latency \
        events $record::events collections $record::collections]
    close $channel
}

# writer, in tclsh, from the slow and fast records

# One collection as an SDC query, wrapped to lines of about 100 characters
# from the column where the query starts.
proc collection {kind names column} {
    set query [dict get {ports get_ports pins get_pins clocks get_clocks cells get_cells nets get_nets} $kind]
    set width [expr {100 - $column - [string length $query] - 3}]
    set lines {}
    set line ""
    foreach name $names {
        if {$line ne "" && [string length $line] + [string length $name] >= $width} {
            lappend lines $line
            set line ""
            set width 96
        }
        append line [expr {$line eq "" ? "" : " "}] $name
    }
    lappend lines $line
    return "\[$query {[join $lines " \\\n    "]}\]"
}

proc render {name arguments collections} {
    set text $name
    foreach word $arguments {
        append text " "
        if {[regexp {^@(\d+)$} $word -> index]} {
            set column [expr {[string length $text] - [string last \n $text] - 1}]
            append text [collection {*}[lindex $collections $index] $column]
        } elseif {$word eq "@design"} {
            append text {[current_design]}
        } else {
            append text [list $word]
        }
    }
    return $text
}

# A port delay against a reference pin becomes a delay against the clock
# port. -max takes the late arrival at the slow corner and -min the early one
# at the fast corner, which are what the timer adds at the reference pin for
# inputs and outputs alike under the 5% derates.
proc port_delays {name arguments collections slow fast} {
    set clock ""
    set value ""
    set sides {}
    set kept {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -regexp -- $word {
            {^-reference_pin$} {
                incr at
                if {![regexp {^@mean:(.+)$} [lindex $arguments $at] -> clock]} {
                    error "$name names its own reference pin [lindex $arguments $at]"
                }
            }
            {^-(max|min)$} {
                lappend sides [string range $word 1 end]
            }
            {^-clock$} {
                lappend kept $word [lindex $arguments [incr at]]
            }
            {^[-+]?[0-9.]+([eE][-+]?[0-9]+)?$} {
                set value $word
                lappend kept @value
            }
            default {
                lappend kept $word
            }
        }
    }
    if {$clock eq ""} {
        return [list [render $name $arguments $collections]]
    }
    if {$value eq ""} {
        error "$name without a delay value: $arguments"
    }
    if {[llength $sides] == 0} {
        set sides {max min}
    }
    set lines {}
    foreach side $sides {
        if {$side eq "max"} {
            set shift [dict get $slow $clock late]
        } else {
            set shift [dict get $fast $clock early]
        }
        if {$name eq "set_output_delay"} {
            set shift [expr {-$shift}]
        }
        set words [lmap word $kept {
            expr {$word eq "@value" ? [format %.3f [expr {$value + $shift}]] : $word}
        }]
        set at [lsearch -exact $words -clock]
        set words [linsert $words [expr {$at < 0 ? 0 : $at + 2}] -$side]
        lappend lines [render $name $words $collections]
    }
    return $lines
}

proc latency_comment {slow fast} {
    set lines {
        "# clock latency at the ports"
        "# The project budgets count from the clock at one register near the mean"
        "# arrival of the tree. Here every port delay counts from the edge at the"
        "# clock port, so that register's propagated latency is added to input"
        "# delays and subtracted from output delays: the late arrival at the slow"
        "# corner (1.08 V, 125 C) for -max and the early arrival at the fast corner"
        "# (1.32 V, -40 C) for -min, as the timer takes them at a reference pin."
        "#   clock     delays  arrival          register clock pin"
    }
    dict for {clock value} $slow {
        lappend lines [format "#   %-9s -max    %.3f ns (slow)  %s" $clock [dict get $value late] [dict get $value pin]]
        set value [dict get $fast $clock]
        lappend lines [format "#   %-9s -min    %.3f ns (fast)  %s" $clock [dict get $value early] [dict get $value pin]]
    }
    return $lines
}

proc write_sdc_file {} {
    set slow [read_text [input SLOW_RECORD]]
    set fast [read_text [input FAST_RECORD]]
    foreach key {level mode period sdc events collections} {
        if {[dict get $slow $key] ne [dict get $fast $key]} {
            error "the slow and fast records differ in their $key"
        }
    }
    if {[lsort [dict keys [dict get $slow latency]]] ne [lsort [dict keys [dict get $fast latency]]]} {
        error "the slow and fast records measured different clocks"
    }
    set level [dict get $slow level]
    set mode [dict get $slow mode]
    set period [dict get $slow period]
    set collections [dict get $slow collections]
    set source_lines [split [read_text [dict get $slow sdc]] \n]

    # events by source line, in the order they ran
    set commands {}
    set queried {}
    foreach event [dict get $slow events] {
        lassign $event kind line name arguments
        if {$kind eq "command"} {
            dict lappend commands $line [list $name $arguments]
        } else {
            dict set queried $line 1
        }
    }

    set output [list "# generated by scripts/handoff_sdc.tcl from [dict get $slow sdc], mode $mode, PERIOD $period" ""]
    set latency_written 0

    # blocks between blank lines, with the comments that describe what ran
    set blocks {}
    set block {}
    set number 0
    foreach text $source_lines {
        incr number
        if {[string trim $text] eq ""} {
            if {[llength $block]} {
                lappend blocks $block
            }
            set block {}
        } else {
            lappend block [list $number $text]
        }
    }
    if {[llength $block]} {
        lappend blocks $block
    }

    foreach block $blocks {
        set ran 0
        foreach entry $block {
            set number [lindex $entry 0]
            if {[dict exists $commands $number] || [dict exists $queried $number]} {
                set ran 1
            }
        }
        if {!$ran} {
            continue
        }

        set emitted {}
        set pending {}
        set leading 1
        foreach entry $block {
            lassign $entry number text
            set trimmed [string trim $text]
            if {[string index $trimmed 0] eq "#"} {
                lappend pending [list $leading $trimmed]
                continue
            }
            if {[dict exists $commands $number] || [dict exists $queried $number]} {
                foreach comment $pending {
                    lappend emitted [lindex $comment 1]
                }
                set pending {}
            } else {
                set pending [lsearch -all -inline -index 0 $pending 1]
            }
            set leading 0
            if {![dict exists $commands $number]} {
                continue
            }
            foreach command [dict get $commands $number] {
                lassign $command name arguments
                if {$name in {set_input_delay set_output_delay}} {
                    if {!$latency_written && [lsearch -glob $arguments @mean:*] >= 0} {
                        lappend output {*}[latency_comment [dict get $slow latency] [dict get $fast latency]] ""
                        set latency_written 1
                    }
                    lappend emitted {*}[port_delays $name $arguments $collections \
                        [dict get $slow latency] [dict get $fast latency]]
                } else {
                    lappend emitted [render $name $arguments $collections]
                }
                if {$name eq "create_clock"} {
                    set at [lsearch -exact $arguments -name]
                    if {$at < 0} {
                        error "create_clock without -name at line $number"
                    }
                    lappend emitted "set_propagated_clock \[get_clocks {[lindex $arguments $at+1]}\]"
                }
            }
        }
        if {[llength $emitted]} {
            lappend output {*}$emitted ""
        }
    }

    set target [input OUT]
    set channel [open $target.part w]
    puts -nonewline $channel [join $output \n]
    close $channel
    file rename -force $target.part $target
    puts "wrote $target"
}

if {[catch {
    switch -- [input STEP] {
        measure { measure }
        write { write_sdc_file }
        default { error "STEP is [input STEP], not measure or write" }
    }
} message]} {
    puts "handoff_sdc: FAIL, $message"
    exit 1
}
exit 0
