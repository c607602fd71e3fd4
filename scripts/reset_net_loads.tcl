proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# flat design with its parasitics
foreach lib [input FLAT_LIBS] {
    read_liberty [readable $lib]
}
read_verilog [readable [input FLAT_PARTITION_NETLIST]]
read_verilog [readable [input FLAT_TOP_NETLIST]]
link_design -no_black_boxes gsd_top
read_spef [readable [input FLAT_TOP_SPEF]]
foreach cell [get_cells -filter "ref_name == gsd_partition" *] {
    read_spef -path [get_full_name $cell] [readable [input FLAT_PARTITION_SPEF]]
}
set ::clock_tree_built 1
read_sdc [readable [input FLAT_SDC]]
set_propagated_clock [all_clocks]
# slews are read once timing has been updated
report_checks -path_delay max -group_path_count 1 > /dev/null

# each net's fastest driver transition and its load pin capacitance
set channel [open [input NET_LOADS] w]
puts $channel "# net fastest_transition_ns load_pin_cap_pf"
set count 0
foreach net [get_nets -hierarchical *] {
    set fastest ""
    set cap 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            foreach property {slew_min_rise slew_min_fall} {
                set slew [get_property $pin $property]
                if {$slew ne "" && ($fastest eq "" || $slew < $fastest)} {
                    set fastest $slew
                }
            }
        } elseif {$direction eq "input"} {
            set key "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
            if {![info exists pin_caps($key)]} {
                set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
                set pin_caps($key) [expr {$lib_pin eq "" ? 0.0 : [get_property $lib_pin capacitance]}]
            }
            set cap [expr {$cap + $pin_caps($key)}]
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            foreach property {slew_min_rise slew_min_fall} {
                set slew [get_property $port $property]
                if {$slew ne "" && ($fastest eq "" || $slew < $fastest)} {
                    set fastest $slew
                }
            }
        }
    }
    puts $channel "[get_full_name $net] [expr {$fastest eq "" ? "-" : $fastest}] $cap"
    incr count
}
close $channel
puts "reset_net_loads: $count nets written to [input NET_LOADS]"
