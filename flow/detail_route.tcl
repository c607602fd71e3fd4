source [file join [file dirname [info script]] settings.tcl]

load_stage 8_global_route {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# fill goes in before the router
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc [file join $results 9_detail_route.drc.rpt]
check_antennas

save_stage 9_detail_route

read_routed_parasitics 9_detail_route
report_checks -path_delay max -corner slow -group_path_count 10 > [file join $results 9_detail_route.paths.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 > [file join $results 9_detail_route.hold.rpt]
report_stage 9_detail_route
