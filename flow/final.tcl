source [file join [file dirname [info script]] settings.tcl]

load_stage 9_detail_route {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# slew and load on the extracted wires
# Global-route estimates put some long nets across the top's channels at a
# sixth of their extracted load, so slew and load are repaired again on the
# routed wires, and the nets of every cell that the repair adds, resizes or
# moves are routed anew.
set rules [file join $platform rcx_patterns.rules]
extract_parasitics -ext_model_file $rules -for_timing
remove_fillers
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 {*}$repair_options
detailed_placement
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        # nets of new buffers have no wire yet and are routed as well
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] 1
    }
}
global_route -end_incremental
puts "electrical repair: [dict size $touched] nets routed anew"
if {[dict size $touched] > 0} {
    detailed_route -output_drc [file join $results 10_final.drc.rpt]
}
filler_placement $fill_cells
global_connect

# antennas
# The router cures what it can with bridges. Any net still over a ratio gets
# diodes, which need room in the rows, so the fill is taken out for the round
# and put back after it.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    remove_fillers
    repair_antenna_ratios 10
    detailed_placement
    detailed_route -output_drc [file join $results 10_final.drc.rpt]
    filler_placement $fill_cells
    global_connect
    incr rounds
}
set antennas [file join $results 10_final.antenna.rpt]
if {[check_antennas -verbose -report_file $antennas] > 0} {
    error "antenna violations left, see $antennas"
}
check_placement

# final files
save_stage 10_final
set final_dir [file join $root build $design final]
file mkdir $final_dir
foreach kind {odb def} {
    file copy -force [file join $results 10_final.$kind] [file join $final_dir final.$kind]
}
write_verilog -remove_cells $fill_cells [file join $final_dir final.v]

extract_parasitics -ext_model_file $rules
write_spef [file join $results 10_final.spef]
file copy -force [file join $results 10_final.spef] [file join $final_dir final.spef]
read_spef [file join $results 10_final.spef]
report_checks -path_delay max -corner slow -group_path_count 10 > [file join $results 10_final.paths.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 > [file join $results 10_final.hold.rpt]
report_stage 10_final
