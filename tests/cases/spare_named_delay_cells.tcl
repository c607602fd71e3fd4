# a thousand delay cells with spares' names but on a design net, not on a
# spare tie net, take the hold cells of the partition past 10% of its cell area
read_db $env(LAYOUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set net [[$block findBTerm test_mode] getNet]
$net setDoNotTouch 0
for {set index 0} {$index < 1000} {incr index} {
    set inst [odb::dbInst_create $block $master [format spare_c%d_dlygate4sd3_1_0 [expr {100 + $index}]]]
    [$inst findITerm A] connect $net
}
write_db $env(BAD)
