# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# The TopMetal1 straps keep the partition's width, pitch and offset, so
# over each partition they lie on its supply pins. TopMetal2 is left to the
# chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# pdngen stops the straps at the partitions. They are joined into one strap
# for each position over the whole core height, which lies on the
# partition's own TopMetal1 pins, and the top's supply pins are remade from
# the joined straps.
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set low [[$block getDieArea] yMax]
set high [[$block getDieArea] yMin]
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
                set low [expr {min($low, [$box yMin])}]
                set high [expr {max($high, [$box yMax])}]
                dict set straps $name [list [$box xMin] [$box xMax]] $swire
                odb::dbSBox_destroy $box
            }
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    dict for {span swire} [dict get $straps $name] {
        lassign $span left right
        odb::dbSBox_create $swire $top_metal $left $low $right $high STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_metal $left $low $right $high
        $bpin setPlacementStatus FIRM
    }
}
