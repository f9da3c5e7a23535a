include = "signoff/sqm_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/sqm_top/synth.v"
def = "build/sqm_top/final.def"
gds = "build/sqm_top/final.gds"

[[timing.clock]]
name = ["tck"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# the locked budgets hold in shift mode too
[[timing.port]]
name = ["s_axis_sample_*"]
modes = ["shift"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["m_axis_nulled_*", "m_axis_dump_tdata*", "m_axis_dump_tvalid", "m_axis_dump_tlast"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["m_axis_dump_tready"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["h*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports keep 40% of their clock's period inside, the TAP 30 ns of its 40
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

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
