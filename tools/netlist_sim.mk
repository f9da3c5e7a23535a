# netlist simulations: the simulator runs the testbenches of scripts/netlist_sim, openroad writes the placed or
# routed layout's netlist
THREADS ?= 4
BUILD ?= build
default_goal := $(.DEFAULT_GOAL)
NETLIST_SIM ?= build/netlist_sim
NETLIST_SIM_SCRIPTS := scripts/netlist_sim

# the scripts fill in {files}, {top} and {plusargs}; the kit's cell models run without their specify blocks
NETLIST_SIMULATOR := poppy sim --threads $(THREADS) -nospecify +define+FUNCTIONAL --seed 1 -f {files} --top {top} {plusargs}

# $(call write_netlist,DEF,NETLIST,MACRO_LEFS)
write_netlist = DEF=$(1) NETLIST=$(2) MACRO_LEFS="$(3)" openroad -exit -no_init $(NETLIST_SIM_SCRIPTS)/def_to_verilog.tcl > $(2:.v=.log) 2>&1

# the newest stitched layout of a level: placed now, routed once the flow gets there
newest_layout = $(firstword $(shell ls -t $(wildcard $(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/4_clock.def $(BUILD)/$(1)/5_route.def $(BUILD)/$(1)/6_detail.def $(BUILD)/$(1)/7_eco.def $(BUILD)/$(1)/8_final.def) 2>/dev/null))
PARTITION_LAYOUT = $(call newest_layout,sqm_partition)
TOP_LAYOUT = $(call newest_layout,sqm_top)
PARTITION_NETLIST = $(NETLIST_SIM)/sqm_partition/$(basename $(notdir $(PARTITION_LAYOUT))).v
TOP_NETLIST = $(NETLIST_SIM)/sqm_top/$(basename $(notdir $(TOP_LAYOUT))).v

# $(call layout_netlist,LEVEL,LAYOUT,NETLIST): the layout is read as the flow left it, and never made here
layout_netlist = test -n "$(2)" || { echo "FAIL no placed or routed layout of $(1) in $(BUILD)/$(1)"; exit 1; }; \
	mkdir -p $(NETLIST_SIM)/$(1) && \
	$(call write_netlist,$(2),$(3),$(wildcard $(BUILD)/sqm_partition/views/sqm_partition.lef)) || \
	{ echo "FAIL no netlist written from $(2), see $(3:.v=.log)"; exit 1; }

# $(call keep_result,NAME,COMMAND): the result stays in NETLIST_SIM for the run records
keep_result = mkdir -p $(NETLIST_SIM) && { $(2); } > $(NETLIST_SIM)/$(1).txt 2>&1; status=$$?; \
	cat $(NETLIST_SIM)/$(1).txt; exit $$status

.PHONY: netlist-sim netlist-scan-partition netlist-scan-top netlist-mbist netlist-tap netlist-x-check test-netlist-sim \
	netlist-shift-activity

netlist-sim: netlist-scan-partition netlist-scan-top netlist-mbist netlist-tap netlist-x-check

netlist-scan-partition:
	@$(call layout_netlist,sqm_partition,$(PARTITION_LAYOUT),$(PARTITION_NETLIST))
	@$(call keep_result,scan_partition,python3 $(NETLIST_SIM_SCRIPTS)/scan_shift.py --level partition \
		--netlist $(PARTITION_NETLIST) --layout $(PARTITION_LAYOUT) --chains $(BUILD)/sqm_partition/reports/scan_chains.txt \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/scan_partition)

# the top runs with the partition's netlist in each of its four instances
netlist-scan-top:
	@$(call layout_netlist,sqm_partition,$(PARTITION_LAYOUT),$(PARTITION_NETLIST))
	@$(call layout_netlist,sqm_top,$(TOP_LAYOUT),$(TOP_NETLIST))
	@$(call keep_result,scan_top,python3 $(NETLIST_SIM_SCRIPTS)/scan_shift.py --level top \
		--netlist $(TOP_NETLIST) --layout $(TOP_LAYOUT) --chains $(BUILD)/sqm_top/reports/scan_chains.txt \
		--partition-netlist $(PARTITION_NETLIST) --partition-layout $(PARTITION_LAYOUT) \
		--partition-chains $(BUILD)/sqm_partition/reports/scan_chains.txt \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/scan_top)

# the top's shift load for the power grid analysis: 3,000 cycles fill the chains, and the SAIF holds the next
# 6,100, two loads of the longest chain, which the script checks against the chain reports; it also fills in the
# file, the bench's scope and the window's start in ps
SHIFT_ACTIVITY ?= $(NETLIST_SIM)/shift_activity/sqm_top_shift.saif
NETLIST_ACTIVITY_SIMULATOR := $(NETLIST_SIMULATOR) --activity {activity} --activity-scope {scope} --activity-from {start}

netlist-shift-activity:
	@$(call layout_netlist,sqm_partition,$(PARTITION_LAYOUT),$(PARTITION_NETLIST))
	@$(call layout_netlist,sqm_top,$(TOP_LAYOUT),$(TOP_NETLIST))
	@$(call keep_result,shift_activity,python3 $(NETLIST_SIM_SCRIPTS)/shift_activity.py \
		--netlist $(TOP_NETLIST) --layout $(TOP_LAYOUT) --chains $(BUILD)/sqm_top/reports/scan_chains.txt \
		--partition-netlist $(PARTITION_NETLIST) --partition-layout $(PARTITION_LAYOUT) \
		--partition-chains $(BUILD)/sqm_partition/reports/scan_chains.txt --fill-cycles 3000 --window-cycles 6100 \
		--saif $(SHIFT_ACTIVITY) --simulator "$(NETLIST_ACTIVITY_SIMULATOR)" --work $(NETLIST_SIM)/shift_activity)

# a clean run, then one run for each SRAM with a stuck bit in it: SRAM:ADDRESS:BIT:VALUE, the ring's four SRAMs
# and each partition's history SRAM of channel 0 to 2
MBIST_FAULTS := ring0:0x00:0:1 ring1:0x3c:31:0 ring2:0x5a:7:1 ring3:0xff:16:0 \
	nw.0:0x01:5:0 nw.1:0x80:12:1 nw.2:0xfe:30:0 ne.0:0x10:1:1 ne.1:0x7f:19:0 ne.2:0xc3:26:1 \
	sw.0:0x02:8:0 sw.1:0x40:23:1 sw.2:0xa5:2:0 se.0:0x20:14:1 se.1:0x33:20:0 se.2:0xf0:29:1

netlist-mbist:
	@$(call layout_netlist,sqm_partition,$(PARTITION_LAYOUT),$(PARTITION_NETLIST))
	@$(call layout_netlist,sqm_top,$(TOP_LAYOUT),$(TOP_NETLIST))
	@$(call keep_result,mbist,python3 $(NETLIST_SIM_SCRIPTS)/mbist.py --netlist $(TOP_NETLIST) \
		--partition-netlist $(PARTITION_NETLIST) --layout $(TOP_LAYOUT) --partition-layout $(PARTITION_LAYOUT) \
		$(addprefix --fault ,$(MBIST_FAULTS)) --simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/mbist)

# IDCODE, BYPASS under every code that the interface leaves free, MBIST_CTRL and MBIST_STATUS, after trst_n and
# after five tms ones, judged against the interface's table of instructions
netlist-tap:
	@$(call layout_netlist,sqm_partition,$(PARTITION_LAYOUT),$(PARTITION_NETLIST))
	@$(call layout_netlist,sqm_top,$(TOP_LAYOUT),$(TOP_NETLIST))
	@$(call keep_result,tap,python3 $(NETLIST_SIM_SCRIPTS)/tap.py --netlist $(TOP_NETLIST) \
		--partition-netlist $(PARTITION_NETLIST) --layout $(TOP_LAYOUT) --partition-layout $(PARTITION_LAYOUT) \
		--interface doc/interface.rst --simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/tap)

# on the RTL and on the synthesized netlists
netlist-x-check:
	@$(call keep_result,x_check_partition_rtl,python3 $(NETLIST_SIM_SCRIPTS)/x_check.py --level partition \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/x_check_partition_rtl)
	@$(call keep_result,x_check_partition_netlist,python3 $(NETLIST_SIM_SCRIPTS)/x_check.py --level partition \
		--netlist $(BUILD)/sqm_partition/synth.v --simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/x_check_partition_netlist)
	@$(call keep_result,x_check_top_rtl,python3 $(NETLIST_SIM_SCRIPTS)/x_check.py --level top \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/x_check_top_rtl)
	@$(call keep_result,x_check_top_netlist,python3 $(NETLIST_SIM_SCRIPTS)/x_check.py --level top \
		--netlist $(BUILD)/sqm_top/synth.v --partition-netlist $(BUILD)/sqm_partition/synth.v \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/x_check_top_netlist)

# each check must fail on its bad input of tests/cases/netlist_sim, and on nothing else
test-netlist-sim:
	@$(call layout_netlist,sqm_partition,$(PARTITION_LAYOUT),$(PARTITION_NETLIST))
	@$(call layout_netlist,sqm_top,$(TOP_LAYOUT),$(TOP_NETLIST))
	python3 $(NETLIST_SIM_SCRIPTS)/scan_shift.py --level partition --netlist $(PARTITION_NETLIST) \
		--chains $(BUILD)/sqm_partition/reports/scan_chains.txt --cut-chain 3 \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/case_scan_cut > $(NETLIST_SIM)/case_scan_cut.txt; \
		test $$? -eq 1
	grep -q "^FAIL chain 3: broken" $(NETLIST_SIM)/case_scan_cut.txt
	test "$$(grep -c '^FAIL' $(NETLIST_SIM)/case_scan_cut.txt)" -eq 1
	python3 $(NETLIST_SIM_SCRIPTS)/x_check.py --level top --netlist $(BUILD)/sqm_top/synth.v \
		--partition-netlist $(BUILD)/sqm_partition/synth.v --plusarg +skip_reset=hresetn \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/case_no_ahb_reset > $(NETLIST_SIM)/case_no_ahb_reset.txt; \
		test $$? -eq 1
	grep -q "^FAIL hreadyout unknown" $(NETLIST_SIM)/case_no_ahb_reset.txt
	python3 $(NETLIST_SIM_SCRIPTS)/mbist.py --netlist $(TOP_NETLIST) --partition-netlist $(PARTITION_NETLIST) \
		--fault se.1:0x33:20:0 --expect-clean \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/case_mbist_fault > $(NETLIST_SIM)/case_mbist_fault.txt; \
		test $$? -eq 1
	grep -q "^FAIL fault_se.1: MBIST_STATUS 0x403, expected 0x001" $(NETLIST_SIM)/case_mbist_fault.txt
	test "$$(grep -c '^FAIL' $(NETLIST_SIM)/case_mbist_fault.txt)" -eq 2
	python3 $(NETLIST_SIM_SCRIPTS)/tap.py --netlist $(TOP_NETLIST) --partition-netlist $(PARTITION_NETLIST) \
		--interface doc/interface.rst --idcode 0x1A5D0002 \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/case_tap_idcode > $(NETLIST_SIM)/case_tap_idcode.txt; \
		test $$? -eq 1
	grep -q "^FAIL trst_n: DR after_reset x: capture 0x1a5d0001, expected 0x1a5d0002" $(NETLIST_SIM)/case_tap_idcode.txt
	test "$$(grep -c '^FAIL' $(NETLIST_SIM)/case_tap_idcode.txt)" -eq 4

# an include leaves the including Makefile's default goal as it was
.DEFAULT_GOAL := $(default_goal)
