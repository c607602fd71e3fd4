include = "signoff/gsd_top.limits.toml"
design = "design.json"

[files]
synth = "build/gsd_top/synth/netlist.v"
def = "build/gsd_top/final/final.def"
gds = "build/gsd_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gsd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsd_top.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "gsd_partition"
lef = "build/gsd_partition/views/gsd_partition.lef"
gds = "build/gsd_partition/final/final.gds"
lib = { slow = "build/gsd_partition/views/gsd_partition_slow.lib", typical = "build/gsd_partition/views/gsd_partition_typ.lib", fast = "build/gsd_partition/views/gsd_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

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
