source [file join [file dirname [info script]] settings.tcl]

load_stage 4_global_place
source [file join $root flow $level scan.tcl]

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_position {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walks from a clock pin back through clock gates, buffers and inverters to
# the port that drives it.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Orders flops as a loop out from the scan input and back: the group is cut
# in two along its longer side, and the half nearer the input is walked
# first, away from it, and the other half back towards it. A level with two
# columns of logic sets split_columns, and the cut is then made at the
# middle of the die, so that the chain crosses between the columns only at
# its ends.
proc loop_order {flops start} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set xs [lmap inst $flops {lindex [center $inst] 0}]
    set ys [lmap inst $flops {lindex [center $inst] 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set along [expr {$wide ? 0 : 1}]
    set across [expr {1 - $along}]
    set keyed [lmap inst $flops {list [lindex [center $inst] $across] [lindex [center $inst] $along] $inst}]
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    if {[info exists ::split_columns] && $across == 0} {
        set die [[ord::get_db_block] getDieArea]
        set middle [expr {([$die xMin] + [$die xMax]) / 2}]
        set west 0
        foreach item $keyed {
            if {[lindex $item 0] < $middle} {
                incr west
            }
        }
        if {$west > 0 && $west < [llength $keyed]} {
            set half $west
        }
    }
    set near [lrange $keyed 0 [expr {$half - 1}]]
    set far [lrange $keyed $half end]
    if {abs([lindex $start $across] - [lindex $near end 0]) > abs([lindex $start $across] - [lindex $far 0 0])} {
        lassign [list $far $near] near far
    }
    set out_first [expr {abs([lindex $start $along] - [lindex [lsort -integer -index 1 $keyed] 0 1]) \
        <= abs([lindex $start $along] - [lindex [lsort -integer -index 1 $keyed] end 1])}]
    set outward [lsort -integer -index 1 [expr {$out_first ? "-increasing" : "-decreasing"}] $near]
    set inward [lsort -integer -index 1 [expr {$out_first ? "-decreasing" : "-increasing"}] $far]
    return [lmap item [concat $outward $inward] {lindex $item 2}]
}

# a flop whose reset pin is driven, not tied off through buffers or inverters
proc has_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} {
        return 0
    }
    set net [$reset getNet]
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Synthesis drives a tied-off scan output from a tie cell, sometimes through
# buffers. Once the port is on its chain, that driver and its net are
# removed, so that no netlist written later has two drivers on the port.
proc remove_constant_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set master [[$driver getMaster] getName]
        set next "NULL"
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set next [[$driver findITerm A] getNet]
        } elseif {![string match sg13g2_tie* $master]} {
            return
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# scan flops by clock
set groups {}
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend groups $clock $inst
}

set summary {}
dict for {clock indices} $scan_chains {
    if {![dict exists $groups $clock]} {
        error "no scan flops on clock $clock"
    }

    # split by position across the chains' direction, in balanced shares
    set flops [dict get $groups $clock]
    set count [llength $indices]
    set xs [lmap inst $flops {lindex [center $inst] 0}]
    set ys [lmap inst $flops {lindex [center $inst] 1}]
    set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set across [expr {$along_x ? 1 : 0}]
    set sorted [lmap item [lsort -integer -index 0 [lmap inst $flops {list [lindex [center $inst] $across] $inst}]] {lindex $item 1}]
    set ports [lsort -integer -index 0 [lmap index $indices {list [lindex [port_position scan_in\[$index\]] $across] $index}]]
    set total [llength $sorted]
    set first 0
    set position 0
    foreach port $ports {
        set index [lindex $port 1]
        set last [expr {($position + 1) * $total / $count - 1}]
        incr position
        set chain [loop_order [lrange $sorted $first $last] [port_position scan_in\[$index\]]]
        set first [expr {$last + 1}]

        # The last flop may be neither a synchronizer's first stage nor a
        # flop that drives a port already, which would put two ports on
        # one net. It must have a reset, so that the scan output is known
        # after reset in functional mode.
        set end [expr {[llength $chain] - 1}]
        for {set swap $end} {$swap >= 0} {incr swap -1} {
            set flop [lindex $chain $swap]
            set unfit [expr {[llength [[[$flop findITerm Q] getNet] getBTerms]] > 0 || ![has_reset $flop]}]
            foreach pattern $synchronizer_first_stages {
                if {[string match $pattern [$flop getName]]} {
                    set unfit 1
                }
            }
            if {!$unfit} {
                break
            }
        }
        if {$swap < 0} {
            error "no flop of chain $index can end it"
        }
        if {$swap != $end} {
            set moved [lindex $chain $swap]
            set chain [lreplace $chain $swap $swap]
            lappend chain $moved
        }

        # stitch
        set scan_in [$block findBTerm scan_in\[$index\]]
        set input [$scan_in getNet]
        if {$input eq "NULL"} {
            set input [odb::dbNet_create $block scan_in\[$index\]]
            $scan_in connect $input
        }
        foreach inst $chain {
            [$inst findITerm SCD] connect $input
            set input [[$inst findITerm Q] getNet]
        }
        set scan_out [$block findBTerm scan_out\[$index\]]
        set old [$scan_out getNet]
        $scan_out connect $input
        if {$old ne "NULL" && $old ne $input} {
            remove_constant_driver $old
        }
        lappend summary [list $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
}

set report [open [file join $results scan_chains.txt] w]
foreach line $summary {
    puts "scan chain [lindex $line 0]: clock [lindex $line 1], [lindex $line 2] flops, [lindex $line 3] to [lindex $line 4]"
    puts $report [join $line \t]
}
close $report

estimate_parasitics -placement
save_stage 5_scan_stitch
report_stage 5_scan_stitch
