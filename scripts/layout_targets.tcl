source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] spares.tcl]

set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr ::failures
    }
}

proc load_layout {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        foreach lef $::lefs {
            read_lef $lef
        }
        read_def $path
    }
    if {[[ord::get_db_block] getName] ne $::design} {
        error "$path holds [[ord::get_db_block] getName], not $::design"
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc floorplan_targets {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set width [microns [$core dx]]
    set height [microns [$core dy]]
    set spares [spare_state $block]
    set area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[dict exists $spares unused [$inst getName]]} {
            set spare_area [expr {$spare_area + $cell_area}]
        } elseif {![$master isFiller]} {
            set area [expr {$area + $cell_area}]
        }
    }
    set ratio [expr {$width / $height}]
    set utilization [expr {100.0 * $area / ($width * $height)}]
    verdict aspect [expr {$ratio >= 1.9 && $ratio <= 2.1}] \
        [format "core %.2f by %.2f um, width over height %.3f, target 2 within 5%%" $width $height $ratio]
    verdict "starting utilization" [expr {abs($utilization - 52.0) <= 1.0}] \
        [format "%.2f%% of the core in cells and macros, target 52%% within 1 point, %.0f um2 of unused spares left out (%s)" \
            $utilization $spare_area [spare_summary $spares]]
}

proc stacking_targets {} {
    set block [ord::get_db_block]
    set parts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "gsd_partition"} {
            lappend parts [$inst getName]
        }
    }
    set parts [lsort $parts]
    if {$parts ne {u_part0 u_part1 u_part2 u_part3}} {
        verdict "partitions" 0 "found {$parts}, u_part0 to u_part3 expected"
        return
    }
    set previous ""
    foreach name $parts {
        set box [[$block findInst $name] getBBox]
        if {$previous ne ""} {
            set above [[$block findInst $previous] getBBox]
            set gap [microns [expr {[$above yMin] - [$box yMax]}]]
            set overlap [microns [expr {min([$above xMax], [$box xMax]) - max([$above xMin], [$box xMin])}]]
            verdict "$previous north of $name" [expr {$gap > 0 && $overlap > 0}] \
                [format "%s spans y %.2f to %.2f, %s y %.2f to %.2f, common x span %.2f um" $previous \
                    [microns [$above yMin]] [microns [$above yMax]] $name [microns [$box yMin]] [microns [$box yMax]] $overlap]
            verdict "channel $previous to $name" [expr {$gap > 0 && $gap <= 40.0}] \
                [format "%.2f um, at most 40" $gap]
        }
        set previous $name
    }
}

# TopMetal2 and TopVia2 shapes of the level: wires, special wires, vias, pins,
# blockages, fill, and the views of the masters that it places.
proc via_layers {via} {
    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
    }
    return $layers
}

proc top_metal_shapes {} {
    set block [ord::get_db_block]
    set banned {TopMetal2 TopVia2}
    set found {}
    set rects {}

    set decoder [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $decoder begin $wire
            while {[$decoder next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layers [via_layers $via]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                if {[llength [lmap layer $layers {expr {$layer in $banned ? $layer : [continue]}}]] > 0} {
                    lappend found "wire of [$net getName]"
                    if {"TopMetal2" in $layers} {
                        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layers [via_layers $via]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                if {[llength [lmap layer $layers {expr {$layer in $banned ? $layer : [continue]}}]] > 0} {
                    lappend found "special wire of [$net getName]"
                    if {"TopMetal2" in $layers} {
                        lappend rects [box_list $box]
                    }
                }
            }
        }
    }

    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] in $banned} {
                    lappend found "pin [$bterm getName]"
                    lappend rects [box_list $box]
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] in $banned} {
            lappend found "blockage"
            lappend rects [box_list $box]
        }
    }
    foreach fill [$block getFills] {
        if {[[$fill getTechLayer] getName] in $banned} {
            lappend found "fill"
            lappend rects [box_list [$fill getRect]]
        }
    }

    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $banned} {
                        lappend found "pin [$mterm getName] of $name"
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $banned} {
                lappend found "obstruction of $name"
            }
        }
    }
    return [list $found $rects]
}

# The rule applies where at least one of two TopMetal2 lines is 5 um wide or
# more and they run side by side for more than 50 um.
proc wide_spacing {rects} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set wide_width [expr {5.0 * $units}]
    set spacing [expr {5.0 * $units}]
    set run_limit [expr {50.0 * $units}]
    set wide 0
    set pairs 0
    set violations {}
    set closest ""
    set count [llength $rects]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $rects $i] ax1 ay1 ax2 ay2
        set a_wide [expr {min($ax2 - $ax1, $ay2 - $ay1) >= $wide_width}]
        incr wide $a_wide
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $rects $j] bx1 by1 bx2 by2
            set b_wide [expr {min($bx2 - $bx1, $by2 - $by1) >= $wide_width}]
            if {!$a_wide && !$b_wide} {
                continue
            }
            set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
            set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
            if {$gap_x > 0 && $gap_y < 0} {
                set gap $gap_x
                set run [expr {-$gap_y}]
            } elseif {$gap_y > 0 && $gap_x < 0} {
                set gap $gap_y
                set run [expr {-$gap_x}]
            } else {
                continue
            }
            if {$run <= $run_limit} {
                continue
            }
            incr pairs
            if {$closest eq "" || $gap < $closest} {
                set closest $gap
            }
            if {$gap < $spacing} {
                lappend violations [format "%.2f um apart over %.2f um at (%.2f %.2f)" \
                    [expr {double($gap) / $units}] [expr {double($run) / $units}] \
                    [expr {double($ax1) / $units}] [expr {double($ay1) / $units}]]
            }
        }
    }
    set nearest [expr {$closest eq "" ? "none" : [format "%.2f um" [expr {double($closest) / $units}]]}]
    verdict "TM2.bR" [expr {[llength $violations] == 0}] \
        "$count TopMetal2 shapes, $wide of them 5 um wide or more, $pairs pairs side by side over 50 um, closest $nearest, [llength $violations] under 5 um [lrange $violations 0 2]"
}

proc layout_targets {} {
    set step [setting STEP final]
    set layout [setting LAYOUT ""]
    if {$layout eq ""} {
        error "LAYOUT is not set"
    }
    load_layout $layout
    puts "layout $layout"

    if {$step eq "floorplan"} {
        if {$::level ne "partition"} {
            error "the floorplan targets are the partition's"
        }
        floorplan_targets
        return
    }
    if {$step ne "final"} {
        error "unknown STEP $step"
    }
    if {$::level eq "top"} {
        stacking_targets
    }
    lassign [top_metal_shapes] found rects
    set kinds {}
    foreach item $found {
        dict incr kinds $item
    }
    verdict "no TopMetal2" [expr {[llength $found] == 0}] \
        "[llength $found] shapes on TopMetal2 or TopVia2 [lrange [dict keys $kinds] 0 4]"
    wide_spacing $rects
}

if {[catch layout_targets message]} {
    puts "FAIL  the check could not run: $message"
    exit 1
}
if {$failures > 0} {
    puts "layout_targets: $design, $failures failures"
    exit 1
}
puts "layout_targets: $design passes"
exit 0
