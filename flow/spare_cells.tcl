# Spare clusters for metal-only changes. Sourced by the detailed placement
# stage once the design's cells are legal, so that each spare takes a free
# site by query and is fixed there.

set spare_block [ord::get_db_block]
set spare_units [$spare_block getDbUnitsPerMicron]
set spare_lib [lindex [[ord::get_db] getLibs] 0]

# cluster contents
set spare_kinds {
    sg13g2_sdfrbpq_1 1
    sg13g2_buf_8 1
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_dlygate4sd3_1 1
    sg13g2_or2_1 2
    sg13g2_and2_1 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_inv_2 2
}
# The top's clusters carry no delay cell: twelve of them would take the
# spares' share of the top's cell leakage from 1.35% to 1.51%, over 1.5%.
if {$level eq "top"} {
    dict unset spare_kinds sg13g2_dlygate4sd3_1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# Reach is measured from a standard cell's centre to the centre of the
# cluster's box. The allowance covers the cluster's own extent and the
# free sites it finds.
set spare_reach [dict get {partition 300.0 top 450.0} $level]
set spare_allowance 30.0

proc spare_um {value} {
    expr {double($value) / $::spare_units}
}

proc spare_dbu {value} {
    expr {round($value * $::spare_units)}
}

# Clusters go in the partition's logic band between its two memory rows,
# and in the top's west and east columns over the height of the core. An
# area is {name left bottom right top}.
set core [$spare_block getCoreArea]
set spare_areas {}
if {$level eq "top"} {
    set parts [lmap inst [$spare_block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
    set west_edge [tcl::mathfunc::min {*}[lmap box $parts {$box xMin}]]
    set east_edge [tcl::mathfunc::max {*}[lmap box $parts {$box xMax}]]
    lappend spare_areas [list west [$core xMin] [$core yMin] $west_edge [$core yMax]]
    lappend spare_areas [list east $east_edge [$core yMin] [$core xMax] [$core yMax]]
} else {
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set below {}
    set above {}
    foreach inst [$spare_block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {[$box yMax] < $middle} {
                lappend below [$box yMax]
            } else {
                lappend above [$box yMin]
            }
        }
    }
    if {[llength $below] == 0 || [llength $above] == 0} {
        error "spare cells: no memory row below or above the band"
    }
    lappend spare_areas [list band [$core xMin] [tcl::mathfunc::max {*}$below] [$core xMax] [tcl::mathfunc::min {*}$above]]
}

# Clusters stand in a line along the longer side of each area, at its
# middle. With half the shorter side h and an effective reach r, one
# cluster covers a length of 2 * sqrt(r^2 - h^2) of the line.
set spare_targets {}
set reach [expr {$spare_reach - $spare_allowance}]
foreach area $spare_areas {
    lassign $area name x0 y0 x1 y1
    set width [spare_um [expr {$x1 - $x0}]]
    set height [spare_um [expr {$y1 - $y0}]]
    set along_x [expr {$width >= $height}]
    set long [expr {$along_x ? $width : $height}]
    set half [expr {($along_x ? $height : $width) / 2.0}]
    if {$half >= $reach} {
        error "spare cells: area $name is [format %.1f [expr {2 * $half}]] um across, wider than twice the reach"
    }
    set cover [expr {2.0 * sqrt($reach * $reach - $half * $half)}]
    set count [expr {int(ceil($long / $cover))}]
    puts [format "spare cells: area %s %.1f um by %.1f um, %d clusters at a reach of %.0f um less %.0f" \
        $name $width $height $count $spare_reach $spare_allowance]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {($index + 0.5) * $long / $count}]
        if {$along_x} {
            set x [expr {$x0 + [spare_dbu $along]}]
            set y [expr {($y0 + $y1) / 2}]
        } else {
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {$y0 + [spare_dbu $along]}]
        }
        lappend spare_targets [list $name $x $y]
    }
}

# free intervals of every row, from the placed instances and the blockages
set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    dict set spare_rows [$row getName] [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
}
proc spare_occupy {x0 y0 x1 y1} {
    dict for {name entry} $::spare_rows {
        lassign $entry row rx0 ry0 rx1 ry1 used
        if {$y1 <= $ry0 || $y0 >= $ry1 || $x1 <= $rx0 || $x0 >= $rx1} {
            continue
        }
        lappend used [list $x0 $x1]
        dict set ::spare_rows $name [list $row $rx0 $ry0 $rx1 $ry1 $used]
    }
}
foreach inst [$spare_block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    spare_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    spare_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The site of a row nearest to x where a cell of the given width fits.
proc spare_fit {name width x left right} {
    lassign [dict get $::spare_rows $name] row rx0 ry0 rx1 ry1 used
    set site [[$row getSite] getWidth]
    set lo [expr {max($rx0, $left)}]
    set hi [expr {min($rx1, $right)}]
    set gaps {}
    set start $lo
    foreach span [lsort -integer -index 0 $used] {
        lassign $span u0 u1
        if {$u0 > $start} {
            lappend gaps [list $start [expr {min($u0, $hi)}]]
        }
        set start [expr {max($start, $u1)}]
    }
    lappend gaps [list $start $hi]
    set best ""
    foreach gap $gaps {
        lassign $gap g0 g1
        set first [expr {$rx0 + (($g0 - $rx0 + $site - 1) / $site) * $site}]
        set last [expr {$rx0 + (($g1 - $width - $rx0) / $site) * $site}]
        if {$last < $first} {
            continue
        }
        set want [expr {$rx0 + round(double($x - $width / 2 - $rx0) / $site) * $site}]
        set at [expr {min(max($want, $first), $last)}]
        if {$best eq "" || abs($at + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
            set best $at
        }
    }
    return $best
}

# The free site nearest to (x, y) within the area's columns.
proc spare_place {inst x y left right} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set rows {}
    dict for {name entry} $::spare_rows {
        lassign $entry row rx0 ry0 rx1 ry1
        if {$ry1 - $ry0 == $height} {
            lappend rows [list [expr {abs(($ry0 + $ry1) / 2 - $y)}] $name]
        }
    }
    set best ""
    foreach item [lsort -integer -index 0 $rows] {
        lassign $item dy name
        if {$best ne "" && $dy >= [lindex $best 0]} {
            break
        }
        set at [spare_fit $name $width $x $left $right]
        if {$at eq ""} {
            continue
        }
        lassign [dict get $::spare_rows $name] row rx0 ry0
        set distance [expr {hypot($at + $width / 2 - $x, $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name $at $ry0 [$row getOrient]]
        }
    }
    if {$best eq ""} {
        error "spare cells: no free site for [$inst getName]"
    }
    lassign $best distance name at ry0 orient
    $inst setOrient $orient
    $inst setLocation $at $ry0
    $inst setPlacementStatus FIRM
    spare_occupy $at $ry0 [expr {$at + $width}] [expr {$ry0 + $height}]
}

# clusters
set spare_count 0
set spare_cluster 0
foreach target $spare_targets {
    lassign $target name x y
    lassign [lsearch -inline -index 0 $spare_areas $name] - left - right
    set tag [format c%02d $spare_cluster]
    set members {}
    dict for {cell count} $spare_kinds {
        set master [$spare_lib findMaster $cell]
        if {$master eq "NULL"} {
            error "spare cells: no master $cell"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $spare_block $master spare_${tag}_[string range $cell 7 end]_$index]
            spare_place $inst $x $y $left $right
            lappend members $inst
        }
    }

    # Every input is tied low, the flip-flop's clock, reset and scan pins
    # too, so its output stays at 0 and it is on no chain.
    set inputs {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set tie_master [$spare_lib findMaster $spare_tie]
    for {set first 0; set index 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout; incr index} {
        set group [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]]
        set tie [odb::dbInst_create $spare_block $tie_master spare_${tag}_[string range $spare_tie 7 end]_$index]
        set boxes [lmap iterm $group {[$iterm getInst] getBBox}]
        set cx [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2}]
        spare_place $tie $cx $cy $left $right
        set net [odb::dbNet_create $spare_block spare_${tag}_tie_$index]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach iterm $group {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend members $tie
    }

    # Gates and ties are kept from repair and removal. The flip-flop is left
    # free, since a held flip-flop stops the clock tree builder.
    foreach inst $members {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    incr spare_count [llength $members]
    incr spare_cluster
}
puts "spare cells: $spare_cluster clusters of $spare_count cells"
