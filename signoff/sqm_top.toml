include = "signoff/sqm_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/sqm_top/synth.v"
def = "build/sqm_top/final.def"
gds = "build/sqm_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "sqm_partition"
lef = "build/sqm_partition/views/sqm_partition.lef"
gds = "build/sqm_partition/final.gds"
lib = { slow = "build/sqm_partition/views/sqm_partition_slow.lib", typical = "build/sqm_partition/views/sqm_partition_typ.lib", fast = "build/sqm_partition/views/sqm_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sqm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqm_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sqm_top_bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after the first global placement"

[power]
workload = "test=virus"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
