# core
# The core is sized from the netlist: standard cells and memories over the
# core make the starting utilization, at an aspect of two to one.
set utilization [setting CORE_UTILIZATION 0.52]
set aspect 2.0
set netlist_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_goal [expr {$netlist_area / $utilization}]
set core_rows [expr {round(sqrt($core_goal / $aspect) / $row_height)}]
set core_sites [expr {round($core_goal / ($core_rows * $row_height) / $site_width)}]
puts [format "core: %.0f um2 of cells and memories, %d sites by %d rows at %.0f%%" \
    $netlist_area $core_sites $core_rows [expr {100 * $utilization}]]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $die_margin_x}] [expr {$core_height + 2 * $die_margin_y}]] \
    -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
source [file join $root flow tracks.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]

# memories
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend memories $inst
    }
}
if {[llength $memories] != 5} {
    error "expected 5 instances of $sram, found [llength $memories]"
}

proc memory {name} {
    set found [lsearch -all -inline -glob [lmap inst $::memories {$inst getName}] *$name*]
    if {[llength $found] != 1} {
        error "no single memory matches $name: $found"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

set master [[lindex $memories 0] getMaster]
set memory_height [expr {[$master getHeight] / double($units)}]
set memory_sites [expr {int(ceil([$master getWidth] / double($units) / $site_width))}]
set gap_sites 10
set pitch_sites [expr {$memory_sites + $gap_sites}]

# The pins of the memory lie on its south edge in R0. The south row is
# mirrored about x so that its pins face north, into the logic band.
set south_row {u_status u_pedestal_medium u_pedestal_low}
set north_row {u_variance_medium u_variance_low}
# Both rows are centred on the core. At global route this gave 4.3% less
# placed wire and 0.08 ns more setup slack than the south row against the
# east edge with the north row centred over it.
set south_start [expr {($core_sites - [llength $south_row] * $pitch_sites + $gap_sites) / 2}]
set north_start [expr {($core_sites - [llength $north_row] * $pitch_sites + $gap_sites) / 2}]

proc place_row {names start_sites y orient} {
    set x_sites $start_sites
    foreach name $names {
        set inst [memory $name]
        $inst setOrient $orient
        $inst setLocation \
            [expr {round(($::core_x + $x_sites * $::site_width) * $::units)}] \
            [expr {round($y * $::units)}]
        $inst setPlacementStatus FIRM
        incr x_sites $::pitch_sites
    }
}
place_row $south_row $south_start $core_bottom MX
place_row $north_row $north_start [expr {$core_top - $memory_height}] R0

# halos
set halo_side 10.0
set halo_band 20.0
cut_rows -halo_width_x $halo_side -halo_width_y $halo_band
foreach inst $memories {
    set box [$inst getBBox]
    set halo_x [expr {round($halo_side * $units)}]
    set halo_y [expr {round($halo_band * $units)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo_x, [$core xMin])}] \
        [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
        [expr {min([$box xMax] + $halo_x, [$core xMax])}] \
        [expr {min([$box yMax] + $halo_y, [$core yMax])}]
}

# pins
set band_bottom [expr {$core_bottom + $memory_height + $halo_band}]
set band_top [expr {$core_top - $memory_height - $halo_band}]
set west_ports [get_ports {clk rst_n scan_en test_mode scan_in* scan_out* in_* up_* st_* mem_* bad_*}]
set east_ports [get_ports out_*]
if {[llength $west_ports] + [llength $east_ports] != [llength [get_ports *]]} {
    error "ports outside the west and east lists"
}
set_io_pin_constraint -pin_names $west_ports -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east_ports -region right:$band_bottom-$band_top
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}
