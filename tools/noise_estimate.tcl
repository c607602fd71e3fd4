source [file join [file dirname [info script]] .. flow settings.tcl]

set spefs [dict create slow [setting NOISE_SPEF_SLOW ""] fast [setting NOISE_SPEF_FAST ""]]
set report_file [setting NOISE_REPORT [file join $results noise_estimate.rpt]]
dict for {corner spef} $spefs {
    if {$spef eq "" || ![file readable $spef]} {
        error "cannot read the $corner parasitics '$spef'"
    }
}

set stage [setting NOISE_STAGE 10_final]
load_stage $stage {slow fast}
read_sdc $sdc
set_propagated_clock [all_clocks]
dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# One estimate is one repair in a trial that is taken back. laypnr prints
# RSZ-9971 only when its text differs from the last one printed, so a
# reading without it is either no flagged net or the last reading again.
set last {}
proc reading {quiet} {
    begin_trial
    foreach net $quiet {
        set_load 0 [get_nets $net]
        set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
        if {[llength $drivers] > 0} {
            set_case_analysis 1 $drivers
        }
    }
    with_output_to_variable text {
        repair_design -slew_margin 20 -cap_margin 20 {*}$::repair_options
    }
    end_trial -undo
    if {![regexp -line {^\s*final \|} $text]} {
        error "the repair printed no table: [string range $text end-300 end]"
    }
    set found 0
    regexp {RSZ-9970\] Found (\d+) net} $text -> found
    set pattern {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) [^:]*: (\S+) may move by ([0-9.]+) of the supply}
    if {[regexp $pattern $text -> count worst figure]} {
        set ::last [list $count $worst $figure]
        return [list $found $count $worst $figure shown]
    }
    if {[string match *RSZ-9971* $text]} {
        error "unparsed RSZ-9971 line: [string range $text [string first RSZ-9971 $text] end]"
    }
    return [list $found {*}$::last silent]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# nets within a few buffers or inverters of a net, both ways
proc tree_neighbours {net depth} {
    set seen [dict create [$net getName] 1]
    set front [list $net]
    for {set step 0} {$step < $depth} {incr step} {
        set next {}
        foreach item $front {
            foreach iterm [$item getITerms] {
                set inst [$iterm getInst]
                if {![is_repeater $inst]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    set neighbour [$other getNet]
                    if {$neighbour eq "NULL" || [$neighbour getSigType] ne "SIGNAL" || [dict exists $seen [$neighbour getName]]} {
                        continue
                    }
                    dict set seen [$neighbour getName] 1
                    lappend next $neighbour
                }
            }
        }
        set front $next
    }
    return [lrange [dict keys $seen] 1 end]
}

# A net whose set or reset pins see no switching neighbour is taken out of
# the estimate by giving it no load, and the next worst net is read.
set first [reading {}]
set found [lindex $first 0]
set flagged {}
set hidden {}
set stopped ""
if {[lindex $first end] eq "shown" && [catch {
    set quiet {}
    set current $first
    while 1 {
        lassign $current - count worst figure
        if {$worst in $quiet} {
            error "$worst is still flagged with no load"
        }
        lappend flagged [list $worst $figure]
        lappend quiet $worst
        set next [reading $quiet]
        if {[lindex $next end] eq "silent"} {
            # read again after two other texts: silent both times is none left
            reading {}
            set again [reading $quiet]
            if {[lindex $again end] eq "silent"} {
                reading [lrange $quiet 0 0]
                set again [reading $quiet]
            }
            if {[lindex $again end] eq "silent"} {
                set next [list 0 0 {} {} shown]
            } else {
                set next $again
            }
        }
        set left [lindex $next 1]

        # Nets that left with the worst one are looked for among its
        # neighbours along buffers and inverters: flagged before it was
        # quieted, and no longer after.
        if {$left < $count - 1} {
            set before [lrange $quiet 0 end-1]
            set missing [expr {$count - 1 - $left}]
            foreach name [tree_neighbours [$block findNet $worst] 3] {
                if {$name in $quiet} {
                    continue
                }
                set probe [reading [concat $before [list $name]]]
                if {[lindex $probe 1] != $count - 1} {
                    continue
                }
                set probe [reading [concat $quiet [list $name]]]
                if {[lindex $probe 1] == $left} {
                    lappend hidden [list $name $worst $figure]
                }
            }
            set unnamed [expr {$missing - [llength [lsearch -all -index 1 $hidden $worst]]}]
            if {$unnamed > 0} {
                lappend hidden [list "($unnamed unnamed)" $worst $figure]
            }
            reading $quiet
        }
        if {$left == 0} {
            break
        }
        set current $next
    }
} message]} {
    set stopped $message
}

# report
proc pin_text {pin} {
    return "[get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
}
set channel [open $report_file w]
puts $channel "# generated by tools/noise_estimate.tcl from [file join $results $stage.odb]"
puts $channel "# parasitics: [dict get $spefs slow] (slow), [dict get $spefs fast] (fast)"
puts $channel "# figure: how far the net may move, in parts of the supply; hidden nets left the estimate with the named net"
puts $channel "design $design"
puts $channel "found_by_repair $found"
puts $channel "flagged [expr {[lindex $first end] eq "shown" ? [lindex $first 1] : 0}]"
set named [expr {[llength $flagged] + [llength [lsearch -all -not -glob -index 0 $hidden "(*"]]}]
puts $channel "listed $named"
if {$stopped ne ""} {
    puts $channel "# the listing stopped: $stopped"
}
puts $channel [join {net figure wire_um driver loads} \t]
foreach item [concat $flagged $hidden] {
    lassign $item name figure with
    set wire [$block findNet $name]
    if {$wire eq "NULL"} {
        puts $channel [join [list $name "at most $with (left with $figure)" {} {} {}] \t]
        continue
    }
    set length [expr {[$wire getWire] eq "NULL" ? 0.0 : [[$wire getWire] getLength] / double($units)}]
    if {[llength $item] == 3} {
        set figure "at most $with (left with $figure)"
    }
    set net [get_nets $name]
    set drivers [lmap pin [get_pins -quiet -of_objects $net -filter "direction == output"] {pin_text $pin}]
    set loads [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {pin_text $pin}]
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            lappend drivers [get_full_name $port]
        } else {
            lappend loads [get_full_name $port]
        }
    }
    puts $channel [join [list $name $figure [format %.1f $length] [join $drivers ", "] [join $loads ", "]] \t]
}
close $channel

set worst [expr {[llength $flagged] > 0 ? "worst [lindex $flagged 0 0] [lindex $flagged 0 1] of the supply" : "none"}]
set count [expr {[lindex $first end] eq "shown" ? [lindex $first 1] : 0}]
puts "noise_estimate: $design $count nets flagged, $named listed by name, $worst, $found found by repair, report $report_file"
if {$stopped ne ""} {
    puts "noise_estimate: $design listing stopped: $stopped"
}
