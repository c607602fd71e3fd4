# one more delay cell in front of each of 400 memory inputs, about 6600 um2
read_db $env(LAYOUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {$added >= 400 || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        $net setDoNotTouch 0
        set delay [odb::dbInst_create $block $master memory_delay_$added]
        set delayed [odb::dbNet_create $block memory_delay_net_$added]
        $iterm disconnect
        $iterm connect $delayed
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $delayed
        incr added
    }
}
if {$added < 400} {
    error "only $added memory inputs found"
}
write_db $env(BAD)
