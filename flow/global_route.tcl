source [file join [file dirname [info script]] settings.tcl]

load_stage 7_clock_tree {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$level eq "top"} {
    source [file join $root flow top antennas.tcl]
}

# Capacity is held back on the crowded lower layers, which keeps detailed
# routing short on this kit. The top holds back less, and least on its
# vertical layers, because its west column carries the partitions' buses
# north and south on Metal2 and Metal4 as long runs with few pins, and the
# TopMetal1 via stacks there already take part of both layers.
set adjustments [dict get {
    partition {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
    top {Metal2 0.15 Metal3 0.3 Metal4 0.05 Metal5 0.15}
} $level]
dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set congestion [file join $results 8_global_route.congestion.rpt]
# The clock tree stage moves clock gates toward their registers, by up to
# 0.75 mm, so a held net with a load now beyond repair's wire length is
# opened to repair and held again after it.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set opened {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend pins [list [$iterm isOutputSignal] $x $y]
        }
    }
    set driver [lsearch -inline -index 0 $pins 1]
    if {$driver eq ""} {
        continue
    }
    foreach pin $pins {
        set length [expr {(abs([lindex $pin 1] - [lindex $driver 1]) + abs([lindex $pin 2] - [lindex $driver 2])) / double($units)}]
        if {$length > $max_wire_length} {
            $net setDoNotTouch 0
            lappend opened $net
            break
        }
    }
}
puts "global route: [llength $opened] held nets opened to repair"

global_route -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing
read_sdc $sdc
set_propagated_clock [all_clocks]
# Sign-off's slow corner loads the wires 12% more than these estimates, and
# the long nets across the top's channels more again once routed, so slew and
# load are repaired with a fifth in hand, also after the timing repair, whose
# new drivers can meet such a net.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length {*}$repair_options
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_hold $hold_margin
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length {*}$repair_options

# Area and power are recovered down to the setup margin. The port buffers are
# held, since every port that switches keeps its buffer.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend port_buffers $inst
        }
    }
}
repair_timing -recover_power 100 -skip_pin_swap -skip_gate_cloning -setup_margin $setup_margin
foreach inst $port_buffers {
    $inst setDoNotTouch 0
}
# recovery takes no account of long wires, so their repeaters are restored
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length {*}$repair_options
foreach net $opened {
    $net setDoNotTouch 1
}
place_ties
detailed_placement
check_placement
global_route -verbose -congestion_report_file $congestion

# antennas, with 30% below the ratios to spare for the detailed wires
repair_antenna_ratios 30
check_placement

estimate_parasitics -global_routing
read_sdc $sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -group_path_count 10 > [file join $results 8_global_route.paths.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 > [file join $results 8_global_route.hold.rpt]

save_stage 8_global_route
report_stage 8_global_route
report_endpoints 8_global_route
