{
  "top": "gsd_partition",
  "files": [
    "rtl/gsd_sram_2p_1024x32.v",
    "rtl/gsd_clock_gate.v",
    "rtl/gsd_sync.v",
    "rtl/gsd_reset_sync.v",
    "rtl/gsd_square.v",
    "rtl/gsd_lane.v",
    "rtl/gsd_neighbor.v",
    "rtl/gsd_memory.v",
    "rtl/gsd_partition_control.v",
    "rtl/gsd_egress.v",
    "rtl/gsd_partition.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gsd_tb",
    "files": [
      "rtl/gsd_ingress.v",
      "rtl/gsd_sequencer.v",
      "rtl/gsd_bad_count.v",
      "rtl/gsd_ring_node.v",
      "rtl/gsd_ring_bridge.v",
      "rtl/gsd_align.v",
      "rtl/gsd_top.v",
      "tb/gsd_model.sv",
      "tb/gsd_tb.sv"
    ],
    "instance": "dut.u_part0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=ring",
      "+test=malformed",
      "+test=resets",
      "+test=reset_ring",
      "+test=outside",
      "+test=bursts +seed=2",
      "+test=ring +seed=3",
      "+test=resets +seed=4",
      "+test=code10_pixels",
      "+test=code10_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gsd_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gsd_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
