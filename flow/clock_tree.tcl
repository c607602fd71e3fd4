source [file join [file dirname [info script]] settings.tcl]

load_stage 6_detail_place {slow fast}

# The memories' read paths need their clock well ahead of the registers'
# (specification, Budgets). The tree leaves their clock pins on its upper
# levels, since the skew bound of the tree options lets it leave them
# unbalanced, and this stage ends on a check that they are early enough.
set memory_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $sram"] \
    -filter "name == A_CLK || name == B_CLK"]
set memory_lead [setting MEMORY_CLOCK_LEAD 0.5]

# The Liberty fanout limit of 8 holds on the clock too, so leaf clusters
# keep to 8 sinks.
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 {*}$tree_options
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival once the tree stands, so
# the constraints are read again on the tree's wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]

repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
if {[llength $memory_clocks] > 0} {
    set registers [get_cells -filter "is_sequential == 1 && ref_name != $sram && ref_name !~ *lgcp*"]
    set arrivals [lsort -real [lmap pin [get_pins -of_objects $registers -filter "name == CLK"] {
        get_property $pin arrival_max_rise
    }]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set latest [tcl::mathfunc::max {*}[lmap pin $memory_clocks {get_property $pin arrival_max_rise}]]
    set lead [expr {$median - $latest}]
    puts [format "memory clock: latest memory clock pin %.3f ns, median register %.3f ns, lead %.3f ns (at least %.3f)" \
        $latest $median $lead $memory_lead]
    if {$lead < $memory_lead} {
        error [format "memory clock lead %.3f ns is under %.3f ns" $lead $memory_lead]
    }
}
report_clock_skew -corner slow > [file join $results 7_clock_tree.skew.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 > [file join $results 7_clock_tree.hold.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 > [file join $results 7_clock_tree.paths.rpt]

save_stage 7_clock_tree
report_stage 7_clock_tree
