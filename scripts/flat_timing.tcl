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

proc flat_timing {} {
    set mode [input SIGNOFF_MODE]
    set corner [input SIGNOFF_CORNER]
    set report [input FLAT_REPORT]

    # views
    foreach lib [input FLAT_LIBS] {
        read_liberty [readable $lib]
    }
    read_verilog [readable [input FLAT_PARTITION_NETLIST]]
    read_verilog [readable [input FLAT_TOP_NETLIST]]
    # A missing partition module would otherwise become an empty black box.
    link_design -no_black_boxes gsd_top

    set partitions [get_cells -quiet -filter "ref_name == gsd_partition" *]
    set names [lsort [lmap cell $partitions {get_full_name $cell}]]
    if {$names ne {u_part0 u_part1 u_part2 u_part3}} {
        error "the top holds the partitions {$names}, u_part0 to u_part3 expected"
    }
    foreach cell $partitions {
        if {[$cell is_leaf]} {
            error "[get_full_name $cell] was linked as a leaf cell, not as the partition netlist"
        }
    }

    # parasitics before the constraints, so that the port budgets count from the extracted tree
    read_spef [readable [input FLAT_TOP_SPEF]]
    set partition_spef [readable [input FLAT_PARTITION_SPEF]]
    foreach name $names {
        read_spef -path $name $partition_spef
    }

    set ::clock_tree_built 1
    read_sdc [readable [input FLAT_SDC]]
    set_propagated_clock [all_clocks]

    # Drivers without a load (unused SRAM outputs, tie buffers) carry no
    # parasitics and are not counted.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        error "no count of unannotated drivers in the annotation report"
    }
    set unannotated {}
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] != 1} {
            error "cannot find the unannotated driver $name"
        }
        set loads 0
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
            if {[[$iterator next] is_load]} {
                incr loads
            }
        }
        $iterator finish
        if {$loads > 0} {
            lappend unannotated $name
        }
    }

    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set endpoints [sta::endpoint_count]

    # paths across the partition edges, for the record
    set boundary [get_pins [lmap name $names {string cat $name /*}]]
    set crossing {}
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            error "no $side path crosses a partition edge"
        }
        lappend crossing [sta::time_sta_ui [[lindex $ends 0] slack]]
    }
    with_output_to_variable checks {check_setup -verbose -unconstrained_endpoints}
    set unconstrained 0
    if {[string trim $checks] ne ""} {
        if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $checks -> unconstrained]} {
            error "cannot read the unconstrained endpoint report: [string range $checks 0 200]"
        }
    }

    set channel [open $report w]
    puts $channel "flat timing of gsd_top with u_part0 to u_part3, mode $mode, corner $corner"
    puts $channel ""
    puts $channel "$listed drivers without parasitics, [llength $unannotated] of them with loads [lrange $unannotated 0 9]"
    puts $channel $checks
    close $channel
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $report
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $report

    set verdict [expr {$setup >= 0.0 && $hold >= 0.0 && $unconstrained == 0 && [llength $unannotated] == 0 ? "PASS" : "FAIL"}]
    set summary [format "flat_timing %s %s: setup %.3f ns, hold %.3f ns (across partition edges %.3f and %.3f), %d endpoints, %d unconstrained, %d unannotated drivers: %s" \
        $mode $corner $setup $hold {*}$crossing $endpoints $unconstrained [llength $unannotated] $verdict]
    set channel [open $report a]
    puts $channel $summary
    close $channel
    puts $summary
    return [expr {$verdict eq "PASS"}]
}

if {[catch flat_timing passed]} {
    puts "flat_timing: FAIL, the check could not run: $passed"
    exit 1
}
exit [expr {$passed ? 0 : 1}]
