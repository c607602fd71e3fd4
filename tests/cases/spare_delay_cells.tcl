# a thousand unconnected delay cells take the hold cells of the partition past 10% of its cell area
read_db $env(LAYOUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 1000} {incr index} {
    odb::dbInst_create $block $master spare_delay_$index
}
write_db $env(BAD)
