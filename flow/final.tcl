source [file join [file dirname [info script]] settings.tcl]

load_stage 9_detail_route {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# Wires of every net whose pins an edit added, resized or moved are taken out,
# so that the router joins them again.
proc release_touched {places} {
    set touched {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set touched [$net getName] 1
        }
    }
    return [dict size $touched]
}

# A cell on one of the worst setup paths of a group that drives its net with
# a slew over this limit takes the next larger cell of its kind, or a buffer
# beside it where it has none, since the ring bridge's read-back logic lost
# over a nanosecond to small gates on long nets there. Sign-off's limit on
# those paths is 1.0 ns.
set worst_paths 20
set worst_path_slew 0.9
set slew_buffer sg13g2_buf_8

proc slow_drivers {} {
    with_output_to_variable report {report_checks -path_delay max -corner slow \
        -group_path_count $::worst_paths -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 4}
    set drivers {}
    foreach line [split $report \n] {
        if {[regexp {^\s+\d+\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+ [\^v] (\S+)/(\S+) \((\S+)\)$} $line -> slew inst pin cell]
                && $slew > $::worst_path_slew} {
            dict set drivers $inst [list $cell $pin]
        }
    }
    return $drivers
}

proc next_size {cell} {
    if {![regexp {^(.*)_(\d+)$} $cell -> kind size]} {
        return ""
    }
    set best ""
    foreach lib_cell [get_lib_cells -quiet ${kind}_*] {
        set name [get_name $lib_cell]
        if {[regexp {_(\d+)$} $name -> other] && $other > $size && $name ni $::dont_use
                && ($best eq "" || $other < [lindex [split $best _] end])} {
            set best $name
        }
    }
    return $best
}

proc mend_slow_drivers {} {
    set count 0
    set units [$::block getDbUnitsPerMicron]
    dict for {name driver} [slow_drivers] {
        lassign $driver cell pin
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
            continue
        }
        set larger [next_size $cell]
        if {$larger ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $larger]
            incr count
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [string match slew_net* [$net getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        insert_buffer -net [$net getName] -buffer_cell $::slew_buffer \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name slew_buffer -net_name slew_net
        incr count
    }
    return $count
}

# cells on paths from input ports into the partitions
proc partition_feeds {} {
    set partition_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == gsd_partition" *] \
        -filter "direction == input"]
    if {[llength $partition_pins] == 0} {
        return {}
    }
    set ahead {}
    foreach pin [get_fanin -to $partition_pins] {
        dict set ahead [get_full_name $pin] 1
    }
    set feeds {}
    foreach pin [get_fanout -from [all_inputs -no_clocks]] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"
                || ![dict exists $ahead [get_full_name $pin]]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock]} {
            dict set feeds [$inst getName] $inst
        }
    }
    return [dict values $feeds]
}

# Power recovery on the routed wires. Once the first round has repaired the
# routed layout, every cell that is not held takes the smallest size that
# keeps its paths at the routed setup margin, on the parasitics of sign-off's
# extraction. Buffers stay where they are, and the trees and the clock tree
# are held. The two smallest inverters, which the top's repair leaves out
# while the estimates read long wires light, may be taken here, where the
# loads are extracted. The round's repair then mends any slew, load or hold
# that the smaller cells lost, and the next round times them routed.
proc recover_leakage {} {
    set before [cell_places]
    unset_dont_use [get_lib_cells {sg13g2_inv_1 sg13g2_inv_2}]
    repair_timing -recover_power 100 -setup_margin $::routed_setup_margin -skip_buffer_removal
    set_dont_use [get_lib_cells -quiet $::dont_use]
    # Cells between the top's input ports and the partitions go back to their
    # former size. The top times those paths into the partitions' views, which
    # carry the partitions' own slack, and counts the port budget from its own
    # registers, while the block read flat counts it from the mean of all
    # registers, 0.27 ns later at slow. In release 1.3 the recovery took
    # 0.89 ns from the scan_in[7] chain for 0.3 nW of leakage. Held through
    # the recovery instead, they changed its other choices and cost the top's
    # worst path 0.09 ns.
    set feeds [partition_feeds]
    set restored 0
    foreach inst $feeds {
        if {![dict exists $before [$inst getName]]} {
            continue
        }
        set former [lindex [dict get $before [$inst getName]] 0]
        if {[[$inst getMaster] getName] ne $former} {
            $inst swapMaster [[ord::get_db] findMaster $former]
            incr restored
        }
    }
    puts "power recovery: $restored of [llength $feeds] cells between input ports and partitions restored"
    set resized 0
    dict for {name place} $before {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $place 0]} {
            incr resized
        }
    }
    return $resized
}

# post-route repair
# Each round repairs slew, load, setup and hold on the routed wires as sign-off
# extracts them, routes the nets that it touched and extracts again.
set rounds [setting REPAIR_ROUNDS 3]
for {set round 1} {$round <= $rounds} {incr round} {
    read_routed_parasitics 10_final.round$round
    puts [format "post-route round %d: setup %.3f ns (slow), hold %.3f ns (fast)" $round \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
    set places [cell_places]
    remove_fillers
    global_route -start_incremental
    if {$round == 2} {
        puts "post-route round 2: [recover_leakage] cells resized for leakage"
    }
    puts "post-route round $round: [mend_slow_drivers] slow drivers of the worst paths mended"
    repair_design -slew_margin 20 -cap_margin 20 {*}$repair_options
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $routed_setup_margin
    repair_hold $hold_margin
    detailed_placement
    set touched [release_touched $places]
    global_route -end_incremental
    puts "post-route round $round: $touched nets routed anew"
    if {$touched > 0} {
        detailed_route -output_drc [file join $results 10_final.drc.rpt]
    }
    filler_placement $fill_cells
    global_connect
    if {$touched == 0 && $round >= 2} {
        break
    }
}

# antennas
# The router cures what it can with bridges. Any net still over a ratio gets
# diodes, which need room in the rows, so the fill is taken out for the round
# and put back after it.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    remove_fillers
    repair_antenna_ratios 10
    detailed_placement
    detailed_route -output_drc [file join $results 10_final.drc.rpt]
    filler_placement $fill_cells
    global_connect
    incr antenna_rounds
}
set antennas [file join $results 10_final.antenna.rpt]
if {[check_antennas -verbose -report_file $antennas] > 0} {
    error "antenna violations left, see $antennas"
}
check_placement

# final files
save_stage 10_final
set final_dir [file join $root build $design final]
file mkdir $final_dir
foreach kind {odb def} {
    file copy -force [file join $results 10_final.$kind] [file join $final_dir final.$kind]
}
write_verilog -remove_cells $fill_cells [file join $final_dir final.v]

read_routed_parasitics 10_final
file copy -force [file join $results 10_final.spef] [file join $final_dir final.spef]
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} \
    > [file join $results 10_final.paths.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 > [file join $results 10_final.hold.rpt]
report_power -corner slow -digits 4 > [file join $results 10_final.power.rpt]
report_stage 10_final
report_endpoints 10_final
