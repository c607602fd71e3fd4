source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach lef $lefs {
    read_lef $lef
}
read_def [file join $results [setting STAGE 6_detail_place].def]

# the middle spare cluster taken out
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_c03_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "no cluster c03"
}
puts "removed $removed cells of cluster c03"
write_def $env(BAD_DEF)
