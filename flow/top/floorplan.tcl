set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# partitions
set parts {u_part0 u_part1 u_part2 u_part3}
foreach name $parts {
    if {[$block findInst $name] eq "NULL"} {
        error "no partition instance $name"
    }
}
set master [[$block findInst u_part0] getMaster]
set part_width [expr {[$master getWidth] / double($units)}]
set part_height [expr {[$master getHeight] / double($units)}]

# The west column ends on a multiple of the TopMetal1 pitch, so the top's
# straps, which keep the partition's pitch and offset from the same core
# margin, lie exactly on the partition's supply pins.
set west_column [expr {2 * $tm1_pitch - $die_margin_x}]
set east_column 60.0
set channel [expr {10 * $row_height}]

# core
set core_sites [expr {round(($west_column + $part_width + $east_column) / $site_width)}]
set core_rows [expr {round((4 * $part_height + 3 * $channel) / $row_height)}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $die_margin_x}] [expr {$core_height + 2 * $die_margin_y}]] \
    -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
source [file join $root flow tracks.tcl]

# partitions stacked north to south, u_part0 at the top
set part_x [expr {$die_margin_x + $west_column}]
set y [expr {$die_margin_y + $core_rows * $row_height}]
foreach name $parts {
    set y [expr {$y - $part_height}]
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round($part_x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
    set part_bottom($name) $y
    set y [expr {$y - $channel}]
}
cut_rows

# The channels hold repeaters only. No net runs along them, since every
# partition port faces a column, so they are blocked for all cells; soft
# blockages let detailed placement legalize flops into them. Each channel is
# blocked in three pieces, and the piece at mid-width is taken out at
# detailed placement, where it takes the repeaters of the nets that cross
# from one column to the other. It stays blocked until then, so that global
# placement cannot pull the logic of those nets into it.
set window_width 60.0
set window_left [expr {$part_x + round(($part_width - $window_width) / 2 / $site_width) * $site_width}]
set window_right [expr {$window_left + $window_width}]
foreach upper [lrange $parts 0 end-1] lower [lrange $parts 1 end] {
    set bottom [expr {round(($part_bottom($lower) + $part_height) * $units)}]
    set top [expr {round($part_bottom($upper) * $units)}]
    foreach {left right} [list $part_x $window_left $window_left $window_right $window_right [expr {$part_x + $part_width}]] {
        odb::dbBlockage_create $block [expr {round($left * $units)}] $bottom [expr {round($right * $units)}] $top
    }
}

# heights of the partition's own side pins, for the streams level with them
set pin_bottom $part_height
set pin_top 0.0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$mterm getBBox]
    set pin_bottom [expr {min($pin_bottom, [$box yMin] / double($units))}]
    set pin_top [expr {max($pin_top, [$box yMax] / double($units))}]
}

# pins
foreach name $parts {
    set part [string index $name end]
    set bottom [expr {$part_bottom($name) + $pin_bottom}]
    set top [expr {$part_bottom($name) + $pin_top}]
    set_io_pin_constraint -pin_names [get_ports in${part}_*] -region left:$bottom-$top
    set_io_pin_constraint -pin_names [get_ports out${part}_*] -region right:$bottom-$top
}
set middle [expr {($part_bottom(u_part1) + $part_bottom(u_part2) + $part_height) / 2}]
set header_span [list [expr {$middle - 100}] [expr {$middle + 100}]]
set_io_pin_constraint -pin_names [get_ports in_hdr_*] -region left:[join $header_span -]
set_io_pin_constraint -pin_names [get_ports out_hdr_*] -region right:[join $header_span -]

# Ring, clock, reset and scan pins sit under the west column, by the ring
# node and bridge at its south end.
set south_ports [get_ports {ring_in_* ring_out_* clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$die_margin_x-$part_x
set placed [expr {[llength $south_ports] + [llength [get_ports {in*_* out*_*}]]}]
if {$placed != [llength [get_ports *]]} {
    error "ports outside the west, east and south lists"
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}
