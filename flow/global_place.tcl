source [file join [file dirname [info script]] settings.tcl]

load_stage 3_power_grid

# Placement is timed but leaves the netlist alone. Buffers come from the
# planned trees and from repair after it, not from repairs inside placement.
global_placement -timing_driven -keep_resize_below_overflow 0 -density [setting PLACE_DENSITY 0.6] {*}$placement_options
estimate_parasitics -placement

# Without a timing view of the partition the top's paths into it are
# untimed, so its gaps are only reported.
set gaps [file join $results 4_global_place.setup.rpt]
check_setup -verbose > $gaps
if {[file size $gaps] > 0} {
    if {$level eq "top" && !$partition_timed} {
        puts "untimed ends while the partition has no timing view, see $gaps"
    } else {
        error "constraint gaps, see $gaps"
    }
}

# At the top, global placement leaves some cells over the partitions, and
# legalization takes each to the nearer column. A cell that lands in the
# column away from its connections makes a net cross the channels on
# repeaters, and which cells did so changed from build to build with the
# partition's views: 2 crossing nets in one build, 22 in the next. Each such
# cell goes instead to the edge of the column that holds most of the cells
# and ports that it shares a net with, counting nets of up to 16 pins, and
# to the nearer column where none of them lies in a column yet. Scan
# stitching then orders the chains within the columns.
if {$level eq "top"} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set parts [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
    set west [tcl::mathfunc::min {*}[lmap box $parts {$box xMin}]]
    set east [tcl::mathfunc::max {*}[lmap box $parts {$box xMax}]]
    set edge [expr {int(10 * $units)}]
    proc column_at {x} {
        expr {$x < $::west ? 0 : ($x > $::east ? 1 : -1)}
    }
    proc centre_x {object} {
        set box [$object getBBox]
        expr {([$box xMin] + [$box xMax]) / 2}
    }
    set stray {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller] && [$inst getPlacementStatus] eq "PLACED"
                && [column_at [centre_x $inst]] < 0} {
            lappend stray $inst
        }
    }
    set moved {0 0}
    for {set pass 0} {$pass < 4 && [llength $stray] > 0} {incr pass} {
        set left {}
        foreach inst $stray {
            set votes {0 0}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
                        || [llength [$net getITerms]] + [llength [$net getBTerms]] > 16} {
                    continue
                }
                foreach other [$net getITerms] {
                    set column [column_at [centre_x [$other getInst]]]
                    if {[$other getInst] ne $inst && $column >= 0 && ![[[$other getInst] getMaster] isBlock]} {
                        lset votes $column [expr {[lindex $votes $column] + 1}]
                    }
                }
                foreach bterm [$net getBTerms] {
                    set column [column_at [centre_x $bterm]]
                    if {$column >= 0} {
                        lset votes $column [expr {[lindex $votes $column] + 1}]
                    }
                }
            }
            lassign $votes to_west to_east
            if {$to_west == $to_east && ($pass < 3 || $to_west > 0)} {
                if {$pass < 3} {
                    lappend left $inst
                    continue
                }
            }
            set x [centre_x $inst]
            set column [expr {$to_west == $to_east ? ($x - $west < $east - $x ? 0 : 1) : ($to_east > $to_west ? 1 : 0)}]
            lassign [$inst getLocation] x0 y0
            set width [[$inst getMaster] getWidth]
            $inst setLocation [expr {$column == 0 ? $west - $edge - $width : $east + $edge}] $y0
            lset moved $column [expr {[lindex $moved $column] + 1}]
        }
        set stray $left
    }
    puts "columns: [lindex $moved 0] cells over the partitions taken west, [lindex $moved 1] east"
}

save_stage 4_global_place
report_stage 4_global_place
