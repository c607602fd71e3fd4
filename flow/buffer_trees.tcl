# planned trees for constants and for every net of more than eight loads

set tree_fanout 8
set tree_wide_net 64
set tree_ports {scan_en test_mode}
# pF per um, the signal wire of the platform's RC, and 1.2 times the
# half-perimeter of a group for its Steiner length
set tree_wire_cap 0.000173
set tree_wire_factor 1.2
set tree_inverters {sg13g2_inv_1 0.03 sg13g2_inv_2 0.06 sg13g2_inv_4 0.12 sg13g2_inv_8 0.24 sg13g2_inv_16 10}
# A reset net held by a small inverter is one that switching neighbours can
# pulse, so the top's reset trees, which run beside the partitions' buses in
# the columns, take no inverter below sg13g2_inv_8.
set tree_reset_inverters [expr {$level eq "top" ? {sg13g2_inv_8 0.24 sg13g2_inv_16 10} : $tree_inverters}]
set tree_reset 0
set tree_buffers {sg13g2_buf_8 0.5 sg13g2_buf_16 10}

set tree_block [ord::get_db_block]
set tree_db [ord::get_db]
set tree_units [$tree_block getDbUnitsPerMicron]
set tree_serial 0

# Every load of a planned net lies within the reach of its driver, which
# keeps 15% of the wire rule for legalization and routing. Tie cells stand
# within 60 um of their pins, which leaves legalization 40 um of the 100 um allowed.
set tree_reach [expr {round(0.85 * $wire_limit * $tree_units)}]
set tree_tie_reach [expr {round(60 * $tree_units)}]
# A reset leaf net at the top's east column runs beside the egress and
# header buses, so the registers of each leaf there lie within 300 um of
# its inverter.
set tree_leaf_reach [expr {round(300 * $tree_units)}]
set tree_edge [expr {round(10 * $tree_units)}]
if {![info exists tree_columns]} {
    set tree_columns {}
    set tree_windows {}
}
set tree_slots {}
# a window site is wide enough for the largest cell that sizing can choose
set tree_slot_width [[$tree_db findMaster sg13g2_buf_16] getWidth]
set tree_unreached {}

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

# Global placement leaves some cells of the top over the partitions, and
# legalization will take them to the nearer column, so they are taken to be
# there.
proc tree_position {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[tree_region $x] == 2} {
        lassign [tree_window_at $y] left bottom right top
        if {$left eq "" || $x < $left || $x > $right} {
            lassign $::tree_columns west east
            set x [expr {[tree_side $x] ? $east + $::tree_edge : $west - $::tree_edge}]
        }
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

# Loads west and east of the top's partitions are grouped apart, so that
# each column gets its own branch.
proc tree_side {x} {
    if {[llength $::tree_columns] == 0} {
        return 0
    }
    lassign $::tree_columns west east
    return [expr {2 * $x >= $west + $east}]
}

proc tree_groups {items} {
    set groups {}
    foreach side {0 1} {
        set part [lmap item $items {if {[tree_side [lindex $item 0]] == $side} {set item} else continue}]
        if {[llength $part] > 0} {
            lappend groups {*}[tree_split $part [expr {([llength $part] + $::tree_fanout - 1) / $::tree_fanout}]]
        }
    }
    return $groups
}

# region of a point at the top: 0 west column, 1 east column, 2 a channel
proc tree_region {x} {
    if {[llength $::tree_columns] == 0} {
        return 0
    }
    lassign $::tree_columns west east
    if {$x < $west + $::tree_edge} {
        return 0
    }
    if {$x > $east - $::tree_edge} {
        return 1
    }
    return 2
}

proc tree_window_at {y} {
    foreach window $::tree_windows {
        lassign $window left bottom right top
        if {$y >= $bottom && $y <= $top} {
            return $window
        }
    }
    return {}
}

# Path of a wire as pieces {x0 y0 x1 y1 open}. Within a column or the
# partition it is an L. Between the columns it runs through the channel
# whose window makes it shortest, and only the window is open there.
proc tree_path {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set start [tree_region $x0]
    set end [tree_region $x1]
    if {$start == $end && $start != 2} {
        return [list [list $x0 $y0 $x0 $y1 1] [list $x0 $y1 $x1 $y1 1]]
    }
    set window [tree_window_at [expr {$start == 2 ? $y0 : $y1}]]
    if {$start != 2 && $end != 2} {
        set best ""
        foreach candidate $::tree_windows {
            set y [expr {([lindex $candidate 1] + [lindex $candidate 3]) / 2}]
            set length [expr {abs($y0 - $y) + abs($y1 - $y)}]
            if {$best eq "" || $length < $best} {
                set best $length
                set window $candidate
            }
        }
    }
    lassign $window left bottom right top
    set y [expr {($bottom + $top) / 2}]
    lassign $::tree_columns west east
    set west [expr {$west - $::tree_edge}]
    set east [expr {$east + $::tree_edge}]
    set pieces [list [list $x0 $y0 $x0 $y 1]]
    set marks [lsort -integer -unique [list $x0 $x1 \
        {*}[lmap x [list $west $left $right $east] {expr {$x > min($x0, $x1) && $x < max($x0, $x1) ? $x : [continue]}}]]]
    if {$x1 < $x0} {
        set marks [lreverse $marks]
    }
    foreach a [lrange $marks 0 end-1] b [lrange $marks 1 end] {
        set middle [expr {($a + $b) / 2}]
        set open [expr {$middle <= $west || $middle >= $east || ($middle >= $left && $middle <= $right)}]
        lappend pieces [list $a $y $b $y $open]
    }
    lappend pieces [list $x1 $y $x1 $y1 1]
    return $pieces
}

proc tree_length {from to} {
    set length 0
    foreach piece [tree_path $from $to] {
        lassign $piece x0 y0 x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# The farthest open point of the path within the reach, or with mouth set the
# last one before the path enters a channel.
proc tree_point {from to reach {mouth 0}} {
    set last $from
    set travelled 0
    foreach piece [tree_path $from $to] {
        lassign $piece x0 y0 x1 y1 open
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {!$open && ($mouth || $travelled + $length >= $reach)} {
            return $last
        }
        if {$open && $travelled + $length >= $reach} {
            set share [expr {$length > 0 ? double($reach - $travelled) / $length : 0.0}]
            return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
        }
        incr travelled $length
        if {$open} {
            set last [list $x1 $y1]
        }
    }
    return $to
}

# A cell is centred on its point. In a channel window it takes the next free
# site of the row nearest the point and is fixed there, since the window
# must hold these repeaters and nothing that legalization brings.
proc tree_put {inst x y} {
    set master [$inst getMaster]
    set width [$master getWidth]
    if {[tree_region $x] != 2} {
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        return
    }
    set window [tree_window_at $y]
    if {[llength $window] == 0} {
        error "tree cell [$inst getName] in a channel outside its window"
    }
    lassign $window left bottom right top
    set rows {}
    foreach row [$::tree_block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMin] <= $left && [$box xMax] >= $right} {
            lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
        }
    }
    set site [[[lindex $rows 0 1] getSite] getWidth]
    foreach entry [lsort -integer -index 0 $rows] {
        set row [lindex $entry 1]
        set key [$row getName]
        set free [expr {[dict exists $::tree_slots $key] ? [dict get $::tree_slots $key] : $left}]
        if {$free + $::tree_slot_width <= $right} {
            $inst setOrient [$row getOrient]
            $inst setLocation $free [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            dict set ::tree_slots $key [expr {$free + $::tree_slot_width + $site}]
            return
        }
    }
    error "channel window at y [expr {$y / double($::tree_units)}] um is full"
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
    tree_put $inst $x $y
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
    dict set ::tree_new [$inst getName] 1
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
    set ::tree_new {}
    set origin [tree_position [expr {[string match *dbBTerm* $driver] ? $driver : [tree_output $driver]}]]
    set items [lmap sink $sinks {concat [tree_position $sink] [list $sink [tree_pin_cap $sink]]}]
    set leaves [tree_groups $items]
    if {$::tree_reset} {
        set leaves [concat {*}[lmap group $leaves {expr {[tree_side [lindex $group 0 0]] ? [tree_fit $group $::tree_leaf_reach] : [list $group]}}]]
    }
    set counts [lmap side {0 1} {llength [lmap group $leaves {if {[tree_side [lindex $group 0 0]] == $side} {set group} else continue}]}]
    set levels 1
    set cells [llength $leaves]
    while {[tcl::mathop::+ {*}$counts] > $::tree_fanout} {
        set counts [lmap count $counts {expr {($count + $::tree_fanout - 1) / $::tree_fanout}}]
        incr cells [tcl::mathop::+ {*}$counts]
        incr levels
    }
    set root_cell [expr {$cells >= 4}]
    set top [expr {$levels + $root_cell}]
    for {set level 1} {$level <= $top} {incr level} {
        set buffer [expr {$level == $top && $top % 2 == 1}]
        set sizes [expr {$buffer ? $::tree_buffers : ($::tree_reset ? $::tree_reset_inverters : $::tree_inverters)}]
        if {$level == $top && $root_cell} {
            set groups [list $items]
        } elseif {$level == 1} {
            set groups $leaves
        } else {
            set groups [tree_groups $items]
        }
        set next {}
        set share [expr {$level == $top ? 1.0 : 0.0}]
        foreach group $groups {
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
    tree_spread $root $origin
    dict for {name unused} $::tree_new {
        tree_size [$::tree_block findInst $name]
    }
    return $top
}

# Cells of a tree are pulled along their path toward the driver, top level
# first, until each lies within the reach, with 20 um to spare for the
# offset of the input pin. Fixed loads of a held net that
# are still out of reach get repeaters.
proc tree_spread {net origin} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![dict exists $::tree_new [$inst getName]]} {
            continue
        }
        set position [tree_position $iterm]
        set output [tree_output $inst]
        if {[tree_length $origin $position] > $::tree_reach && !($::tree_reset && [tree_leaf $output])} {
            tree_put $inst {*}[tree_point $origin $position [expr {$::tree_reach - 2 * $::tree_edge}]]
        }
        tree_spread [$output getNet] [tree_position $output]
    }
    if {$net in $::tree_nets} {
        tree_repeat $net $origin
    }
}

# A reset tree's last cells stay at the centre of their registers, and the
# net above them gets repeaters instead, because a long net into reset pins
# is one that switching neighbours can pulse.
proc tree_leaf {output} {
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [dict exists $::tree_new [[$iterm getInst] getName]]} {
            return 0
        }
    }
    return 1
}

proc tree_loads {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [concat [tree_position $iterm] [list $iterm [tree_pin_cap $iterm]]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend items [concat [tree_position $bterm] [list $bterm [tree_pin_cap $bterm]]]
        }
    }
    return $items
}

# Loads out of reach are gathered by column and by direction, and each
# gathering gets a buffer at the reach along its path, again from there until
# every load is in reach. With mouth set the first buffer stands where the
# path leaves the driver's column, so that the driver's own net stays within
# the column and open to repair.
proc tree_repeat {net origin {mouth 0} {depth 0}} {
    lassign $origin x0 y0
    set region [tree_region $x0]
    set clusters {}
    foreach item [tree_loads $net] {
        lassign $item x y
        if {[tree_length $origin [list $x $y]] <= $::tree_reach} {
            continue
        }
        if {[tree_region $x] != $region} {
            set key across
        } elseif {abs($x - $x0) >= abs($y - $y0)} {
            set key [expr {$x > $x0 ? "east" : "west"}]
        } else {
            set key [expr {$y > $y0 ? "north" : "south"}]
        }
        dict lappend clusters $key $item
    }
    if {[dict size $clusters] > 0 && $depth >= 8} {
        lappend ::tree_unreached [list [$net getName] "loads out of reach after $depth repeaters"]
        return
    }
    dict for {key group} $clusters {
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
        set point [tree_point $origin $centre $::tree_reach $mouth]
        if {[tree_length $origin $point] < $::tree_edge} {
            set point [tree_point $origin $centre $::tree_reach]
        }
        if {[tree_length $origin $point] < $::tree_edge} {
            lappend ::tree_unreached [list [$net getName] "no open point on the path to its $key loads"]
            continue
        }
        set load [tree_load [concat $group [list [concat $point {{} 0}]]]]
        set inst [lindex [tree_cell $group [tree_master $::tree_buffers $load] repeater {*}$point] 2]
        [tree_input $inst] connect $net
        set output [tree_output $inst]
        tree_repeat [$output getNet] [tree_position $output] 0 [expr {$depth + 1}]
    }
}

# each tree cell sized for the pins and wire of its placed net
proc tree_size {inst} {
    set master [[$inst getMaster] getName]
    set sizes [expr {[string match sg13g2_inv_* $master] ? ($::tree_reset ? $::tree_reset_inverters : $::tree_inverters) : $::tree_buffers}]
    set output [tree_output $inst]
    set items [concat [list [concat [tree_position $output] {{} 0}]] [tree_loads [$output getNet]]]
    set wanted [tree_master $sizes [tree_load $items]]
    if {$wanted ne $master} {
        $inst swapMaster [$::tree_db findMaster $wanted]
    }
}

# groups halved until every item lies within the reach of their centre
proc tree_fit {group reach} {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set far 0
    foreach item $group {
        set far [expr {max($far, abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y))}]
    }
    if {[llength $group] == 1 || $far <= $reach} {
        return [list $group]
    }
    set halves [tree_split $group 2]
    return [concat [tree_fit [lindex $halves 0] $reach] [tree_fit [lindex $halves 1] $reach]]
}

# one tie cell for each group of at most tree_fanout loads, beside them
proc tree_ties {tie sinks} {
    set master [[$tie getMaster] getName]
    set items [lmap sink $sinks {concat [tree_position $sink] [list $sink 0]}]
    set groups {}
    foreach group [tree_groups $items] {
        lappend groups {*}[tree_fit $group $::tree_tie_reach]
    }
    set old [[tree_output $tie] getNet]
    foreach group $groups {
        tree_driver $group $master tie
    }
    odb::dbInst_destroy $tie
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    return [llength $groups]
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
        if {[string match *dbBTerm* $sink]} {
            continue
        }
        if {[[[$sink getInst] getMaster] isBlock]} {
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
    set wanted [expr {$count > $tree_fanout || $tie}]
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

# Every other net with loads in both columns of the top crosses through a
# channel window on repeaters, which are held with their nets. Repair would
# otherwise buffer such a net over a partition, and legalization would pull
# the buffer back into a column.
set tree_reset 0
set tree_held [dict create {*}[concat {*}[lmap net $tree_nets {list $net 1}]]]
set tree_crossing 0
if {[llength $tree_columns] > 0} {
    foreach net [$tree_block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [dict exists $tree_held $net]} {
            continue
        }
        set origin ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set origin [tree_position $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set origin [tree_position $bterm]
            }
        }
        set loads [tree_loads $net]
        if {$origin eq "" || [llength $loads] == 0 || [tree_is_clock [lmap item $loads {lindex $item 2}]]} {
            continue
        }
        set from [tree_region [lindex $origin 0]]
        set across 0
        foreach item $loads {
            set to [tree_region [lindex $item 0]]
            if {$to != $from && $to != 2 && $from != 2} {
                set across 1
            }
        }
        if {$across} {
            tree_repeat $net $origin 1
            incr tree_crossing
        }
    }
}
foreach entry $tree_unreached {
    puts "buffer trees: net [lindex $entry 0] out of reach, [lindex $entry 1]"
}
if {[llength $tree_unreached] > 0} {
    error "[llength $tree_unreached] planned nets with loads out of reach"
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
set repeaters [llength [lsearch -all [lmap inst $tree_cells {$inst getName}] repeater_*]]
puts "buffer trees: $tree_count trees of [expr {[llength $tree_cells] - $tie_count - $repeaters}] cells, $tie_count tie cells, $tree_removed buffers removed"
puts "buffer trees: $repeaters repeaters, $tree_crossing nets across the channels"
