source [file join [file dirname [info script]] settings.tcl]

load_stage 4_global_place
source [file join $root flow $level scan.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc port_position {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [center $bterm]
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

# The last flop before a scan output may be neither a synchronizer's first
# stage nor a flop that drives a port already, which would put two ports on
# one net. It must have a reset, so that the scan output is known after
# reset in functional mode.
proc can_end_chain {flop} {
    if {[llength [[[$flop findITerm Q] getNet] getBTerms]] > 0 || ![has_reset $flop]} {
        return 0
    }
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern [$flop getName]]} {
            return 0
        }
    }
    return 1
}

proc end_on_fit_flop {chain index} {
    for {set swap [expr {[llength $chain] - 1}]} {$swap >= 0} {incr swap -1} {
        set flop [lindex $chain $swap]
        if {[can_end_chain $flop]} {
            return [concat [lreplace $chain $swap $swap] [list $flop]]
        }
    }
    error "no flop of chain $index can end it"
}

# Joins the flops in order from the net of a driving pin or port to a load
# pin or port, and returns the scan wire from pin to pin.
proc stitch {source flops load} {
    set net [$source getNet]
    set from [center $source]
    set wire 0
    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        $scan_data connect $net
        set wire [expr {$wire + [distance $from [center $scan_data]]}]
        set output [$inst findITerm Q]
        set net [$output getNet]
        set from [center $output]
    }
    set old [$load getNet]
    if {$old ne $net} {
        $load connect $net
        # A net left with a port's name after the port has moved would be
        # joined to the port again in a written netlist.
        if {[string match *dbBTerm* $load] && $old ne "NULL" && [$old getName] eq [$load getName]} {
            $old rename [string map {[ _ ] {}} [$load getName]]_link
        }
    }
    return [expr {$wire + [distance $from [center $load]]}]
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

# gaps of the chains that the netlist threads through the partitions
# A gap runs from scan_in[i] or a partition's scan_out[i] to the next
# partition's scan_in[i] or to scan_out[i]. A chain whose scan input drives
# nothing holds the level's own flops alone.
set gaps {}
set partitions {}
dict for {clock indices} $scan_chains {
    foreach index $indices {
        set source [$block findBTerm scan_in\[$index\]]
        set scan_out [$block findBTerm scan_out\[$index\]]
        set net [$source getNet]
        while {$net ne "NULL"} {
            set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
            if {[llength $pins] + [llength $ports] == 0} {
                break
            }
            if {[llength $pins] + [llength $ports] > 1 || ([llength $ports] == 1 && [lindex $ports 0] ne $scan_out)} {
                error "chain $index: net [$net getName] has loads other than one scan_in\[$index\] or scan_out\[$index\]"
            }
            if {[llength $ports] == 1} {
                dict lappend gaps $index [list $source $scan_out]
                break
            }
            set pin [lindex $pins 0]
            if {![[[$pin getInst] getMaster] isBlock] || [[$pin getMTerm] getName] ne "scan_in\[$index\]"} {
                error "chain $index: net [$net getName] reaches [[$pin getInst] getName], not a block's scan_in\[$index\]"
            }
            dict lappend gaps $index [list $source $pin]
            dict lappend partitions $index [[$pin getInst] getName]
            set source [[$pin getInst] findITerm scan_out\[$index\]]
            set net [$source getNet]
        }
        if {[dict exists $partitions $index] && [lindex [dict get $gaps $index] end 1] ne $scan_out} {
            error "chain $index leaves [lindex [dict get $partitions $index] end] without reaching scan_out\[$index\]"
        }
    }
}

# chain lengths inside a partition, from the partition's own stitch
set partition_lengths {}
if {[dict size $partitions] > 0} {
    set channel [open [file join $partition_results scan_chains.txt]]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        if {[string is integer -strict [lindex $fields 0]]} {
            dict set partition_lengths [lindex $fields 0] [lindex $fields 2]
        }
    }
    close $channel
}

set summary {}
set total_wire 0
dict for {clock indices} $scan_chains {
    if {![dict exists $groups $clock]} {
        error "no scan flops on clock $clock"
    }
    set flops [dict get $groups $clock]

    # Every chain of the clock gets an even share of its flops, those inside
    # the partitions included. Chains through the partitions take the level's
    # flops up to that share, and the level's own chains split the rest.
    set threaded [lmap index $indices {expr {[dict exists $partitions $index] ? $index : [continue]}}]
    set own [lmap index $indices {expr {[dict exists $partitions $index] ? [continue] : $index}}]
    set total [llength $flops]
    set inside {}
    foreach index $threaded {
        if {![dict exists $partition_lengths $index]} {
            error "the partition's stitch reports no chain $index"
        }
        dict set inside $index [expr {[llength [dict get $partitions $index]] * [dict get $partition_lengths $index]}]
        incr total [dict get $inside $index]
    }
    set share [expr {($total + [llength $indices] - 1) / [llength $indices]}]
    set room {}
    foreach index $threaded {
        dict set room $index [expr {$share - [dict get $inside $index]}]
        if {[dict get $room $index] < 0} {
            error "chain $index holds [dict get $inside $index] flops in the partitions, over the share of $share"
        }
    }

    # Only the gap after the last partition takes flops. A flop in an
    # earlier gap would drive a partition's scan_in, which the netlist
    # connects to a port or to the partition before, and the equivalence
    # checks compare every partition input with the netlist's. Each flop
    # goes to the chain where it adds the least wire, which is its distance
    # to the gap's two pins less the distance between them. The cheapest
    # offers are taken first, while the chain has room.
    set offers {}
    set ends {}
    foreach index $threaded {
        set last [expr {[llength [dict get $gaps $index]] - 1}]
        dict set ends $index,$last [lmap pin [lindex [dict get $gaps $index] end] {center $pin}]
    }
    foreach inst $flops {
        set point [center $inst]
        dict for {gap points} $ends {
            lassign $points from to
            lappend offers [list [expr {[distance $from $point] + [distance $point $to] - [distance $from $to]}] $inst $gap]
        }
    }
    # each chain first takes the cheapest flop that can end it
    set offers [lsort -integer -index 0 $offers]
    set segments {}
    set taken {}
    set ended {}
    foreach offer $offers {
        lassign $offer cost inst gap
        set index [lindex [split $gap ,] 0]
        if {[dict exists $ended $index] || [dict exists $taken $inst] || [dict get $room $index] == 0
                || ![can_end_chain $inst]} {
            continue
        }
        dict set ended $index 1
        dict set taken $inst 1
        dict incr room $index -1
        dict lappend segments $gap $inst
    }
    foreach offer $offers {
        lassign $offer cost inst gap
        set index [lindex [split $gap ,] 0]
        if {[dict exists $taken $inst] || [dict get $room $index] == 0} {
            continue
        }
        dict set taken $inst 1
        dict incr room $index -1
        dict lappend segments $gap $inst
    }

    # Each segment is walked from the gap's first pin towards its second.
    foreach index $threaded {
        set length [dict get $inside $index]
        set wire 0
        set path {}
        set names {}
        set last_gap [expr {[llength [dict get $gaps $index]] - 1}]
        set number 0
        foreach pins [dict get $gaps $index] {
            lassign $pins source load
            set segment {}
            if {[dict exists $segments $index,$number]} {
                lassign [dict get $ends $index,$number] from to
                set keyed [lmap inst [dict get $segments $index,$number] {
                    lassign [center $inst] x y
                    list [expr {($x - [lindex $from 0]) * ([lindex $to 0] - [lindex $from 0])
                        + ($y - [lindex $from 1]) * ([lindex $to 1] - [lindex $from 1])}] $inst
                }]
                set segment [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
            }
            if {$number == $last_gap && [llength $segment] > 0} {
                set segment [end_on_fit_flop $segment $index]
            }
            set wire [expr {$wire + [stitch $source $segment $load]}]
            incr length [llength $segment]
            lappend path [llength $segment]
            lappend names {*}[lmap inst $segment {$inst getName}]
            if {$number < $last_gap} {
                lappend path [[$load getInst] getName]
                lappend names [[$load getInst] getName]
            }
            incr number
        }
        set total_wire [expr {$total_wire + $wire}]
        lappend summary [list $index $clock $length [lindex $names 0] [lindex $names end] \
            $path [format %.1f [expr {double($wire) / $units}]]]
    }

    # the rest, split by position across the chains' direction in balanced shares
    set flops [lmap inst $flops {expr {[dict exists $taken $inst] ? [continue] : $inst}}]
    set count [llength $own]
    if {$count == 0} {
        if {[llength $flops] > 0} {
            error "[llength $flops] flops on clock $clock have no chain"
        }
        continue
    }
    set xs [lmap inst $flops {lindex [center $inst] 0}]
    set ys [lmap inst $flops {lindex [center $inst] 1}]
    set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set across [expr {$along_x ? 1 : 0}]
    set sorted [lmap item [lsort -integer -index 0 [lmap inst $flops {list [lindex [center $inst] $across] $inst}]] {lindex $item 1}]
    set ports [lsort -integer -index 0 [lmap index $own {list [lindex [port_position scan_in\[$index\]] $across] $index}]]
    set total [llength $sorted]
    set first 0
    set position 0
    foreach port $ports {
        set index [lindex $port 1]
        set last [expr {($position + 1) * $total / $count - 1}]
        incr position
        set chain [loop_order [lrange $sorted $first $last] [port_position scan_in\[$index\]]]
        set first [expr {$last + 1}]
        set chain [end_on_fit_flop $chain $index]

        set scan_in [$block findBTerm scan_in\[$index\]]
        if {[$scan_in getNet] eq "NULL"} {
            $scan_in connect [odb::dbNet_create $block scan_in\[$index\]]
        }
        set scan_out [$block findBTerm scan_out\[$index\]]
        set old [$scan_out getNet]
        set wire [stitch $scan_in $chain $scan_out]
        if {$old ne "NULL" && $old ne [$scan_out getNet]} {
            remove_constant_driver $old
        }
        set total_wire [expr {$total_wire + $wire}]
        lappend summary [list $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] \
            [llength $chain] [format %.1f [expr {double($wire) / $units}]]]
    }
}

set report [open [file join $results scan_chains.txt] w]
puts $report "# generated by flow/scan_stitch.tcl: chain, clock, flops, first, last, segments (the level's flops in each gap, and the partitions between), scan wire in um"
foreach line [lsort -integer -index 0 $summary] {
    lassign $line index clock length first last path wire
    puts "scan chain $index: clock $clock, $length flops, $first to $last, segments $path, scan wire $wire um"
    puts $report [join $line \t]
}
close $report
puts [format "scan wire: %.1f um" [expr {double($total_wire) / $units}]]

estimate_parasitics -placement
save_stage 5_scan_stitch
report_stage 5_scan_stitch
