source [file join [file dirname [info script]] settings.tcl]

load_stage 6_detail_place {slow fast}

# The memories are clocked about 0.5 ns ahead of the registers, which gives
# their read paths that time and covers part of their hold need. A negative
# latency on their clock pins asks the tree for that much earlier delivery.
set memory_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $sram"] \
    -filter "name == A_CLK || name == B_CLK"]
if {[llength $memory_clocks] > 0} {
    set_clock_latency -0.5 $memory_clocks
}

# The Liberty fanout limit of 8 holds on the clock too, so leaf clusters
# keep to 8 sinks.
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 {*}$tree_options
set_propagated_clock [all_clocks]

# port budgets count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -corner slow > [file join $results 7_clock_tree.skew.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 > [file join $results 7_clock_tree.hold.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 > [file join $results 7_clock_tree.paths.rpt]

save_stage 7_clock_tree
report_stage 7_clock_tree
