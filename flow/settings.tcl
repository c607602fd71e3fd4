proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set design [setting DESIGN gsd_partition]
set level [dict get {gsd_partition partition gsd_top top} $design]
set results [file normalize [setting RESULTS_DIR [file join $root build pnr $design]]]
set netlist [setting NETLIST [file join $root build syn $design $design.v]]
set sdc [setting SDC [file join $root constraints $design.sdc]]
set threads [setting THREADS 4]
file mkdir $results

# the layout reads the functional clock with scan_en and test_mode left free,
# at the 125 MHz grade's period: the 100 MHz grade signs the same layouts
set ::env(SIGNOFF_MODE) flow
set layout_period [setting LAYOUT_PERIOD 8]
set ::env(PERIOD) $layout_period
# the grades whose functional endpoints each routed stage reports
set grades {125mhz 8 100mhz 10}

# views
set kit [setting KIT_DIR [file join $root build kit]]
set pdk [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist
set lefs [list \
    [file join $kit sg13g2_tech.lef] \
    [file join $kit sg13g2_stdcell.lef] \
    [file join $pdk sg13g2_sram lef $sram.lef]]
set corner_names {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corner_libs {}
dict for {corner names} $corner_names {
    lassign $names cells memory
    dict set corner_libs $corner [list \
        [file join $kit sg13g2_stdcell_$cells.lib] \
        [file join $pdk sg13g2_sram lib ${sram}_$memory.lib]]
}
set libs [dict get $corner_libs slow]
set corners slow
if {$level eq "top"} {
    set partition_views [setting PARTITION_VIEWS [file join $root build gsd_partition views]]
    lappend lefs [setting PARTITION_LEF [file join $partition_views gsd_partition.lef]]
    set partition_timed 1
    dict for {corner names} $corner_names {
        set partition_lib [file join $partition_views gsd_partition_$corner.lib]
        set partition_timed [expr {$partition_timed && [file exists $partition_lib]}]
        dict lappend corner_libs $corner $partition_lib
    }
    if {!$partition_timed} {
        dict for {corner views} $corner_libs {
            dict set corner_libs $corner [lrange $views 0 end-1]
        }
    }
    set libs [dict get $corner_libs slow]
}
foreach view [concat $lefs {*}[dict values $corner_libs]] {
    if {![file readable $view]} {
        error "missing view $view"
    }
}

# The restricted views already lack the removed cells. The list is barred
# again so that repair never reaches for one, together with cells that only
# the RTL may instantiate. The delay cell is barred as well and freed for
# hold repair alone, because setup and slew repair otherwise take it for a
# small buffer and string 0.7 ns delays along high fanout nets.
set removed_list [file join $root flow kit removed_cells.txt]
set delay_cell sg13g2_dlygate4sd3_1
set diode_cell sg13g2_antennanp
set dont_use [list sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 $diode_cell $delay_cell]
# The top's repair leaves out the two smallest inverters. Its nets run up to
# 4.8 mm, where the estimates read a long wire's load up to half lighter than
# sign-off's extraction, and such an inverter then drives a long wire.
if {$level eq "top"} {
    lappend dont_use sg13g2_inv_1 sg13g2_inv_2
}
set channel [open $removed_list]
foreach line [split [read $channel] \n] {
    set cell [string trim [lindex [split $line #] 0]]
    if {$cell ne ""} {
        lappend dont_use $cell
    }
}
close $channel

# plain fill only, since the decap cells break Metal1 spacing on this kit
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The top's buses run up to 4.5 mm along its west column, where an unbroken
# wire's own resistance breaks the slew limit whatever drives it, so no load
# may lie more than 1.5 mm from its driver there. At 1 mm the top carried 492
# repeaters for length alone, and at 1.5 mm 183, with sign-off's worst slew
# at 2.10 ns against the limit of 2.507 ns. The partition keeps 1 mm. Repair
# is given a tenth less, because it measures its own wire from a driver and
# detailed placement moves the cells after it.
set wire_limit [dict get {partition 1000 top 1500} $level]
set max_wire_length [expr {int(0.9 * $wire_limit)}]

# site, rows and supply straps shared by both levels
set site CoreSite
set site_width 0.48
set row_height 3.78
set die_margin_x 4.8
set die_margin_y 3.78
set tm1_width 2.2
set tm1_pitch 75.6
set tm1_offset 18.9
set signal_layers Metal1-Metal5

# Options that the place and route tool takes beyond OpenROAD's own come
# from a file of the tool's, named by LAYOUT_OPTIONS.
set placement_options {}
set tree_options {}
set repair_options {}
set hold_options {}
set options_file [setting LAYOUT_OPTIONS ""]
if {$options_file ne ""} {
    source $options_file
}

proc read_views {} {
    foreach lef $::lefs {
        read_lef $lef
    }
    foreach lib $::libs {
        read_liberty $lib
    }
}

proc timing_setup {} {
    read_sdc $::sdc
    source [file join $::platform setRC.tcl]
    if {[info procs tool_timing_setup] ne ""} {
        tool_timing_setup
    }
    set_dont_use [get_lib_cells -quiet $::dont_use]
    set_thread_count $::threads
}

# Placement times the slow corner alone, and later stages add the fast one
# for hold.
proc load_stage {stage {corners slow}} {
    set ::corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $::corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db [file join $::results $stage.odb]
    timing_setup
    set_routing_layers -signal $::signal_layers
}

# cells added by repair and the tree join the supply nets here
proc save_stage {stage} {
    if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
        global_connect
    }
    write_db [file join $::results $stage.odb]
    write_def [file join $::results $stage.def]
}

# Routed timing reads the parasitics of sign-off's extraction, one file a
# corner, and reads the constraints again, because the port budgets count from
# the mean clock arrival, which the wires move.
proc read_routed_parasitics {stage} {
    set prefix [file join $::results $stage]
    if {[info procs tool_extract_spef] ne ""} {
        tool_extract_spef $prefix.def $prefix.spef
    } else {
        extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
        write_spef $prefix.spef
    }
    exec python3 [file join $::root scripts spef_corners.py] $prefix.spef $prefix
    foreach corner $::corners {
        read_spef -corner $corner ${prefix}_[lindex [dict get $::corner_names $corner] 0].spef
    }
    read_sdc $::sdc
    set_propagated_clock [all_clocks]
}

# endpoint slacks in the functional mode of each grade, for the comparison
# with sign-off: STAGE.GRADE.endpoints.max and .min
proc report_endpoints {stage} {
    set ::env(SIGNOFF_MODE) func
    set prefix [file join $::results $stage]
    foreach {grade period} $::grades {
        set ::env(PERIOD) $period
        read_sdc $::sdc
        set_propagated_clock [all_clocks]
        report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
            -format end -digits 4 > $prefix.$grade.endpoints.max
        report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
            -format end -digits 4 > $prefix.$grade.endpoints.min
    }
    set ::env(SIGNOFF_MODE) flow
    set ::env(PERIOD) $::layout_period
    read_sdc $::sdc
    set_propagated_clock [all_clocks]
}

# Hold is repaired a little above release 1.0's worst hold slack at each
# level (0.074 ns in the partition, 0.037 ns at the top). The estimates of
# global routing read hold within 0.01 ns of the routed wires at the worst
# end, and after routing the flow times hold within 0.01 ns of sign-off and
# repairs again, so no more is kept. The former margin of 0.1 ns at both
# levels had taken over 300 delay cells at the top. The partition keeps
# 0.095 ns: with 0.09 ns sign-off read +0.088 ns at an output port where the
# flow had read +0.091 ns (run 27), under the derived hold margin of 0.09 ns.
set hold_margin [dict get {partition 0.095 top 0.05} $level]

# In the partition the worst setup paths start at input ports, whose buffers
# hold repair would make delay cells for the other branches of the same net.
# There it keeps setup slack where it can, so that a delay cell goes on the
# branch that needs it: 1.95 ns at 10 ns in release 1.4, which is 0.15 ns in
# the flow's timing of the ports at 8 ns (the partition's constraints).
set hold_setup_margin [dict get {partition 0.15 top 0} $level]

# The flow closes at 8 ns. Recovery before routing gives area and power back
# down to a setup slack of 0.10 ns at each level, 0.05 ns above the grade's
# floor of +0.05 ns at sign-off. Every register-to-register path of the
# 100 MHz grade then has 2 ns more, over release 1.0's floors of 1.851 ns
# (partition) and 1.203 ns (top); the partition's ports keep that floor by
# their flow budget (constraints), and the top's ports have budgets in ns
# that do not move with the period. The estimates of global routing read
# single paths of the top up to 1.6 ns faster than the routed wires, so
# repair after routing takes every path back to that slack on the extracted
# wires, with 0.01 ns more for the difference between the flow's routed
# timing and sign-off's.
set setup_margin [dict get {partition 0.10 top 0.10} $level]
set routed_setup_margin [expr {$setup_margin + 0.01}]

proc repair_hold {margin} {
    unset_dont_use [get_lib_cells $::delay_cell]
    repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin {*}$::hold_options
    set_dont_use [get_lib_cells $::delay_cell]
}

# Repair moves cells along late paths and off sagging rails, and with them
# the loads of tie cells, which it leaves where they stand. A tie cell with a
# load beyond tie_reach goes back to the middle of its loads ahead of the
# stage's legalization. The spares' own ties stay with their clusters.
set tie_reach 60
proc place_ties {} {
    set block [ord::get_db_block]
    set reach [expr {$::tie_reach * [$block getDbUnitsPerMicron]}]
    set placed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found && [$iterm getInst] ne $inst} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        lassign [$inst getLocation] x0 y0
        set farthest [tcl::mathfunc::max {*}[lmap x $xs y $ys {expr {abs($x - $x0) + abs($y - $y0)}}]]
        if {$farthest > $reach} {
            $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            incr placed
        }
    }
    puts "tie cells: $placed placed again beside their loads"
}

proc repair_antenna_ratios {margin} {
    unset_dont_use [get_lib_cells $::diode_cell]
    repair_antennas $::diode_cell -ratio_margin $margin
    set_dont_use [get_lib_cells $::diode_cell]
}

proc report_stage {stage {timed 1}} {
    set report [open [file join $::results $stage.rpt] w]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set lines [list \
        "stage $stage" \
        "cells $cells" \
        [format "cell_area_um2 %.0f" $cell_area] \
        [format "macro_area_um2 %.0f" $macro_area] \
        [format "core_area_um2 %.0f" $core_area] \
        [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
    if {$timed} {
        set early [lindex $::corners end]
        lappend lines [format "wns_ns %.3f" [sta::worst_slack -max -corner slow]]
        lappend lines [format "tns_ns %.3f" [sta::total_negative_slack -max -corner slow]]
        lappend lines [format "hold_wns_ns %.3f ($early)" [sta::worst_slack -min -corner $early]]
    }
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
}
