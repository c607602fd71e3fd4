source [file join [file dirname [info script]] settings.tcl]

load_stage 3_power_grid

# Placement is timed but leaves the netlist alone. Buffers come from the
# planned trees and from repair after it, not from repairs inside placement.
global_placement -timing_driven -keep_resize_below_overflow 0 -density [setting PLACE_DENSITY 0.6] {*}$placement_options
estimate_parasitics -placement

# Without a timing view of the partition the top's paths into it are
# untimed, so its gaps are only reported.
set gaps [file join $results 4_global_place.setup.rpt]
check_setup -verbose > $gaps
if {[file size $gaps] > 0} {
    if {$level eq "top" && !$partition_timed} {
        puts "untimed ends while the partition has no timing view, see $gaps"
    } else {
        error "constraint gaps, see $gaps"
    }
}

save_stage 4_global_place
report_stage 4_global_place
