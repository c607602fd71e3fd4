# laypnr's own options, which flow/settings.tcl reads when LAYOUT_OPTIONS
# names this file

# placement times ports against the latency of the tree still to come
set placement_options {-virtual_cts}

# The tree builder spends skew on timing unless -max_skew bounds it.
# -latency_as_skew builds the latency set on a clock pin into the tree, which
# is how the memories get their early clock, and then removes it.
set tree_options {-latency_as_skew -max_skew 0.15}

# estimates follow the extraction rules
proc tool_timing_setup {} {
    set_extraction_rules_file [file join $::platform rcx_patterns.rules]
}

# test_mode is held by case analysis in layout, and repair still buffers the
# nets of such ports
set repair_options {-case_ports}
