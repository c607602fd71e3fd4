include = "signoff/gsd_partition.limits.toml"
design = "designs/gsd_partition.json"

[files]
synth = "build/syn/gsd_partition/gsd_partition.v"
def = "build/gsd_partition/final/final.def"
gds = "build/gsd_partition/final/final.gds"

# the flow's technology LEF is the kit's own, restricted to the approved cells
[platform]
lef = ["build/kit/sg13g2_tech.lef", "build/kit/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/gsd_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsd_partition.sdc"]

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
