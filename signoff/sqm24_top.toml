include = ["signoff/sqm24_top.limits.toml", "$load_settings"]
design = "designs/sqm24_top.json"
patience = 6

# power and IR are measured at the virus run's window; a study of a test load names its run, mode and window
# with -D
[vars]
load_run = "test=virus"
load_mode = "func"
load_from = "power_from_ns"
load_to = "power_to_ns"
# a study's own settings, such as the partitions' power at its load, come in a file that make writes; the whole
# run adds none, and a file that is already included adds nothing
load_settings = "signoff/sqm24_top.limits.toml"

[files]
synth = "build/sqm24_top/synth.v"
def = "build/sqm24_top/final.def"
gds = "build/sqm24_top/final.gds"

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

# the project's own model of the SRAM, whose stuck bit the memory test's fault run places
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_model.v"]

[[macro]]
name = "sqm24_partition"
lef = "build/sqm24_partition/views/sqm24_partition.lef"
gds = "build/sqm24_partition/final.gds"
lib = { slow = "build/sqm24_partition/views/sqm24_partition_slow.lib", typical = "build/sqm24_partition/views/sqm24_partition_typ.lib", fast = "build/sqm24_partition/views/sqm24_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sqm24_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqm24_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sqm24_top_bist.sdc"]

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

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite slaves treat BUSY as IDLE, so htrans[1] alone tells whether a transfer is requested"

# crossings between clk, hclk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_jtag_tap.mbist_start", "u_mbist_sequencer.done", "u_mbist_sequencer.fail", "u_mbist_sequencer.partition_fails", "u_mbist_sequencer.quiesce", "u_mbist_sequencer.ring_fails", "u_register_bridge.core_acknowledge", "u_register_bridge.core_idle", "u_register_bridge.core_down", "u_register_bridge.core_epoch", "u_ahb_slave.reset_acknowledge"]
reason = "request and acknowledge levels of the register bridge, the core state and reset epoch seen by the slave, the slave's acknowledge of a core reset, and the memory test's start and results, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_tag", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata", "u_ahb_slave.request_addr"]
to = ["u_register_bridge.req_write", "u_register_bridge.req_wdata", "u_register_bridge.req_addr", "u_register_bridge.req_valid", "u_register_bridge.state", "u_register_bridge.core_idle"]
reason = "the request payload and its epoch are held while the request level crosses, and the bridge takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.response_error", "u_register_bridge.response_rdata"]
to = ["u_ahb_slave.hrdata", "u_ahb_slave.hreadyout", "u_ahb_slave.hresp", "u_ahb_slave.state"]
reason = "the response is loaded only with the core's answer to a request that the slave holds up, before the acknowledge rises, and no core reset changes it, so it is held while the acknowledge level crosses and the slave takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.released", "u_reset_sync.meta", "u_reset_sync.released"]
reason = "the core reset pin is released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.released"]
to = ["u_ahb_slave.request_addr", "u_ahb_slave.request_wdata", "u_ahb_slave.request_write", "u_ahb_slave.request_tag", "u_ahb_slave.reset_acknowledge"]
reason = "the payload registers and the reset acknowledge reset only while both hresetn and the core reset are low, and load only on an accepted transfer or while the slave sees core_down, both of which need hresetn high, so the release of the core reset never meets a load"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_register_bridge.core_epoch", "u_register_bridge.u_acknowledge_sync.meta", "u_register_bridge.u_acknowledge_sync.q", "u_register_bridge.response_error", "u_register_bridge.response_rdata"]
reason = "the reset epoch, the synchronized reset acknowledge and the response reset only while both hresetn and the core reset are low. When hresetn rises alone, the bridge is still in reset, so the epoch and the response hold, and the acknowledge is low on both sides of its synchronizer"

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["scan_in"]
to = ["u_partition_nw.scan_in", "u_partition_sw.scan_in"]
reason = "scan_in reaches only scan data pins, which the scan multiplexers pass only while scan_en shifts, so outside shift it changes no register, as the equivalence proof with scan_en held low shows. The constraints hold it there only to the shift clock's period"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP directly, as IEEE 1149.1 defines. The controller stays in Test-Logic-Reset while tms is high, so its release needs no synchronizer"
