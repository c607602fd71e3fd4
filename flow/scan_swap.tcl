source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan

# Every flop of the kit has a scan twin with the same pins plus SCD and SCE,
# but odb swaps masters only between cells with identical pins, so each flop
# is rebuilt on the scan master with its nets carried over. SCD is tied to the
# flop's own Q until the chains are stitched after placement.
set twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    set scan [odb::dbInst_create $block $twin ${name}.scan_swap]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net ne "NULL" && ![$iterm isSpecial] && $pin ni {VDD VSS}} {
            [$scan findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $name

    set q [$scan findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block $name.scan_q]
    }
    [$scan findITerm SCD] connect [$q getNet]
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

# Clock gates that synthesis inferred have their test enable tied low. They
# are opened by test_mode like the gates of the RTL, or their registers would
# not shift.
set test_mode [[$block findBTerm test_mode] getNet]
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq $test_mode} {
        continue
    }
    $enable disconnect
    $enable connect $test_mode
    incr opened
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}
puts "scan swap: $opened inferred clock gates opened by test_mode"

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan swap: $swapped flops on scan masters, $left left"
if {$left > 0} {
    error "flops left without a scan master"
}

save_stage 2_scan_swap
report_stage 2_scan_swap 0
