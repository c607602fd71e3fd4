include = "signoff/gsd_partition_125mhz.limits.toml"

# the 125 MHz grade, on the layouts that signoff/gsd_partition.toml signs at 100 MHz
design = "designs/gsd_partition.json"

[files]
synth = "build/syn/gsd_partition/gsd_partition.v"
def = "build/gsd_partition/final/final.def"
gds = "build/gsd_partition/final/final.gds"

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
sdc = ["constraints/gsd_partition.sdc"]
vars = { PERIOD = "8" }

[[mode]]
name = "shift"
sdc = ["constraints/gsd_partition.sdc"]
vars = { PERIOD = "8" }

# the workload's activity at the grade's clock
[power]
workload = "test=workload +period_ns=8"

# Sign-off's bench takes twelve runs, so the two seed repeats that the
# change's directed runs displaced from the design's list run here
[[extra_bench]]
top = "gsd_tb"
files = ["rtl/gsd_ingress.v", "rtl/gsd_sequencer.v", "rtl/gsd_bad_count.v", "rtl/gsd_ring_node.v",
         "rtl/gsd_ring_bridge.v", "rtl/gsd_align.v", "rtl/gsd_top.v", "tb/gsd_model.sv", "tb/gsd_tb.sv"]
plusargs = ["+test=reset_ring +seed=5", "+test=outside +seed=6"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, the test enables of the clock gates that synthesis inferred are joined to test_mode, which opens them, and the chains are stitched after global placement"

# every port is registered on both sides, so the top keeps 60% of the period
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_8"
load_ff = 10
