include = "signoff/gsd_top_125mhz.limits.toml"

# the 125 MHz grade, on the layouts that signoff/gsd_top.toml signs at 100 MHz
design = "design.json"

[files]
synth = "build/syn/gsd_top/gsd_top.v"
def = "build/gsd_top/final/final.def"
gds = "build/gsd_top/final/final.gds"

# the flow's technology LEF is the kit's own, restricted to the approved cells
[platform]
lef = ["build/kit/sg13g2_tech.lef", "build/kit/sg13g2_stdcell.lef"]

# Timing, power and the other Liberty readers take the standard cells from the
# installed kit at all three corners, the revision that the layout, the
# timing views and the hand-off use; the memory's Liberty is the kit's already.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/gsd_top.sdc"]
vars = { PERIOD = "8" }

[[mode]]
name = "shift"
sdc = ["constraints/gsd_top.sdc"]
vars = { PERIOD = "8" }

# the workload's activity at the grade's clock
[power]
workload = "test=workload +period_ns=8"

# Sign-off's bench takes twelve runs, so the two seed repeats that the
# change's directed runs displaced from the design's list run here
[[extra_bench]]
top = "gsd_tb"
files = ["tb/gsd_model.sv", "tb/gsd_tb.sv"]
plusargs = ["+test=reset_ring +seed=5", "+test=outside +seed=6"]

# bad counts over a core reset: one pixel flagged and the core reset swept
# over the path from its report to its count (tests/bad_count_reset_tb.sv)
[[extra_bench]]
top = "bad_count_reset_tb"
files = ["tests/bad_count_reset_tb.sv"]
plusargs = ["+cell=6"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "gsd_partition"
lef = "build/gsd_partition/views/gsd_partition.lef"
gds = "build/gsd_partition/final/final.gds"
lib = { slow = "build/gsd_partition/views/gsd_partition_slow.lib", typical = "build/gsd_partition/views/gsd_partition_typ.lib", fast = "build/gsd_partition/views/gsd_partition_fast.lib" }
report = "build/signoff-runs/gsd_partition_125mhz.full/report.json"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage", "u_ring_node.u_core_reset_sync.first"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters only the two-flop reset synchronizers of the core and ring domains"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "the ring reset pin is asynchronous and enters only the two-flop reset synchronizer of the ring domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so each reset pin reaches the reset pins of its domain's registers directly; the tester holds both resets high through shift and capture, and a pattern never changes them while a clock runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_bridge.acknowledge"]
reason = "request and acknowledge levels of the four-phase handshake between ring_clk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
to = ["u_ring_bridge.copy_write", "u_ring_bridge.copy_address", "u_ring_bridge.copy_data",
      "u_ring_bridge.copy_hit_low", "u_ring_bridge.copy_hit_bad", "u_ring_bridge.copy_hit_frame",
      "u_ring_bridge.copy_hit_index"]
gated_by = ["u_ring_bridge.u_request_sync.second"]
reason = "the held request word is stable from before the request level rises until the acknowledge has been seen, and is copied, with the register hits decoded from its address, when the synchronized level is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.response_data", "u_ring_bridge.response_status"]
to = ["u_ring_node.ring_out_data"]
gated_by = ["u_ring_node.u_acknowledge_sync.second"]
reason = "the held response word is stable from before the acknowledge level rises until the request falls, and is placed in the flit only after the synchronized acknowledge has been seen"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, the test enables of the clock gates that synthesis inferred are joined to test_mode, which opens them, and the chains are stitched after global placement"

# shift mode keeps the functional budgets of the clocked ports
[[timing.port]]
name = "in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 25

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 25

# scan and test controls: 40% of the period outside, since chains pass between partitions unregistered
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_8"
load_ff = 25
