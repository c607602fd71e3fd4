# planned trees for constants and for every net of more than eight loads

set tree_fanout 8
set tree_wide_net 64
set tree_ports {scan_en test_mode}
# pF per um, the signal wire of the platform's RC, and 1.2 times the
# half-perimeter of a group for its Steiner length
set tree_wire_cap 0.000173
set tree_wire_factor 1.2
set tree_inverters {sg13g2_inv_1 0.03 sg13g2_inv_2 0.06 sg13g2_inv_4 0.12 sg13g2_inv_8 0.24 sg13g2_inv_16 10}
set tree_reset 0
set tree_buffers {sg13g2_buf_8 0.5 sg13g2_buf_16 10}

set tree_block [ord::get_db_block]
set tree_db [ord::get_db]
set tree_units [$tree_block getDbUnitsPerMicron]
set tree_serial 0

# A buffer of the netlist is part of a tree unless it stands at a port.
proc tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
            return 0
        }
    }
    return 1
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# loads of a net through its buffers, and the buffers
proc tree_walk {net} {
    set sinks {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[tree_buffer $inst]} {
                lappend buffers $inst
                set next [[tree_output $inst] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $buffers]
}

proc tree_position {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc tree_pin_cap {term} {
    if {[string match *dbBTerm* $term]} {
        return 0.010
    }
    set cell [[[$term getInst] getMaster] getName]
    set pin [[$term getMTerm] getName]
    set lib_pin [get_lib_pins -quiet $cell/$pin]
    if {[llength $lib_pin] == 0} {
        return 0.005
    }
    return [get_property [lindex $lib_pin 0] capacitance]
}

# Groups of at most tree_fanout loads, split along the longer side of their
# box, with as few groups as the count allows.
proc tree_split {items groups} {
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set count [llength $items]
    set left_groups [expr {$groups / 2}]
    set right_groups [expr {$groups - $left_groups}]
    set left [expr {int(round(double($count) * $left_groups / $groups))}]
    set left [expr {max($left, $count - $::tree_fanout * $right_groups)}]
    set left [expr {min($left, $::tree_fanout * $left_groups)}]
    return [concat \
        [tree_split [lrange $items 0 [expr {$left - 1}]] $left_groups] \
        [tree_split [lrange $items $left end] $right_groups]]
}

proc tree_master {sizes load} {
    foreach {master limit} $sizes {
        if {$load <= $limit} {
            return $master
        }
    }
    return $master
}

proc tree_connect {term net} {
    $term disconnect
    $term connect $net
}

# One new driver with its own net for a group, placed at the group's centre,
# or at a share of the way from there to another point.
proc tree_driver {group master prefix {toward {}} {share 0.0}} {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
    set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    if {[llength $toward] == 2} {
        set x [expr {int($x + $share * ([lindex $toward 0] - $x))}]
        set y [expr {int($y + $share * ([lindex $toward 1] - $y))}]
    }
    return [tree_cell $group $master $prefix $x $y]
}

proc tree_cell {group master prefix x y} {
    while {[$::tree_block findInst ${prefix}_$::tree_serial] ne "NULL" || [$::tree_block findNet ${prefix}_${::tree_serial}_net] ne "NULL"} {
        incr ::tree_serial
    }
    set name ${prefix}_$::tree_serial
    incr ::tree_serial
    set inst [odb::dbInst_create $::tree_block [$::tree_db findMaster $master] $name]
    set net [odb::dbNet_create $::tree_block ${name}_net]
    [tree_output $inst] connect $net
    foreach item $group {
        tree_connect [lindex $item 2] $net
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus PLACED
    # A tree net into the memories or the partitions stays open to repair. The
    # memories' pins have a slew limit of their own and need hold delay cells,
    # and the top's nets into the partitions run up to 4.8 mm along the west
    # column and need repeaters.
    if {$prefix ne "tree" || ![tree_reaches_block [lmap item $group {lindex $item 2}]]} {
        lappend ::tree_nets $net
    }
    if {$::tree_reset} {
        lappend ::tree_reset_nets $net
    }
    lappend ::tree_cells $inst
    return [list $x $y $inst]
}

proc tree_load {group} {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::tree_units}]
    set load [expr {$::tree_wire_factor * $span * $::tree_wire_cap}]
    foreach item $group {
        set load [expr {$load + [lindex $item 3]}]
    }
    return $load
}

proc tree_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

# Levels of inverters, fanout 8 each. A tree of four cells or more gets a
# root cell beside the driver as well, an inverter where the levels are odd
# and a buffer where they are even. A smaller tree has its level nearest the
# root of buffers where the levels are odd, and there these stand beside the
# driver. Either way the driver's own wire stays short, so repair adds
# nothing to it, and the cells beside the driver are sized for the wires to
# their loads.
proc tree_build {root driver sinks} {
    set origin [tree_position [expr {[string match *dbBTerm* $driver] ? $driver : [tree_output $driver]}]]
    set items [lmap sink $sinks {concat [tree_position $sink] [list $sink [tree_pin_cap $sink]]}]
    set levels 0
    set cells 0
    for {set count [llength $items]} {$count > $::tree_fanout} {incr cells $count} {
        set count [expr {($count + $::tree_fanout - 1) / $::tree_fanout}]
        incr levels
    }
    set root_cell [expr {$cells >= 4}]
    set top [expr {$levels + $root_cell}]
    for {set level 1} {$level <= $top} {incr level} {
        set buffer [expr {$level == $top && $top % 2 == 1}]
        set sizes [expr {$buffer ? $::tree_buffers : $::tree_inverters}]
        set groups [expr {([llength $items] + $::tree_fanout - 1) / $::tree_fanout}]
        set next {}
        set share [expr {$level == $top ? 1.0 : 0.0}]
        foreach group [tree_split $items $groups] {
            set load [tree_load [expr {$level == $top ? [concat $group [list [concat $origin {{} 0}]]] : $group}]]
            lassign [tree_driver $group [tree_master $sizes $load] tree $origin $share] x y inst
            set input [tree_input $inst]
            set cap [get_property [lindex [get_lib_pins [[$inst getMaster] getName]/[[$input getMTerm] getName]] 0] capacitance]
            lappend next [list $x $y $input $cap]
        }
        set items $next
    }
    foreach item $items {
        tree_connect [lindex $item 2] $root
    }
    lappend ::tree_nets $root
    return $top
}

# one tie cell for each group of at most tree_fanout loads, beside them
proc tree_ties {tie sinks} {
    set master [[$tie getMaster] getName]
    set items [lmap sink $sinks {concat [tree_position $sink] [list $sink 0]}]
    set groups [expr {([llength $items] + $::tree_fanout - 1) / $::tree_fanout}]
    set old [[tree_output $tie] getNet]
    foreach group [tree_split $items $groups] {
        tree_driver $group $master tie
    }
    odb::dbInst_destroy $tie
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    return $groups
}

proc tree_is_clock {sinks} {
    foreach sink $sinks {
        if {![string match *dbBTerm* $sink] && [[$sink getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc tree_reaches_block {sinks} {
    foreach sink $sinks {
        if {![string match *dbBTerm* $sink] && [[[$sink getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc tree_reaches_reset {sinks} {
    foreach sink $sinks {
        if {![string match *dbBTerm* $sink] && [[$sink getMTerm] getName] eq "RESET_B"} {
            return 1
        }
    }
    return 0
}

# a test control's net, at its port or behind the port's buffer
proc tree_named {net driver} {
    set nets [list $net]
    if {![string match *dbBTerm* $driver]} {
        set input [tree_input $driver]
        if {$input ne "" && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
        }
    }
    foreach port $::tree_ports {
        set bterm [$::tree_block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] in $nets} {
            return 1
        }
    }
    return 0
}

# roots: nets driven by a port or by a cell that is not a tree buffer
set tree_roots {}
foreach net [$tree_block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![tree_buffer [$iterm getInst]]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        lappend tree_roots [list $net $driver]
    }
}

set tree_nets {}
set tree_reset_nets {}
set tree_cells {}
set tree_count 0
set tie_count 0
set tree_removed 0
foreach root $tree_roots {
    lassign $root net driver
    lassign [tree_walk $net] sinks buffers
    set count [llength $sinks]
    set tie [expr {![string match *dbBTerm* $driver] && [string match sg13g2_tie* [[$driver getMaster] getName]]}]
    if {$count == 0 || (!$tie && [tree_is_clock $sinks])} {
        continue
    }
    set named [tree_named $net $driver]
    set tree_reset [expr {!$tie && [tree_reaches_reset $sinks]}]
    set wanted [expr {$count > $tree_fanout || ($tie && [llength $buffers] > 0)}]
    if {!$wanted} {
        continue
    }

    set emptied {}
    foreach buffer $buffers {
        lappend emptied [[tree_output $buffer] getNet]
        odb::dbInst_destroy $buffer
        incr tree_removed
    }
    foreach sink $sinks {
        tree_connect $sink $net
    }
    foreach old $emptied {
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    if {$tie} {
        incr tie_count [tree_ties $driver $sinks]
    } else {
        set levels [tree_build $net $driver $sinks]
        incr tree_count
        if {$count > $tree_wide_net || $named} {
            puts [format "buffer tree: %s, %d loads, %d levels" [$net getName] $count $levels]
        }
    }
}

# The nets of the reset trees keep twice the spacing from their neighbours,
# which keeps the crosstalk that reaches a reset pin low.
create_ndr -name reset_tree -width *1 -spacing *2
foreach net $tree_reset_nets {
    assign_ndr -ndr reset_tree -net [$net getName]
}

# later repair leaves the planned nets and cells as they are
foreach net $tree_nets {
    $net setDoNotTouch 1
}
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}
puts "buffer trees: $tree_count trees of [expr {[llength $tree_cells] - $tie_count}] cells, $tie_count tie cells, $tree_removed buffers removed"
