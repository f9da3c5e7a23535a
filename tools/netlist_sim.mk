# netlist simulations: the simulator runs the testbenches of scripts/netlist_sim, openroad writes the placed or
# routed layout's netlist
THREADS ?= 4
BUILD ?= build
default_goal := $(.DEFAULT_GOAL)

# the levels come from the Makefile's VARIANT; the base keeps build/netlist_sim, another variant gets its own
NETLIST_SIM ?= build/netlist_sim$(if $(filter-out sqm,$(VARIANT)),_$(VARIANT))
NETLIST_SIM_SCRIPTS := scripts/netlist_sim

# the scripts fill in {files}, {top} and {plusargs}; the kit's cell models run without their specify blocks, and
# the variant's macros select its modules in the RTL and in the testbenches
NETLIST_DEFINES = $(sort $(defines_$(PARTITION)) $(defines_$(TOP)))
NETLIST_SIMULATOR = poppy sim --threads $(THREADS) -nospecify +define+FUNCTIONAL $(addprefix +define+,$(NETLIST_DEFINES)) \
	--seed 1 -f {files} --top {top} {plusargs}

# $(call write_netlist,DEF,NETLIST,MACRO_LEFS)
write_netlist = DEF=$(1) NETLIST=$(2) MACRO_LEFS="$(3)" openroad -exit -no_init $(NETLIST_SIM_SCRIPTS)/def_to_verilog.tcl > $(2:.v=.log) 2>&1

# the newest stitched layout of a level: placed now, routed once the flow gets there
newest_layout = $(firstword $(shell ls -t $(wildcard $(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/4_clock.def $(BUILD)/$(1)/5_route.def $(BUILD)/$(1)/6_detail.def $(BUILD)/$(1)/7_eco.def $(BUILD)/$(1)/8_final.def) 2>/dev/null))
PARTITION_LAYOUT = $(call newest_layout,$(PARTITION))
TOP_LAYOUT = $(call newest_layout,$(TOP))
PARTITION_NETLIST = $(NETLIST_SIM)/$(PARTITION)/$(basename $(notdir $(PARTITION_LAYOUT))).v
TOP_NETLIST = $(NETLIST_SIM)/$(TOP)/$(basename $(notdir $(TOP_LAYOUT))).v
NETLIST_PARTITION_LEF = $(P)/views/$(PARTITION).lef
PARTITION_CHAIN_REPORT = $(P)/reports/scan_chains.txt
TOP_CHAIN_REPORT = $(T)/reports/scan_chains.txt

# $(call layout_netlist,LEVEL,LAYOUT,NETLIST): the layout is read as the flow left it, and never made here
layout_netlist = test -n "$(2)" || { echo "FAIL no placed or routed layout of $(1) in $(BUILD)/$(1)"; exit 1; }; \
	mkdir -p $(NETLIST_SIM)/$(1) && \
	$(call write_netlist,$(2),$(3),$(wildcard $(NETLIST_PARTITION_LEF))) || \
	{ echo "FAIL no netlist written from $(2), see $(3:.v=.log)"; exit 1; }
write_partition_netlist = $(call layout_netlist,$(PARTITION),$(PARTITION_LAYOUT),$(PARTITION_NETLIST))
write_top_netlist = $(call layout_netlist,$(TOP),$(TOP_LAYOUT),$(TOP_NETLIST))

# $(call keep_result,NAME,COMMAND): the result stays in NETLIST_SIM for the run records
keep_result = mkdir -p $(NETLIST_SIM) && { $(2); } > $(NETLIST_SIM)/$(1).txt 2>&1; status=$$?; \
	cat $(NETLIST_SIM)/$(1).txt; exit $$status

.PHONY: netlist-sim netlist-scan-partition netlist-scan-top netlist-scan-domains netlist-scan-domains-partition \
	netlist-scan-domains-top netlist-mbist netlist-tap \
	netlist-x-check test-netlist-sim test-netlist-scan-domains netlist-shift-activity

netlist-sim: netlist-scan-partition netlist-scan-top netlist-scan-domains netlist-mbist netlist-tap netlist-x-check

netlist-scan-partition:
	@$(write_partition_netlist)
	@$(call keep_result,scan_partition,python3 $(NETLIST_SIM_SCRIPTS)/scan_shift.py --level partition \
		--netlist $(PARTITION_NETLIST) --layout $(PARTITION_LAYOUT) --chains $(PARTITION_CHAIN_REPORT) \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/scan_partition)

# the top runs with the partition's netlist in each of its four instances
netlist-scan-top:
	@$(write_partition_netlist)
	@$(write_top_netlist)
	@$(call keep_result,scan_top,python3 $(NETLIST_SIM_SCRIPTS)/scan_shift.py --level top \
		--netlist $(TOP_NETLIST) --layout $(TOP_LAYOUT) --chains $(TOP_CHAIN_REPORT) \
		--partition-netlist $(PARTITION_NETLIST) --partition-layout $(PARTITION_LAYOUT) \
		--partition-chains $(PARTITION_CHAIN_REPORT) \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/scan_top)

# every chain in one clock domain, traced in the netlists of both levels; the TAP's tck flip-flops are not
# scanned, so a chain that reaches tck fails like any other mix
SCAN_CLOCKS := clk hclk tck
SCAN_DOMAINS_LEFS = --lef $(CELL_LEF) $(SRAM_LEF)

netlist-scan-domains: netlist-scan-domains-partition netlist-scan-domains-top

netlist-scan-domains-partition:
	@$(write_partition_netlist)
	@$(call keep_result,scan_domains_partition,python3 $(NETLIST_SIM_SCRIPTS)/scan_domains.py \
		--netlist $(PARTITION_NETLIST) --layout $(PARTITION_LAYOUT) --chains $(PARTITION_CHAIN_REPORT) \
		--clocks $(SCAN_CLOCKS) $(SCAN_DOMAINS_LEFS))

netlist-scan-domains-top:
	@$(write_partition_netlist)
	@$(write_top_netlist)
	@$(call keep_result,scan_domains_top,python3 $(NETLIST_SIM_SCRIPTS)/scan_domains.py \
		--netlist $(TOP_NETLIST) --layout $(TOP_LAYOUT) --chains $(TOP_CHAIN_REPORT) \
		--partition-netlist $(PARTITION_NETLIST) --partition-layout $(PARTITION_LAYOUT) \
		--partition-chains $(PARTITION_CHAIN_REPORT) --clocks $(SCAN_CLOCKS) $(SCAN_DOMAINS_LEFS))

# the top's shift load for the power grid analysis: the chains are filled for 3,000 cycles, or the longest chain
# at the pins rounded up to 100 if that is longer, and the SAIF holds the next 6,100, or two such loads; the
# script reads the lengths from the chain reports, and fills in the file, the bench's scope and the window's
# start in ps
SHIFT_ACTIVITY ?= $(NETLIST_SIM)/shift_activity/$(TOP)_shift.saif
NETLIST_ACTIVITY_SIMULATOR = $(NETLIST_SIMULATOR) --activity {activity} --activity-scope {scope} --activity-from {start}

netlist-shift-activity:
	@$(write_partition_netlist)
	@$(write_top_netlist)
	@$(call keep_result,shift_activity,python3 $(NETLIST_SIM_SCRIPTS)/shift_activity.py \
		--netlist $(TOP_NETLIST) --layout $(TOP_LAYOUT) --chains $(TOP_CHAIN_REPORT) \
		--partition-netlist $(PARTITION_NETLIST) --partition-layout $(PARTITION_LAYOUT) \
		--partition-chains $(PARTITION_CHAIN_REPORT) --fill-cycles 3000 --window-cycles 6100 \
		--saif $(SHIFT_ACTIVITY) --simulator "$(NETLIST_ACTIVITY_SIMULATOR)" --work $(NETLIST_SIM)/shift_activity)

# a clean run, then one run for each SRAM with a stuck bit in it: SRAM:ADDRESS:BIT:VALUE, the ring's four SRAMs
# and each partition's history SRAM of every channel; the script fails unless every SRAM of the netlists has
# its run and their number is the specification's
MBIST_FAULTS_sqm := ring0:0x00:0:1 ring1:0x3c:31:0 ring2:0x5a:7:1 ring3:0xff:16:0 \
	nw.0:0x01:5:0 nw.1:0x80:12:1 nw.2:0xfe:30:0 ne.0:0x10:1:1 ne.1:0x7f:19:0 ne.2:0xc3:26:1 \
	sw.0:0x02:8:0 sw.1:0x40:23:1 sw.2:0xa5:2:0 se.0:0x20:14:1 se.1:0x33:20:0 se.2:0xf0:29:1
MBIST_FAULTS_sqm24 := $(MBIST_FAULTS_sqm) \
	nw.3:0x04:3:1 nw.4:0x9c:17:0 nw.5:0xee:28:1 ne.3:0x08:9:0 ne.4:0x6a:21:1 ne.5:0xd7:0:0 \
	sw.3:0x11:11:1 sw.4:0x55:25:0 sw.5:0xbe:6:1 se.3:0x3f:15:0 se.4:0x81:27:1 se.5:0xfd:4:0
MBIST_SRAMS_sqm := 16
MBIST_SRAMS_sqm24 := 28

netlist-mbist:
	@$(write_partition_netlist)
	@$(write_top_netlist)
	@$(call keep_result,mbist,python3 $(NETLIST_SIM_SCRIPTS)/mbist.py --netlist $(TOP_NETLIST) \
		--partition-netlist $(PARTITION_NETLIST) --layout $(TOP_LAYOUT) --partition-layout $(PARTITION_LAYOUT) \
		--srams $(MBIST_SRAMS_$(VARIANT)) $(addprefix --fault ,$(MBIST_FAULTS_$(VARIANT))) \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/mbist)

# IDCODE, BYPASS under every code that the interface leaves free, MBIST_CTRL and MBIST_STATUS, after trst_n and
# after five tms ones, judged against the interface's table of instructions
netlist-tap:
	@$(write_partition_netlist)
	@$(write_top_netlist)
	@$(call keep_result,tap,python3 $(NETLIST_SIM_SCRIPTS)/tap.py --netlist $(TOP_NETLIST) \
		--partition-netlist $(PARTITION_NETLIST) --layout $(TOP_LAYOUT) --partition-layout $(PARTITION_LAYOUT) \
		--interface doc/interface.rst --simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/tap)

# on the RTL and on the synthesized netlists
netlist-x-check:
	@$(call keep_result,x_check_partition_rtl,python3 $(NETLIST_SIM_SCRIPTS)/x_check.py --level partition \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/x_check_partition_rtl)
	@$(call keep_result,x_check_partition_netlist,python3 $(NETLIST_SIM_SCRIPTS)/x_check.py --level partition \
		--netlist $(P)/synth.v --simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/x_check_partition_netlist)
	@$(call keep_result,x_check_top_rtl,python3 $(NETLIST_SIM_SCRIPTS)/x_check.py --level top \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/x_check_top_rtl)
	@$(call keep_result,x_check_top_netlist,python3 $(NETLIST_SIM_SCRIPTS)/x_check.py --level top \
		--netlist $(T)/synth.v --partition-netlist $(P)/synth.v \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/x_check_top_netlist)

# the domain check must fail on the small netlist of tests/cases/netlist_sim whose chain 1 mixes clk and hclk,
# on that chain alone
NETLIST_SIM_CASES := tests/cases/netlist_sim

test-netlist-scan-domains:
	@mkdir -p $(NETLIST_SIM)
	python3 $(NETLIST_SIM_SCRIPTS)/scan_domains.py --netlist $(NETLIST_SIM_CASES)/mixed_domains.v \
		--chains $(NETLIST_SIM_CASES)/mixed_domains_chains.txt --clocks $(SCAN_CLOCKS) $(SCAN_DOMAINS_LEFS) \
		> $(NETLIST_SIM)/case_mixed_domains.txt; test $$? -eq 1
	grep -q "^FAIL chain 1: flip-flops of 2 clock domains, clk 1 and hclk 2" $(NETLIST_SIM)/case_mixed_domains.txt
	test "$$(grep -c '^FAIL' $(NETLIST_SIM)/case_mixed_domains.txt)" -eq 1

# each check must fail on its bad input of tests/cases/netlist_sim, and on nothing else
test-netlist-sim: test-netlist-scan-domains
	@$(write_partition_netlist)
	@$(write_top_netlist)
	python3 $(NETLIST_SIM_SCRIPTS)/scan_shift.py --level partition --netlist $(PARTITION_NETLIST) \
		--chains $(PARTITION_CHAIN_REPORT) --cut-chain 3 \
		--simulator "$(NETLIST_SIMULATOR)" --work $(NETLIST_SIM)/case_scan_cut > $(NETLIST_SIM)/case_scan_cut.txt; \
		test $$? -eq 1
	grep -q "^FAIL chain 3: broken" $(NETLIST_SIM)/case_scan_cut.txt
	test "$$(grep -c '^FAIL' $(NETLIST_SIM)/case_scan_cut.txt)" -eq 1
	python3 $(NETLIST_SIM_SCRIPTS)/x_check.py --level top --netlist $(T)/synth.v \
		--partition-netlist $(P)/synth.v --plusarg +skip_reset=hresetn \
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
