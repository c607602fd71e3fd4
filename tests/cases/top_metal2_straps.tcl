# two 6 um TopMetal2 straps 3 um apart over 100 um break TM2.bR
read_db $env(LAYOUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set net [$block findNet VDD]
if {$net eq "NULL"} {
    error "no net VDD"
}
set swire [odb::dbSWire_create $net ROUTED]
foreach left {100 109} {
    odb::dbSBox_create $swire $layer [expr {$left * $units}] [expr {100 * $units}] \
        [expr {($left + 6) * $units}] [expr {200 * $units}] STRIPE
}
write_db $env(BAD)
