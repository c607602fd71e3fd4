# laypnr's own options, which flow/settings.tcl reads when LAYOUT_OPTIONS
# names this file

# placement times ports against the latency of the tree still to come
set placement_options {-virtual_cts}

# The tree builder spends skew on timing unless -max_skew bounds it. The bound
# of 0.8 ns lets it leave the memories' clock pins on its upper levels, about
# 0.7 ns ahead of the registers, which the registers' branches would
# otherwise wait for with delay buffers at the full clock rate; the registers
# still come out within about 0.15 ns of each other. With the early clock
# asked for as a latency of -0.5 ns on the memories' pins (-latency_as_skew)
# and a bound of 0.15 ns, the partition's ungated clock took 74 such buffers
# in release 1.1, against 35 now.
set tree_options {-max_skew 0.8}

# Estimates follow the extraction rules. Repair keeps the netlist's logic and
# inverters, because the buffer trees are planned for the nets as synthesis
# wrote them.
proc tool_timing_setup {} {
    set_extraction_rules_file [file join $::platform rcx_patterns.rules]
    set_opt_config -keep_logic 1
}

# test_mode is held by case analysis in layout, and repair still buffers the
# nets of such ports
set repair_options {-case_ports}
