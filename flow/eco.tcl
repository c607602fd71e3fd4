source [file join [file dirname [info script]] settings.tcl]

# The change of release 1.4 on the routed base, in metal alone: spares found
# by query take the new logic, and only the nets whose pins change are routed
# again. No cell is added, moved, removed or resized, and the fill stays.
set base [setting ECO_BASE [file join $root build pnr $design 10_final.odb]]
set base_netlist [setting ECO_BASE_NETLIST [file join $root build $design final final.v]]
set final_dir [setting ECO_FINAL [file join $root build ${design}_eco final]]
file mkdir $final_dir

set ::corners {slow fast}
define_corners {*}$::corners
foreach corner $::corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $base
timing_setup
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# placement and connections of the base, for the plan
set dump [file join $results eco.dump]
set channel [open $dump w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    puts $channel [format "I %s %s %.3f %.3f" [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        puts $channel "P [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
    }
}
# setup slack at the inputs of the cells that drive register inputs, for
# the plan's choice of the input that a new term joins
estimate_parasitics -placement
foreach inst [$block getInsts] {
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$d getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set name "[$driver getName]/[[$input getMTerm] getName]"
                puts $channel "S [$driver getName] [[$input getMTerm] getName] [get_property [get_pins $name] slack_max]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        puts $channel "B [$bterm getName] [[$bterm getNet] getName]"
    }
}
if {$level eq "top"} {
    set parts [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
    puts $channel [format "E %.3f %.3f" [expr {[tcl::mathfunc::min {*}[lmap box $parts {$box xMin}]] / 1000.0}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $parts {$box xMax}]] / 1000.0}]]
}
close $channel

# the nets that the change reads, found by simulation of the base netlist
set found [file join $results eco.found]
exec python3 [file join $root scripts eco_nets.py] --netlist $base_netlist \
    --liberty [file join $kit sg13g2_stdcell_typ_1p20V_25C.lib] \
    --targets [file join $root flow $level eco_targets.txt] --out $found >@ stdout
set edits [file join $results eco.edits.tcl]
exec python3 [file join $root scripts eco_plan.py] --level $design --dump $dump --found $found \
    --edits $edits --map [file join $final_dir .. eco_map.txt] \
    --chains [file join $root build pnr $design scan_chains.txt] --chains-out [file join $results scan_chains.txt] >@ stdout

proc eco_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $inst_name"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
    }

    # Spares, their ties and the planned trees are held against repair; the
    # hold is lifted for the edit and set again.
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# edits and routing
set cells_before [llength [$block getInsts]]
global_route -start_incremental
source $edits
foreach name $eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# The detailed router may also move wires of nets that share routing space
# with the touched nets. Those are the nets with a global-routing guide on
# the same layer in a routing cell that a touched net's guide covers, and
# with the touched nets they bound the nets rerouted. A guide spans whole
# routing cells, so the narrowest side of a guide gives the cell's size.
set bin 0
foreach name $eco_touched {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        set side [expr {min([$box dx], [$box dy])}]
        if {$side > 0 && ($bin == 0 || $side < $bin)} {
            set bin $side
        }
    }
}
if {$bin == 0} {
    error "eco: the touched nets have no guides"
}
set shared {}
foreach name $eco_touched {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                dict set shared $layer,$x,$y 1
            }
        }
    }
}
set neighbours 0
foreach net [$block getNets] {
    if {[lsearch -exact $eco_touched [$net getName]] >= 0} {
        continue
    }
    set found 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        for {set x [expr {[$box xMin] / $bin}]} {!$found && $x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {!$found && $y <= [$box yMax] / $bin} {incr y} {
                set found [dict exists $shared $layer,$x,$y]
            }
        }
        if {$found} {
            break
        }
    }
    incr neighbours $found
}
puts [format "eco: %d nets touched, %d nets share their routing cells of %.2f um, bound on nets rerouted %d" \
    [llength $eco_touched] $neighbours [expr {double($bin) / [$block getDbUnitsPerMicron]}] [expr {[llength $eco_touched] + $neighbours}]]

detailed_route -output_drc [file join $results 10_final.drc.rpt]
global_connect
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
puts "eco: [llength $eco_touched] nets routed anew"

set antennas [file join $results 10_final.antenna.rpt]
if {[check_antennas -verbose -report_file $antennas] > 0} {
    error "eco: antenna violations, see $antennas"
}
check_placement

# final files
save_stage 10_final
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
