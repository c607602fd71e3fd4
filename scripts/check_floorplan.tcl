source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [setting STAGE 6_detail_place]
set def [setting CHECK_DEF [file join $results $stage.def]]
set limits [file join $root signoff $design.limits.toml]
source [file join $root flow $level scan.tcl]
source [file join $root scripts spares.tcl]

set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc limit {text key} {
    if {![regexp -line "^\\s*$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
        error "no $key in the limits file"
    }
    return $value
}

proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    set sides {}
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box yMax] == [$die yMax]} { lappend sides north }
    return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "none"}]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [center [[$iterm getInst] getBBox]]
    }
    return [list $x $y]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# driver and loads of a net as {name point}, a port by its box centre
proc net_pins {net} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [list [pin_name $iterm] [pin_point $iterm]]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list [pin_name $iterm] [pin_point $iterm]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [list [$bterm getName] [center [$bterm getBBox]]]
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list [$bterm getName] [center [$bterm getBBox]]]
        }
    }
    return [list $driver $loads]
}

proc farthest {driver loads} {
    set far -1
    set name ""
    foreach load $loads {
        set reach [distance [lindex $driver 1] [lindex $load 1]]
        if {$reach > $far} {
            set far $reach
            set name [lindex $load 0]
        }
    }
    return [list $far $name]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate\w*)_} [[$inst getMaster] getName]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Follows a net forward through buffers and inverters, and through a
# hardened block from its scan_in[i] to its scan_out[i], and returns the SCD
# pins, blocks and output ports that it reaches. The scan wire on the way is
# counted from each driving scan pin to the next scan pin, so the buffers in
# between add nothing to it.
proc scan_loads {net origin} {
    set found {}
    set wire 0
    set queue [list [list $net $origin]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net origin
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found port [$bterm getName]
                if {[string match scan_out* [$bterm getName]]} {
                    set wire [expr {$wire + [distance $origin [center [$bterm getBBox]]]}]
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found flop $inst
                set wire [expr {$wire + [distance $origin [center [$iterm getBBox]]]}]
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $origin]
                    }
                }
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                set output [$inst findITerm scan_out\[$bit\]]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend found block [list [$inst getName] $bit]
                    set wire [expr {$wire + [distance $origin [center [$iterm getBBox]]]}]
                    lappend queue [list [$output getNet] [center [$output getBBox]]]
                }
            }
        }
    }
    return [list $found $wire]
}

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
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# leakage of each cell kind, from the typical Liberty of the cells
proc cell_leakage {} {
    set file [file join $::kit sg13g2_stdcell_typ_1p20V_25C.lib]
    if {![file readable $file]} {
        error "cannot read $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set leakage {}
    set name ""
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> found]} {
            set name $found
        } elseif {$name ne "" && [regexp {^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set leakage $name $value
            set name ""
        }
    }
    if {[dict size $leakage] == 0} {
        error "no cell leakage in $file"
    }
    return $leakage
}

# Every standard cell of the partition, or of each of the top's columns,
# lies within the reach of a spare cluster's centre, and the spares keep
# under their shares of the level's cell area and leakage.
proc spare_checks {block macros} {
    set reach [expr {$::level eq "partition" ? 300.0 : 450.0}]
    set clusters {}
    set spare_area 0.0
    set spare_leakage 0.0
    set design_area 0.0
    set design_leakage 0.0
    set leakage [cell_leakage]
    set design_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set name [$master getName]
        if {![dict exists $leakage $name]} {
            error "no leakage for $name"
        }
        if {[string match spare_* [$inst getName]]} {
            if {![regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
                error "spare [$inst getName] names no cluster"
            }
            dict lappend clusters $cluster [$inst getBBox]
            set spare_area [expr {$spare_area + $area}]
            set spare_leakage [expr {$spare_leakage + [dict get $leakage $name]}]
        } else {
            lappend design_cells $inst
            set design_area [expr {$design_area + $area}]
            set design_leakage [expr {$design_leakage + [dict get $leakage $name]}]
        }
    }
    if {[dict size $clusters] == 0} {
        verdict "spare reach" 0 "no spare cells"
        return
    }
    set centres {}
    dict for {cluster boxes} $clusters {
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        dict set centres $cluster [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }

    # the top's columns lie west and east of the partitions; the channel
    # windows between them hold repeaters and are not reached
    # The partition's logic band lies between its two memory rows; the
    # cells beside the rows' ends are counted apart.
    set west 0
    set east 0
    set outside 0
    if {$::level eq "top"} {
        set west [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
        set east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
    } else {
        set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
        set band_bottom [tcl::mathfunc::max {*}[lmap inst $macros {expr {[[$inst getBBox] yMax] < $middle ? [[$inst getBBox] yMax] : [continue]}}]]
        set band_top [tcl::mathfunc::min {*}[lmap inst $macros {expr {[[$inst getBBox] yMin] > $middle ? [[$inst getBBox] yMin] : [continue]}}]]
    }
    set worst 0.0
    set worst_cell ""
    set counted 0
    foreach inst $design_cells {
        lassign [center [$inst getBBox]] x y
        if {$::level eq "top" && $x > $west && $x < $east} {
            continue
        }
        if {$::level eq "partition" && ($y < $band_bottom || $y > $band_top)} {
            incr outside
            continue
        }
        incr counted
        set nearest ""
        dict for {cluster point} $centres {
            if {$::level eq "top" && ([lindex $point 0] < $west) != ($x < $west)} {
                continue
            }
            set distance [microns [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest eq ""} {
            set nearest inf
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
    }
    set where [expr {$::level eq "top" ? "of the columns" : "of the band"}]
    verdict "spare reach" [expr {$worst <= $reach}] [format \
        "%d clusters, every one of %d standard cells %s within %.1f um of a cluster in its column, the farthest %s, limit %.0f um" \
        [dict size $centres] $counted $where $worst $worst_cell $reach]
    if {$outside > 0} {
        puts "info  spare reach: $outside cells beside the ends of the memory rows, outside the band, not counted"
    }
    set area_share [expr {100.0 * $spare_area / ($spare_area + $design_area)}]
    set leakage_share [expr {100.0 * $spare_leakage / ($spare_leakage + $design_leakage)}]
    verdict "spare area" [expr {$area_share <= 2.0}] [format \
        "%.0f um2 of spares, %.2f%% of %.0f um2 of cells, limit 2%%" $spare_area $area_share [expr {$spare_area + $design_area}]]
    verdict "spare leakage" [expr {$leakage_share <= 1.5}] [format \
        "%.2f nW of spares, %.2f%% of %.3f uW of the cells' typical Liberty leakage, limit 1.5%%" \
        [expr {$spare_leakage / 1000.0}] $leakage_share [expr {($spare_leakage + $design_leakage) / 1e6}]]
}

proc check {} {
    foreach lef $::lefs {
        read_lef $lef
    }
    if {![file readable $::def]} {
        error "cannot read $::def"
    }
    read_def $::def
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set channel [open $::limits]
    set limits_text [read $channel]
    close $channel

    set spares [spare_state $block]
    set unused [dict get $spares unused]
    puts "info  spares: [spare_summary $spares]"

    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } else {
            lappend cells $inst
        }
    }

    # size and utilization
    set core_width [microns [$core dx]]
    set core_height [microns [$core dy]]
    set area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[dict exists $unused [$inst getName]]} {
            set spare_area [expr {$spare_area + $cell_area}]
        } elseif {![$master isFiller]} {
            set area [expr {$area + $cell_area}]
        }
    }
    set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
    if {$::level eq "partition"} {
        verdict utilization [expr {abs($utilization - 52.0) <= 6.0}] \
            [format "%.1f%% of the core, target 52%% within 6 points, %.0f um2 of unused spares left out" \
                $utilization $spare_area]
        set ratio [expr {$core_width / $core_height}]
        verdict aspect [expr {$ratio >= 1.8 && $ratio <= 2.2}] \
            [format "core %.2f by %.2f um, width over height %.2f, target 2" $core_width $core_height $ratio]
    } else {
        puts [format "info  utilization: %.1f%% of the core" $utilization]
    }

    # macros
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set illegal {}
    foreach inst $macros {
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend illegal "[$inst getName] outside the core"
        }
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend illegal "[$inst getName] off the manufacturing grid"
        }
        if {![$inst isFixed]} {
            lappend illegal "[$inst getName] not fixed"
        }
        foreach other $macros {
            if {$other ne $inst && [overlaps $box [[$other getBBox] xMin] [[$other getBBox] yMin] [[$other getBBox] xMax] [[$other getBBox] yMax]]} {
                lappend illegal "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    verdict "macro placement" [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 2]"

    if {$::level eq "partition"} {
        set halo 20.0
        verdict "macro count" [expr {[llength $macros] == 5}] "[llength $macros] memories, 5 expected"
        set core_middle [lindex [center $core] 1]
        set band_bottom [$core yMin]
        set band_top [$core yMax]
        foreach inst $macros {
            set box [$inst getBBox]
            set name [$inst getName]
            set south [expr {[lindex [center $box] 1] < $core_middle}]
            set pin_y 0.0
            set pins 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    set pin_y [expr {$pin_y + [lindex [center [$iterm getBBox]] 1]}]
                    incr pins
                }
            }
            if {$pins == 0} {
                error "$name has no signal pins"
            }
            set facing_north [expr {$pin_y / $pins > [lindex [center $box] 1]}]
            verdict "orientation $name" [expr {$facing_north == $south}] \
                "[$inst getOrient], pins face [expr {$facing_north ? "north" : "south"}], [expr {$south ? "south" : "north"}] row"
            set against [expr {$south ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
            verdict "core edge $name" $against "the memory lies against the [expr {$south ? "south" : "north"}] core edge"

            set reach [expr {round($halo * [$block getDbUnitsPerMicron])}]
            if {$south} {
                set keep_out [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + $reach}]]
                set band_bottom [expr {max($band_bottom, [$box yMax])}]
            } else {
                set keep_out [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMax]]
                set band_top [expr {min($band_top, [$box yMin])}]
            }
            set intruders [lmap cell $cells {
                expr {[overlaps [$cell getBBox] {*}$keep_out] ? [$cell getName] : [continue]}
            }]
            verdict "halo $name" [expr {[llength $intruders] == 0}] \
                "[llength $intruders] cells within $halo um toward the band [lrange $intruders 0 2]"
        }
    } else {
        set parts [lsort [lmap inst $macros {$inst getName}]]
        verdict "partition count" [expr {$parts eq {u_part0 u_part1 u_part2 u_part3}}] $parts
        set previous ""
        foreach name $parts {
            set inst [$block findInst $name]
            verdict "orientation $name" [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient], unmirrored expected"
            if {$previous ne ""} {
                set above [$previous getBBox]
                set below [$inst getBBox]
                set gap [microns [expr {[$above yMin] - [$below yMax]}]]
                verdict "channel above $name" [expr {$gap > 0 && $gap <= 40.0}] [format "%.2f um, at most 40" $gap]
                set logic [lmap cell $cells {
                    set master [$cell getMaster]
                    expr {[overlaps [$cell getBBox] [$below xMin] [$below yMax] [$below xMax] [$above yMin]]
                        && ![is_buffer $cell] && ![$master isFiller] && [$master getType] ne "CORE_ANTENNACELL"
                        ? [$cell getName] : [continue]}
                }]
                verdict "repeaters above $name" [expr {[llength $logic] == 0}] \
                    "[llength $logic] cells other than repeaters in the channel [lrange $logic 0 2]"
            }
            set previous $inst
        }
    }

    # pin sides
    if {$::level eq "partition"} {
        set sides {
            west {clk rst_n scan_en test_mode scan_in* scan_out* in_* up_* st_* mem_* bad_*}
            east {out_*}
        }
    } else {
        set sides {
            west {in0_* in1_* in2_* in3_* in_hdr_*}
            east {out0_* out1_* out2_* out3_* out_hdr_*}
            south {ring_in_* ring_out_* clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}
        }
    }
    set misplaced {}
    set unlisted {}
    set outside {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set expected ""
        dict for {side patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set expected $side
                }
            }
        }
        if {$expected eq ""} {
            lappend unlisted $name
            continue
        }
        if {[edge_of $bterm] ne $expected} {
            lappend misplaced "$name ([edge_of $bterm], $expected expected)"
        }
        set y [lindex [center [$bterm getBBox]] 1]
        if {$::level eq "partition" && ($y < $band_bottom || $y > $band_top)} {
            lappend outside $name
        }
        if {$::level eq "top" && [regexp {^(in|out)(\d)_} $name -> kind part]} {
            set box [[$block findInst u_part$part] getBBox]
            if {$y < [$box yMin] || $y > [$box yMax]} {
                lappend outside $name
            }
        }
    }
    verdict "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins on a wrong edge [lrange $misplaced 0 3]"
    verdict "pin list" [expr {[llength $unlisted] == 0}] "[llength $unlisted] pins without a side [lrange $unlisted 0 3]"
    verdict "pin height" [expr {[llength $outside] == 0}] \
        "[llength $outside] pins outside the span of their logic [lrange $outside 0 3]"

    # scan chains
    # unused spare flops are on no chain
    set chains [expr {$::level eq "partition" ? 8 : 10}]
    set scan_flops {}
    set unchained {}
    foreach cell $cells {
        if {[$cell findITerm SCD] eq "NULL"} {
            continue
        }
        set name [$cell getName]
        if {[dict exists $unused $name]} {
            lappend unchained $name
        } else {
            dict set scan_flops $name 0
        }
    }

    # At the top, each pass through a partition adds the length of that
    # partition chain, as the partition's stitch reports it.
    set inside {}
    if {$::level eq "top"} {
        set report [file join $::partition_results scan_chains.txt]
        if {![file readable $report]} {
            error "cannot read $report"
        }
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
                continue
            }
            set fields [split $line \t]
            if {[llength $fields] < 5 || ![string is integer -strict [lindex $fields 0]] \
                    || ![string is integer -strict [lindex $fields 2]]} {
                error "unparsed line in $report: $line"
            }
            dict set inside [lindex $fields 0] [lrange $fields 1 2]
        }
        close $channel
        if {[dict size $inside] == 0} {
            error "no chains in $report"
        }
    }

    set lengths {}
    set passes {}
    set total_wire 0
    for {set index 0} {$index < $chains} {incr index} {
        set scan_in [$block findBTerm scan_in\[$index\]]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            verdict "chain $index" 0 "scan_in\[$index\] is missing or drives nothing"
            continue
        }
        set net [$scan_in getNet]
        set origin [center [$scan_in getBBox]]
        set length 0
        set own 0
        set crossed 0
        set wire 0
        set clocks {}
        set last ""
        set result "runs into nothing"
        while 1 {
            lassign [scan_loads $net $origin] loads hops
            set wire [expr {$wire + $hops}]
            set unreported ""
            foreach {kind item} $loads {
                if {$kind ne "block"} {
                    continue
                }
                lassign $item name bit
                dict incr passes "$name $bit"
                if {![dict exists $inside $bit]} {
                    set unreported "passes $name scan_in\[$bit\], a chain that the partition does not report"
                    continue
                }
                lassign [dict get $inside $bit] clock_pin inner
                incr length $inner
                incr crossed
                dict set clocks [clock_port [[$block findInst $name] findITerm $clock_pin]] 1
                set last $name
            }
            if {$unreported ne ""} {
                set result $unreported
                break
            }
            set flops [lmap {kind item} $loads {expr {$kind eq "flop" ? $item : [continue]}}]
            set ports [lmap {kind item} $loads {expr {$kind eq "port" ? $item : [continue]}}]
            if {[llength $flops] > 1} {
                set result "forks into [llength $flops] scan inputs after $length flops"
                break
            }
            if {[llength $flops] == 0} {
                if {"scan_out\[$index\]" in $ports} {
                    set result ok
                } elseif {[llength $ports] > 0} {
                    set result "ends on [lindex $ports 0]"
                }
                break
            }
            set flop [lindex $flops 0]
            set name [$flop getName]
            if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
                set result "meets $name twice or outside the scan flops"
                break
            }
            dict set scan_flops $name 1
            incr length
            incr own
            set last $name
            dict set clocks [clock_port [$flop findITerm CLK]] 1
            set net [[$flop findITerm Q] getNet]
            set origin [center [[$flop findITerm Q] getBBox]]
        }
        set synchronizer 0
        foreach pattern $::synchronizer_first_stages {
            if {[string match $pattern $last]} {
                set synchronizer 1
            }
        }
        if {$result eq "ok" && [dict size $clocks] > 1} {
            set result "mixes the clocks [dict keys $clocks]"
        }
        if {$result eq "ok" && $synchronizer} {
            set result "ends on the synchronizer stage $last"
        }
        set scan_out [$block findBTerm scan_out\[$index\]]
        if {$result eq "ok" && [llength [[$scan_out getNet] getBTerms]] > 1} {
            set result "shares its net with [lmap bterm [[$scan_out getNet] getBTerms] {$bterm getName}]"
        }
        set parts [expr {$crossed > 0 ? " ($own at the top and $crossed partition chains)" : ""}]
        verdict "chain $index" [expr {$result eq "ok"}] [format "scan_in\[%d\] to scan_out\[%d\]: %s, %d flops%s, clock %s, scan wire %.0f um" \
            $index $index $result $length $parts [dict keys $clocks] [microns $wire]]
        if {$length > 0 && [dict size $clocks] == 1} {
            dict lappend lengths [dict keys $clocks] $length
        }
        set total_wire [expr {$total_wire + $wire}]
    }
    set loose [dict keys [dict filter $scan_flops value 0]]
    verdict "chain cover" [expr {[llength $loose] == 0}] [string cat \
        "[llength $loose] of [dict size $scan_flops] scan flops on no chain" \
        [expr {[llength $loose] ? " [lrange $loose 0 2]" : ""}] \
        ", [llength $unchained] unused spare flops left out"]
    puts [format "info  scan wire: %.0f um from scan inputs and Q pins to SCD pins and scan outputs" [microns $total_wire]]

    # every partition chain is passed once, and together the partition
    # chains hold every scan flop of the partition
    if {$::level eq "top"} {
        set faults {}
        foreach inst $macros {
            foreach bit [dict keys $inside] {
                set count [expr {[dict exists $passes "[$inst getName] $bit"] ? [dict get $passes "[$inst getName] $bit"] : 0}]
                if {$count != 1} {
                    lappend faults "[$inst getName] chain $bit passed $count times"
                }
            }
        }
        set expected [expr {[llength $macros] * [dict size $inside]}]
        verdict "partition chains" [expr {[llength $faults] == 0}] \
            "[expr {$expected - [llength $faults]}] of $expected passed once [lrange $faults 0 2]"

        set layout [file join $::partition_results 10_final.def]
        if {![file readable $layout]} {
            error "cannot read $layout"
        }
        set channel [open $layout]
        set text [read $channel]
        close $channel
        set start [string first "\nCOMPONENTS " $text]
        set end [string first "\nEND COMPONENTS" $text $start]
        if {$start < 0 || $end < 0} {
            error "no COMPONENTS section in $layout"
        }
        set components [string range $text $start $end]
        set partition_flops 0
        set partition_spares 0
        set scan_masters {}
        # The partition's own floorplan check holds its spare flops to the
        # spare state, so here they are known by name.
        foreach {- name master} [regexp -all -inline {\n\s*-\s+(\S+)\s+(\S+)} $components] {
            if {[string match spare_* $name]} {
                continue
            }
            if {![dict exists $scan_masters $master]} {
                set found [[ord::get_db] findMaster $master]
                dict set scan_masters $master [expr {$found ne "NULL" && [$found findMTerm SCD] ne "NULL"}]
            }
            if {[dict get $scan_masters $master] && [spare_kind $name $master] ne ""} {
                incr partition_spares
            } else {
                incr partition_flops [dict get $scan_masters $master]
            }
        }
        set threaded 0
        dict for {bit figures} $inside {
            incr threaded [lindex $figures 1]
        }
        set flat [expr {[dict size $scan_flops] + [llength $macros] * $partition_flops}]
        set covered [expr {[dict size $scan_flops] - [llength $loose] + [llength $macros] * $threaded}]
        verdict "flat chain cover" [expr {$covered == $flat && [llength $faults] == 0}] \
            "$covered of $flat scan flops of the flat block on the chains, [dict size $scan_flops] at the top and [llength $macros] x $partition_flops in the partitions, besides [llength $macros] x $partition_spares spare flops in the partitions"
    }

    # The longest chain of a clock sets its shift time, so it may be at most
    # 2% above an even share of the clock's flops.
    dict for {clock figures} $lengths {
        set total [tcl::mathop::+ {*}$figures]
        set share [expr {double($total) / [llength $figures]}]
        set longest [tcl::mathfunc::max {*}$figures]
        set bound [expr {1.02 * $share}]
        verdict "chain balance $clock" [expr {$longest <= $bound}] [format \
            "longest %d of %d chains, even share %.1f of %d flops, bound %.1f, shortest %d" \
            $longest [llength $figures] $share $total $bound [tcl::mathfunc::min {*}$figures]]
    }

    spare_checks $block $macros

    # layers
    set top_layer [limit $limits_text top_layer]
    set supply_layer [limit $limits_text top_supply_layer]
    verdict "signal layers" [expr {[lindex [split $::signal_layers -] end] eq $top_layer}] \
        "the flow routes signals on $::signal_layers, the limit is $top_layer"
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    set high_pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
                    lappend high_pins [$bterm getName]
                }
                if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $supply_layer} {
                    lappend high_pins "[$bterm getName] on [$layer getName]"
                }
            }
        }
    }
    verdict "pin layers" [expr {[llength $high_pins] == 0}] \
        "[llength $high_pins] signal pins above $top_layer or supply pins off $supply_layer [lrange $high_pins 0 3]"

    set grid_layers {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict incr grid_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set stray [lmap layer [dict keys $grid_layers] {expr {$layer in {Metal1 Metal5 TopMetal1} ? [continue] : $layer}}]
    verdict "grid layers" [expr {[llength $stray] == 0 && [dict exists $grid_layers TopMetal1]}] \
        "straps on [lsort [dict keys $grid_layers]], only Metal1, Metal5 and TopMetal1 allowed"

    set channel [open $::def]
    set text [read $channel]
    close $channel
    set nets_section ""
    regexp {\nNETS .*?\nEND NETS} $text nets_section
    set routed_layers {}
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $nets_section] {
        dict set routed_layers $layer 1
    }
    set high_wires [lmap layer [dict keys $routed_layers] {
        set found [$tech findLayer $layer]
        expr {$found ne "NULL" && [$found getRoutingLevel] > $top_level ? $layer : [continue]}
    }]
    # Placed stages have no signal wires, so the item is only judged once routed.
    if {[dict size $routed_layers] > 0} {
        verdict "wire layers" [expr {[llength $high_wires] == 0}] \
            "signal wires on [lsort [dict keys $routed_layers]], nothing above $top_layer"
    } elseif {[regexp {route|final} $::stage]} {
        verdict "wire layers" 0 "no signal wires at the routed stage $::stage"
    } else {
        puts "not checked  wire layers: no signal wires at stage $::stage"
    }

    if {$::stage ne "10_final"} {
        puts "not checked  wire rule, tie cells, columns: only at stage 10_final"
        return
    }
    routed_checks $block $macros
}

proc read_explained {file} {
    if {![file readable $file]} {
        error "cannot read $file"
    }
    set explained {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S.*)$} $line -> design net reason]} {
            error "unparsed line in $file: $line"
        }
        if {$design eq $::design} {
            dict set explained $net $reason
        }
    }
    close $channel
    return $explained
}

proc net_kind {driver} {
    set name [lindex [split [lindex $driver 0] /] 0]
    if {[string match tree_* $name]} {
        return tree
    }
    if {[string match tie_* $name]} {
        return tie
    }
    if {[regexp {^(rebuffer|max_length|max_cap|load_slew|fanout|split|hold|wire|clone|gain)\d+$} $name]} {
        return repair
    }
    return other
}

proc routed_checks {block macros} {
    set units [$block getDbUnitsPerMicron]

    # wire rule
    # Clock nets are the tree builder's and are left out. The limit is the
    # layout's own wire length limit of the level.
    set limit [expr {$::wire_limit * $units}]
    set explained [read_explained [setting LONG_NETS_EXPLAINED [file join $::root signoff long_nets.explained]]]
    set nets 0
    set long {}
    set longest {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [net_pins $net] driver loads
        if {$driver eq "" || [llength $loads] == 0} {
            continue
        }
        incr nets
        lassign [farthest $driver $loads] far load
        set kind [net_kind $driver]
        if {![dict exists $longest $kind] || $far > [lindex [dict get $longest $kind] 1]} {
            dict set longest $kind [list [$net getName] $far]
        }
        if {$far > $limit} {
            lappend long [list [$net getName] $far [lindex $driver 0] $load]
        }
    }
    set long [lsort -real -decreasing -index 1 $long]
    set failing {}
    set accepted 0
    foreach item $long {
        lassign $item name far driver load
        set figure [format "%.1f um from %s to %s" [expr {$far / double($units)}] $driver $load]
        if {[dict exists $explained $name]} {
            puts "explained  $name: $figure, [dict get $explained $name]"
            dict unset explained $name
            incr accepted
        } else {
            puts "  over  $name: $figure"
            lappend failing $name
        }
    }
    set stale [dict keys $explained]
    set kinds {}
    foreach kind {tree tie repair other} {
        if {[dict exists $longest $kind]} {
            lassign [dict get $longest $kind] name far
            set over [llength [lmap item $long {expr {[net_kind [list [lindex $item 2]]] eq $kind ? 1 : [continue]}}]]
            lappend kinds [format "%s %s %.0f um (%d over)" $kind $name [expr {$far / double($units)}] $over]
        }
    }
    set detail [format "%d of %d signal nets have a load over %d um from their driver, %d of them explained, longest %s" \
        [llength $long] $nets $::wire_limit $accepted [join $kinds ", "]]
    if {[llength $stale] > 0} {
        append detail ", [llength $stale] explained nets within the limit or missing [lrange $stale 0 2]"
    }
    verdict "wire rule" [expr {[llength $failing] == 0 && [llength $stale] == 0}] $detail

    # tie cells
    set tie_reach 100.0
    set tie_pins 8
    set ties 0
    set faults {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
            continue
        }
        incr ties
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [net_pins [$iterm getNet]] driver loads
            set driver [list [pin_name $iterm] [pin_point $iterm]]
            lassign [farthest $driver $loads] far load
            set far [expr {$far / double($units)}]
            if {$far > $tie_reach || [llength $loads] > $tie_pins} {
                lappend faults [list [$inst getName] $far [llength $loads] $load]
            }
        }
    }
    set faults [lsort -real -decreasing -index 1 $faults]
    foreach item $faults {
        puts [format "  tie  %s: %d pins, farthest %.1f um (%s)" {*}[lreplace $item 1 2 [lindex $item 2] [lindex $item 1]]]
    }
    verdict "tie cells" [expr {[llength $faults] == 0}] [format \
        "%d of %d tie cells with a load over %.0f um away or over %d pins %s" \
        [llength $faults] $ties $tie_reach $tie_pins [lmap item [lrange $faults 0 2] {lindex $item 0}]]

    # columns
    # West and east are taken from the partitions' edges, so cells in the
    # channels belong to neither column.
    if {$::level ne "top"} {
        return
    }
    set west [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
    set east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
    set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set sides {}
        foreach iterm [$net getITerms] {
            set x [lindex [center [[$iterm getInst] getBBox]] 0]
            if {$x < $west} {
                dict lappend sides west [pin_name $iterm]
            } elseif {$x > $east} {
                dict lappend sides east [pin_name $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            set x [lindex [center [$bterm getBBox]] 0]
            if {$x < $west} {
                dict lappend sides west [$bterm getName]
            } elseif {$x > $east} {
                dict lappend sides east [$bterm getName]
            }
        }
        if {[dict exists $sides west] && [dict exists $sides east]} {
            lappend crossing [$net getName]
            puts [format "  across  %s: %d west pins (%s) and %d east pins (%s)" [$net getName] \
                [llength [dict get $sides west]] [lindex [dict get $sides west] 0] \
                [llength [dict get $sides east]] [lindex [dict get $sides east] 0]]
        }
    }
    verdict columns [expr {[llength $crossing] == 0}] [format \
        "%d signal nets join the west column (x under %.2f um) and the east column (x over %.2f um) %s" \
        [llength $crossing] [expr {$west / double($units)}] [expr {$east / double($units)}] [lrange $crossing 0 3]]
}

if {[catch check message]} {
    puts "FAIL  check could not run: $message"
    exit 1
}
if {$failures > 0} {
    puts "check_floorplan: $failures failures in $def"
    exit 1
}
puts "check_floorplan: $design passes"
exit 0
