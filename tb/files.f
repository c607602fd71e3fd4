rtl/gsd_sync.v
rtl/gsd_reset_sync.v
rtl/gsd_clock_gate.v
rtl/gsd_sram_2p_1024x32.v
rtl/gsd_square.v
rtl/gsd_lane.v
rtl/gsd_neighbor.v
rtl/gsd_memory.v
rtl/gsd_partition_control.v
rtl/gsd_egress.v
rtl/gsd_partition.v
rtl/gsd_ingress.v
rtl/gsd_sequencer.v
rtl/gsd_bad_count.v
rtl/gsd_ring_node.v
rtl/gsd_ring_bridge.v
rtl/gsd_align.v
rtl/gsd_top.v
tb/gsd_model.sv
tb/gsd_tb.sv
