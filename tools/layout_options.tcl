# laypnr's own options, which flow/settings.tcl reads when LAYOUT_OPTIONS
# names this file

# placement times ports against the latency of the tree still to come
set placement_options {-virtual_cts}

# The tree builder spends skew on timing unless -max_skew bounds it.
# -latency_as_skew builds the latency set on a clock pin into the tree, which
# is how the memories get their early clock, and then removes it.
set tree_options {-latency_as_skew -max_skew 0.15}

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
