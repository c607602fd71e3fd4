source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach lef $lefs {
    read_lef $lef
}
read_def [file join $results [setting STAGE 6_detail_place].def]

# out_valid belongs on the east edge: move it to the west edge at its own height
set block [ord::get_db_block]
set box [[$block findBTerm out_valid] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name out_valid -layer Metal3 -location [list 1.0 $y] -force_to_die_boundary
write_def $env(BAD_DEF)
