include = "signoff/sqm24_partition.limits.toml"
design = "designs/sqm24_partition.json"
patience = 3

# power and IR are measured at the virus run's window; a study of a test load names its run, mode and window
# with -D
[vars]
load_run = "test=virus"
load_mode = "func"
load_from = "power_from_ns"
load_to = "power_to_ns"

[files]
synth = "build/sqm24_partition/synth.v"
def = "build/sqm24_partition/final.def"
gds = "build/sqm24_partition/final.gds"

# port budgets: every port is registered inside the partition and keeps 40% of the period there, and the
# synchronized core reset 65%, since its tree reaches every flip-flop
[[timing.port]]
name = ["*"]
input_pct = [0, 35]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["nulled_in_*", "cfg_req_in_*", "cfg_rsp_in_*", "dump_in_*", "dump_out_tready", "partition_id*", "bist_start", "scan_en", "test_mode", "scan_in*"]
input_pct = [0, 60]

# the project's own model of the SRAM, whose stuck bit the memory test's fault run places
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_model.v"]

[[mode]]
name = "func"
sdc = ["constraints/sqm24_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqm24_partition_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sqm24_partition_bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after the first global placement"

[power]
mode = "$load_mode"
workload = "$load_run"
from_ns = "$load_from"
to_ns = "$load_to"
