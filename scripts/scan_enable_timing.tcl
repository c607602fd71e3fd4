source [file join [file dirname [info script]] spares.tcl]

# whether a pin's net is a spare tie net: a spare tie cell drives it and it
# reaches spares alone
proc on_spare_tie {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
        return 0
    }
    set ties 0
    foreach other [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $other]
        set kind [spare_kind [get_full_name $cell] [get_property $cell ref_name]]
        if {$kind eq ""} {
            return 0
        }
        incr ties [expr {$kind eq "tielo"}]
    }
    return [expr {$ties == 1}]
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

proc scan_enable_timing {} {
    set design [input SCAN_DESIGN]
    set corner [input SIGNOFF_CORNER]
    set report [input SCAN_REPORT]
    set ::env(SIGNOFF_MODE) shift

    # views
    foreach lib [input SCAN_LIBS] {
        read_liberty [readable $lib]
    }
    foreach netlist [input SCAN_NETLISTS] {
        read_verilog [readable $netlist]
    }
    link_design -no_black_boxes $design

    # parasitics, the partition copies under their instance paths
    read_spef [readable [input SCAN_SPEF]]
    set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == gsd_partition" *] {get_full_name $cell}]]
    if {$design eq "gsd_top" && $partitions ne {u_part0 u_part1 u_part2 u_part3}} {
        error "the top holds the partitions {$partitions}, u_part0 to u_part3 expected"
    }
    foreach name $partitions {
        read_spef -path $name [readable [input SCAN_PARTITION_SPEF]]
    }

    set ::clock_tree_built 1
    read_sdc [readable [input SCAN_SDC]]
    set_propagated_clock [all_clocks]

    # the scan enable pin of every scan flop; the clock gates' SCE pins take
    # test_mode, and a spare flop's is tied low
    set enable_pins {}
    set spare_pins 0
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"] {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
        if {[spare_kind [get_full_name $cell] [get_property $cell ref_name]] ne "" && [on_spare_tie $pin]} {
            incr spare_pins
        } else {
            lappend enable_pins {*}$pin
        }
    }
    if {[llength $enable_pins] == 0} {
        error "no scan flop with an SCE pin in $design"
    }
    set fanout {}
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        dict set fanout [get_full_name [$path pin]] 1
    }
    set reached [llength [lmap pin $enable_pins {expr {[dict exists $fanout [get_full_name $pin]] ? 1 : [continue]}}]]

    set slack {}
    foreach side {max min} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "no timed $side path starts at scan_en"
        }
        lappend slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    }
    lassign $slack setup hold

    set channel [open $report w]
    puts $channel "scan_en timing of $design in shift, corner $corner"
    close $channel
    report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 3 >> $report
    report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 3 >> $report

    set total [llength $enable_pins]
    set verdict [expr {$setup >= 0.0 && $hold >= 0.0 && $reached == $total ? "PASS" : "FAIL"}]
    set summary [format "scan_enable_timing %s %s: setup %.3f ns, hold %.3f ns, %d of %d SCE pins timed from scan_en, %d spare flops' SCE pins on spare tie nets left out: %s" \
        $design $corner $setup $hold $reached $total $spare_pins $verdict]
    set channel [open $report a]
    puts $channel $summary
    close $channel
    puts $summary
    return [expr {$verdict eq "PASS"}]
}

if {[catch scan_enable_timing passed]} {
    puts "scan_enable_timing: FAIL, the check could not run: $passed"
    exit 1
}
exit [expr {$passed ? 0 : 1}]
