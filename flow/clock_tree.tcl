source [file join [file dirname [info script]] settings.tcl]

load_stage 6_detail_place {slow fast}

# The memories' read paths need their clock well ahead of the registers
# that capture the read data (specification, Memory clock lead). The tree
# leaves the memories' clock pins on its upper levels, since the skew bound
# of the tree options lets it leave them unbalanced, the capture registers'
# own clock gates take a buffer more below, and this stage ends on a check
# of the lead at the capture registers.
set memories [get_cells -quiet -filter "ref_name == $sram"]
set memory_clocks [get_pins -quiet -of_objects $memories -filter "name == A_CLK || name == B_CLK"]
# The 125 MHz grade needs 0.53 ns between the memory's late clock and its
# capture registers' early clock at slow (specification, Memory clock lead).
# On these estimates, with both arrivals late, that is 0.68 ns, since the
# capture registers' 1.5 ns of insertion carry 10% more there.
set memory_lead [setting MEMORY_CLOCK_LEAD 0.68]

# The Liberty fanout limit of 8 holds on the clock too, so leaf clusters
# keep to 8 sinks.
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 {*}$tree_options
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival once the tree stands, so
# the constraints are read again on the tree's wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]

# The tree builder starts every clock net, those behind the clock gates too,
# with the root buffer sg13g2_buf_16. Behind a clock gate that root drives a
# few buffers of the gate's own registers: 0.04 to 0.16 pF at an output slew
# under 0.1 ns in the partition's tree of release 1.3, where the tree's own
# sg13g2_buf_8 drive up to 0.23 pF at up to 0.19 ns. Such a root takes
# sg13g2_buf_8, which leaks half as much, where its load is under 0.2 pF;
# repair and hold repair then time the tree as it stands.
set gated_root_cell sg13g2_buf_8
set gated_root_load [setting GATED_ROOT_LOAD 0.2]
set gated_roots 0
foreach inst [get_cells -quiet clkbuf_0_*] {
    if {[get_property $inst ref_name] ne "sg13g2_buf_16"} {
        continue
    }
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set gate [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $gate] != 1 || ![string match *lgcp* [get_property [get_cells -of_objects $gate] ref_name]]} {
        continue
    }
    set output [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    if {[$output capacitance [sta::find_corner slow] max] < $gated_root_load} {
        [[ord::get_db_block] findInst [get_full_name $inst]] swapMaster [[ord::get_db] findMaster $gated_root_cell]
        incr gated_roots
    }
}
puts "clock gates' roots: $gated_roots take $gated_root_cell"

# At the top the tree builder also gives leaves sg13g2_buf_16: 73 of 227 in a
# trial, most of them on 0.03 to 0.06 pF of register clock pins behind the
# clock gates, where sg13g2_buf_8 drives the same load at under 0.1 ns of
# slew and half the leakage. Such a leaf takes sg13g2_buf_8 where its load is
# under gated_root_load, before the partitions' clock buffers and hold repair
# time the tree. The partition's leaves stay as the tree builder gives them:
# the read data's capture registers hang on them, and the memory clock lead
# below is measured to those registers.
set light_leaves 0
if {$level eq "top"} {
    foreach inst [get_cells -quiet clkbuf_leaf_*] {
        if {[get_property $inst ref_name] ne "sg13g2_buf_16"} {
            continue
        }
        set output [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        if {[$output capacitance [sta::find_corner slow] max] < $gated_root_load} {
            [[ord::get_db_block] findInst [get_full_name $inst]] swapMaster [[ord::get_db] findMaster $gated_root_cell]
            incr light_leaves
        }
    }
}
puts "light leaves: $light_leaves take $gated_root_cell"
estimate_parasitics -placement

# later clock on the read data's capture registers
# Each memory's read_word registers sit behind their own clock gate and take
# nothing but the read data, so a buffer ahead of that gate's clock pin adds
# to the memory's lead at a handful of cells, where a later clock on every
# other branch cost about 0.4 mW a partition. Their own paths into the lanes
# keep over 1.5 ns at 8 ns.
set capture_clock_cell sg13g2_buf_8
set capture_clock_buffers [setting CAPTURE_CLOCK_BUFFERS 1]
set capture_gates [get_cells -quiet *u_read_gate.u_cell]
set units [[ord::get_db_block] getDbUnitsPerMicron]
for {set added 0} {$added < $capture_clock_buffers} {incr added} {
    foreach gate $capture_gates {
        lassign [[[ord::get_db_block] findInst [get_full_name $gate]] getLocation] x y
        insert_buffer -buffer_cell $capture_clock_cell -load_pins [get_pins [get_full_name $gate]/CLK] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name capture_clock -net_name capture_clock_net
    }
}
puts "capture clock: [llength $capture_gates] read gates with $capture_clock_buffers $capture_clock_cell each"
estimate_parasitics -placement

# Hold between the top and its partitions. The tree builder leaves each
# partition's clock pin on an upper level of the top's tree, about 0.6 ns at
# fast ahead of the top's registers that take the partitions' outputs, so
# that those paths meet hold only just: after the tree, 311 such endpoints
# lay at a median of +0.004 ns at fast in a trial, against setup slack of
# 3.1 ns and more. A few picoseconds in the partition's views then decided
# between about 50 and 300 delay cells at the top. Each partition's clock pin
# takes sg13g2_buf_8 in series, one at a time, until the worst hold slack
# from that partition's outputs reaches the hold margin with block_hold_guard
# to spare. The partitions sit on different branches of the top's tree, so
# each is balanced on its own paths and takes its own count. A buffer stays
# only if it raises the smaller of the partition's two slacks, from its
# outputs and into its inputs, which move in opposite directions, and keeps
# the slack into its inputs at the hold margin; otherwise it is taken out
# again and the partition's count ends.
set block_clock_cell sg13g2_buf_8
set block_hold_guard 0.05
set block_hold_target [expr {$hold_margin + $block_hold_guard}]
set block_clock_buffers [setting BLOCK_CLOCK_BUFFERS 6]
set blocks [get_cells -quiet -filter "is_hierarchical == 0 && is_macro == 1 && ref_name != $sram"]

# worst hold slack at fast from the block's outputs and into its data inputs
proc block_hold {block} {
    set outputs [get_pins -of_objects $block -filter "direction == output"]
    set inputs {}
    foreach pin [get_pins -of_objects $block -filter "direction == input"] {
        if {[llength [get_property $pin clocks]] == 0} {
            lappend inputs $pin
        }
    }
    set worst {}
    foreach {kind pins} [list -through $outputs -to $inputs] {
        set slack 1e9
        foreach path [find_timing_paths $kind $pins -path_delay min -corner fast -group_path_count 1] {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
        lappend worst $slack
    }
    return $worst
}

set units [[ord::get_db_block] getDbUnitsPerMicron]
set block_clock_counts {}
foreach block $blocks {
    set name [get_full_name $block]
    set db_block [[ord::get_db_block] findInst $name]
    set clock_iterm [$db_block findITerm clk]
    if {$clock_iterm eq "NULL"} {
        error "no clock pin clk on $name"
    }
    set added 0
    while 1 {
        lassign [block_hold $block] from_block into_block
        puts [format "partition %s clock: %d buffers, hold from it %.3f ns, into it %.3f ns (fast)" \
            $name $added $from_block $into_block]
        if {$from_block >= $block_hold_target || $added >= $block_clock_buffers} {
            break
        }
        set pin [get_pins $name/clk]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        lassign [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] x y
        set source_net [$clock_iterm getNet]
        insert_buffer -buffer_cell $block_clock_cell -load_pins $pin \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name partition_clock -net_name partition_clock_net
        estimate_parasitics -placement
        lassign [block_hold $block] from_after into_after
        if {$into_after < $hold_margin || min($from_after, $into_after) <= min($from_block, $into_block)} {
            # take the buffer out again: the pin goes back to the net that it had
            set buffer_net [$clock_iterm getNet]
            set buffer [[$buffer_net getFirstOutput] getInst]
            if {![string match partition_clock* [$buffer getName]]} {
                error "[$buffer getName] ahead of $name/clk is not a partition clock buffer"
            }
            $clock_iterm disconnect
            $clock_iterm connect $source_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            estimate_parasitics -placement
            puts [format "partition %s clock: buffer %d taken out again (from it %.3f ns, into it %.3f ns)" \
                $name [expr {$added + 1}] $from_after $into_after]
            break
        }
        incr added
    }
    lappend block_clock_counts $added
}
if {[llength $blocks] > 0} {
    puts "partitions' clock buffers: [join $block_clock_counts {, }]"
}

repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_hold $hold_margin
place_ties
detailed_placement
check_placement

estimate_parasitics -placement
if {[llength $memory_clocks] > 0} {
    set worst_lead 1e9
    foreach memory $memories {
        set name [get_full_name $memory]
        set clocks [get_pins -of_objects $memory -filter "name == A_CLK || name == B_CLK"]
        set latest [tcl::mathfunc::max {*}[lmap pin $clocks {get_property $pin arrival_max_rise}]]
        set outputs [get_pins -of_objects $memory -filter "direction == output"]
        set captures [get_pins -quiet -of_objects [get_nets -of_objects $outputs] -filter "direction == input && name == D"]
        if {[llength $captures] == 0} {
            error "no capture register on the read data of $name"
        }
        set earliest [tcl::mathfunc::min {*}[lmap pin $captures {
            get_property [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK] arrival_max_rise
        }]]
        set lead [expr {$earliest - $latest}]
        puts [format "memory clock: %s clock pin %.3f ns, earliest of %d capture registers %.3f ns, lead %.3f ns" \
            $name $latest [llength $captures] $earliest $lead]
        set worst_lead [expr {min($worst_lead, $lead)}]
    }
    puts [format "memory clock: lead %.3f ns at the capture registers (at least %.3f)" $worst_lead $memory_lead]
    if {$worst_lead < $memory_lead} {
        error [format "memory clock lead %.3f ns is under %.3f ns" $worst_lead $memory_lead]
    }
}
report_clock_skew -corner slow > [file join $results 7_clock_tree.skew.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 > [file join $results 7_clock_tree.hold.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 > [file join $results 7_clock_tree.paths.rpt]

save_stage 7_clock_tree
report_stage 7_clock_tree
