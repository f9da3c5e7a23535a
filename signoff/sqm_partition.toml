include = "signoff/sqm_partition.limits.toml"
design = "designs/sqm_partition.json"
patience = 3

[files]
synth = "build/sqm_partition/synth.v"
def = "build/sqm_partition/final.def"
gds = "build/sqm_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sqm_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqm_partition_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sqm_partition_bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after the first global placement"
