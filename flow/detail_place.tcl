source [file join [file dirname [info script]] settings.tcl]

load_stage 5_scan_stitch

# every port that switches meets a buffer first
buffer_ports

source [file join $root flow buffer_trees.tcl]

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length {*}$repair_options
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    > [file join $results 6_detail_place.paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $results 6_detail_place.limits.rpt]

save_stage 6_detail_place
report_stage 6_detail_place
