# The partition's abstract carries no antenna values, so the router sees no
# gate behind its inputs and no diffusion behind its outputs. A diode is
# placed beside each partition input and beside each gate that a partition
# output drives, before the nets are routed.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set units [$block getDbUnitsPerMicron]
set row_step [expr {round($row_height * $units)}]
set diode_width [$diode_master getWidth]

set diodes 0
proc add_diode {net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master partition_antenna_$::diodes]
    $diode setLocation $x [expr {$y / $::row_step * $::row_step}]
    $diode setPlacementStatus PLACED
    # a planned tree's net is held against repair, not against its diodes
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    incr ::diodes
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gsd_partition"} {
        continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$iterm isInputSignal]} {
            # just outside the partition's edge that holds the pin
            if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
                set x [expr {[$outline xMin] - 2 * $diode_width}]
            } else {
                set x [expr {[$outline xMax] + $diode_width}]
            }
            add_diode $net $x $y
            continue
        }
        foreach load [$net getITerms] {
            set gate [$load getInst]
            if {$gate eq $inst || ![$load isInputSignal] || [[$gate getMaster] isBlock]} {
                continue
            }
            set box [$gate getBBox]
            add_diode $net [$box xMin] [$box yMin]
        }
    }
}
puts "antennas: $diodes diodes at the partitions' pins and loads"

global_connect
detailed_placement
check_placement
