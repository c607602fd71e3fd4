source [file join [file dirname [info script]] settings.tcl]

load_stage 5_scan_stitch

# every port that switches meets a buffer first
buffer_ports

# The trees are planned on legal positions, because legalization moves some
# registers by more than 200 um, and at the top takes the cells that global
# placement left over the partitions to the columns.
detailed_placement

# The windows at mid-width of the top's channels are opened for the
# repeaters of the nets that cross between the columns.
set tree_columns {}
set tree_windows {}
if {$level eq "top"} {
    set block [ord::get_db_block]
    set parts [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
    set west [tcl::mathfunc::min {*}[lmap box $parts {$box xMin}]]
    set east [tcl::mathfunc::max {*}[lmap box $parts {$box xMax}]]
    set tree_columns [list $west $east]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] > $west && [$box xMax] < $east} {
            lappend tree_windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBlockage_destroy $blockage
        }
    }
    if {[llength $tree_windows] != [llength $parts] - 1} {
        error "[llength $tree_windows] channel windows for [llength $parts] partitions"
    }
}

source [file join $root flow buffer_trees.tcl]

# the sites that the repeaters left free in a window are blocked again
foreach window $tree_windows {
    lassign $window left bottom right top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMin] > $left || [$box xMax] < $right} {
            continue
        }
        set free [expr {[dict exists $tree_slots [$row getName]] ? [dict get $tree_slots [$row getName]] : $left}]
        if {$free < $right} {
            odb::dbBlockage_create $block $free [$box yMin] $right [$box yMax]
        }
    }
}

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length {*}$repair_options
detailed_placement
# Improvement shortens wire without regard to the reach of the planned nets,
# so their cells are held where legalization put them while it runs.
set planned [lmap inst $tree_cells {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
foreach inst $planned {
    $inst setPlacementStatus FIRM
}
improve_placement
foreach inst $planned {
    $inst setPlacementStatus PLACED
}

# improvement moves the loads of the tie cells, which follow them
foreach inst $tree_cells {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set loads [lmap item [tree_loads [[tree_output $inst] getNet]] {lrange $item 0 1}]
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        tree_put $inst [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    }
}
detailed_placement
source [file join [file dirname [info script]] spare_cells.tcl]
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    > [file join $results 6_detail_place.paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $results 6_detail_place.limits.rpt]

save_stage 6_detail_place
report_stage 6_detail_place
