source [file join [file dirname [info script]] settings.tcl]

# Each corner's timing view is written in a session of its own, since a view
# written with several corners loaded takes the slow clock to output.
set stage [setting ABSTRACT_STAGE 10_final]
set views [setting VIEWS_DIR [file join $root build $design views]]
file mkdir $views
set corner [setting CORNER slow]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db [file join $results $stage.odb]

# The driving cell of the clock port would be counted into every arc of the
# view, so the views are timed without driving cells.
set channel [open $sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set view_sdc [file join $results $design.views.sdc]
set channel [open $view_sdc w]
puts $channel $constraints
close $channel
source [file join $platform setRC.tcl]
read_spef [file join $results ${stage}_[lindex [dict get $corner_names $corner] 0].spef]
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
# the abstract comes with the slow view
if {$corner eq "slow"} {
    set abstract [file join $views $design.lef]
    write_abstract_lef -bloat_occupied_layers $abstract

    # TopMetal1 holds only the supply straps, which are pins of their own. Its
    # obstruction is dropped so that the top's straps can run on those pins.
    set channel [open $abstract]
    set text [read $channel]
    close $channel
    set obstructions [string first "\n  OBS" $text]
    set tail [string range $text $obstructions end]
    if {$obstructions < 0 || ![regsub {\n\s*LAYER TopMetal1 ;\n\s*RECT [^;]*;} $tail {} tail]} {
        error "no TopMetal1 obstruction in $abstract"
    }
    set text [string range $text 0 [expr {$obstructions - 1}]]$tail
    set channel [open $abstract w]
    puts -nonewline $channel $text
    close $channel
}
