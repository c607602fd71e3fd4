source [file join [file dirname [info script]] settings.tcl]

load_stage 2_scan_swap

source [file join $root flow $level power_grid.tcl]
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_power_grid
report_stage 3_power_grid 0
