source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. scripts spares.tcl]

foreach lef $lefs {
    read_lef $lef
}
read_def [file join $results [setting STAGE 6_detail_place].def]

# the first spare flop takes the partition's test_mode on its D pin, so it
# leaves the spare state while it stays on no chain
set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
    set name [$inst getName]
    expr {[regexp {^spare_c\d+_sdfrbpq_1_\d+$} $name] ? $name : [continue]}
}]]
if {[llength $flops] == 0} {
    error "no spare flop in the layout"
}
set iterm [[$block findInst [lindex $flops 0]] findITerm D]
$iterm disconnect
$iterm connect [[$block findBTerm test_mode] getNet]
puts "released [lindex $flops 0]"
write_def $env(BAD_DEF)
