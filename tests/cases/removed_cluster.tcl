source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach lef $lefs {
    read_lef $lef
}
read_def [file join $results [setting STAGE 6_detail_place].def]

# one spare cluster taken out
set cluster [setting CLUSTER c03]
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "no cluster $cluster"
}
puts "removed $removed cells of cluster $cluster"
write_def $env(BAD_DEF)
