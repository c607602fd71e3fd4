# laypnr -exit tools/write_netlist.tcl, with ODB, NETLIST and, for the
# equivalence check, NETLIST_WITHOUT_SCAN set in the environment

read_db $::env(ODB)

# fillers have no logic
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $::env(NETLIST)

# The stitched chains end on flops that the RTL reads elsewhere, so the scan
# outputs are taken off this copy alone and its logic is left as placed.
if {[info exists ::env(NETLIST_WITHOUT_SCAN)]} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog -remove_cells $fillers $::env(NETLIST_WITHOUT_SCAN)
}
