# power and static drop of both levels at the tester's loads, each a study of the sign-off configurations in its
# own folder; the whole sign-off run stays at the virus load
loads_goal := $(.DEFAULT_GOAL)
LOADS_WORK ?= $(BUILD)/loads$(variant_suffix)
LOADS_IMAGES ?= doc/images

# the testbench's run of each load, the mode whose constraints time it, its window and its clk period
load_run_shift := test=shift
load_mode_shift := shift
load_window_shift := shift_from_ns shift_to_ns
load_period_shift := 40
load_run_mbist := test=mbist
load_mode_mbist := bist
load_window_mbist := mbist_from_ns mbist_to_ns
load_period_mbist := 6.666

load_defines = -D load_run=$(load_run_$(1)) -D load_mode=$(load_mode_$(1)) \
	-D load_from=$(word 1,$(load_window_$(1))) -D load_to=$(word 2,$(load_window_$(1)))
load_partition = $(LOADS_WORK)/$(1)/$(PARTITION)
load_top = $(LOADS_WORK)/$(1)/$(TOP)

.PHONY: loads load-shift load-mbist load-studies-shift load-studies-mbist load-figures-shift load-figures-mbist \
	load-ir load-ir-virus test-load-ir virus-activity

# each load's studies, the stand-in where the sign-off can't measure the load, then its figures, maps and summed
# drop; a load or a step that fails lets the rest run
load_stand_ins_shift := load-ir
loads:
	@status=0; \
	$(MAKE) --no-print-directory load-shift || status=1; \
	$(MAKE) --no-print-directory load-mbist || status=1; \
	exit $$status

load-shift load-mbist: load-%:
	@status=0; \
	$(MAKE) --no-print-directory load-studies-$* || status=1; \
	$(foreach target,$(load_stand_ins_$*),$(MAKE) --no-print-directory $(target) || status=1;) \
	$(MAKE) --no-print-directory load-figures-$* || status=1; \
	exit $$status

# the partition first, since the top counts each partition instance at the partition's power under the same load
load-studies-shift load-studies-mbist: load-studies-%:
	@mkdir -p $(LOADS_WORK)/$*
	signoff run signoff/$(PARTITION).toml $(call load_defines,$*) --only power,ir --out $(call load_partition,$*) \
		> $(LOADS_WORK)/$*/$(PARTITION).txt 2>&1; status=$$?; tail -4 $(LOADS_WORK)/$*/$(PARTITION).txt; exit $$status
	python3 scripts/levels/load_settings.py --block-out $(call load_partition,$*) --block $(PARTITION) \
		-o $(LOADS_WORK)/$*/$(TOP)_settings.toml
	signoff run signoff/$(TOP).toml $(call load_defines,$*) -D load_settings=$(LOADS_WORK)/$*/$(TOP)_settings.toml \
		--only power,ir --out $(call load_top,$*) > $(LOADS_WORK)/$*/$(TOP).txt 2>&1; \
		status=$$?; tail -4 $(LOADS_WORK)/$*/$(TOP).txt; exit $$status

# power and static drop at the top's scan shift load, which the sign-off can't measure: it simulates the top with
# the partitions as RTL, whose scan outputs are tied to 0, so the top's own segments of the chains that pass the
# partitions would shift zeros. This takes the activity of both netlists (netlist-shift-activity) on the final layouts with the
# typical corner's parasitics of the sign-off runs
LOAD_IR_WORK ?= $(LOADS_WORK)/stand_in
LOAD_IR_TOP_OUT ?= $(LEVELS_TOP_OUT)
LOAD_IR_PARTITION_OUT ?= $(LEVELS_PARTITION_OUT)
LOAD_IR_THREADS ?= 4
LOAD_IR := python3 scripts/levels/load_ir.py --threads $(LOAD_IR_THREADS)
LOAD_IR_PARTITION := $(LOAD_IR) --level $(PARTITION) --layout $(P)/final.def \
	--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --liberty $(CELL_LIB_TYP) $(SRAM_LIB_TYP)
LOAD_IR_TOP := $(LOAD_IR) --level $(TOP) --layout $(T)/final.def \
	--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(LEVELS_PARTITION_LEF) \
	--liberty $(CELL_LIB_TYP) $(SRAM_LIB_TYP) $(P)/views/$(PARTITION)_typ.lib
LOAD_IR_SHIFT := --load "scan shift load" --saif $(SHIFT_ACTIVITY) --ports-only
largest_power := python3 -c "import json, sys; print(max(json.load(open(name))['power_mw']['total_with_given'] for name in sys.argv[1:]))"
LOAD_STAND_IN_shift := $(LOAD_IR_WORK)/shift/$(TOP)/load_ir.json

# each partition instance with its own part of the activity, then the top with the largest of their powers on
# every partition instance
load-ir: netlist-shift-activity
	@for instance in $(PARTITION_INSTANCES); do \
		$(LOAD_IR_PARTITION) $(LOAD_IR_SHIFT) --spef $(LOAD_IR_PARTITION_OUT)/parasitics/typ_1p20V_25C.spef \
			--sdc constraints/$(PARTITION)_shift.sdc --scope scan_top_tb/dut/$$instance \
			--out $(LOAD_IR_WORK)/shift/$$instance || exit 1; \
	done
	@power=$$($(largest_power) $(foreach instance,$(PARTITION_INSTANCES),$(LOAD_IR_WORK)/shift/$(instance)/load_ir.json)) && \
	echo "partition power: $$power mW, the largest of the instances" && \
	$(LOAD_IR_TOP) $(LOAD_IR_SHIFT) --spef $(LOAD_IR_TOP_OUT)/parasitics/typ_1p20V_25C.spef \
		--sdc constraints/$(TOP)_shift.sdc --scope scan_top_tb/dut --macro-power $(PARTITION)=$$power \
		--out $(LOAD_IR_WORK)/shift/$(TOP)

# the same solve with the sign-off's own power of each instance at virus load, to set beside its drops
load-ir-virus:
	@power=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
		$(LOAD_IR_PARTITION_OUT)/report.json) && \
	$(LOAD_IR_TOP) --load "virus load, with the sign-off's power of each instance" \
		--instance-power $(LOAD_IR_TOP_OUT)/power/instances.tsv --macro-power $(PARTITION)=$$power \
		--out $(LOAD_IR_WORK)/virus/$(TOP)
	@python3 scripts/levels/ir_map.py --level $(TOP) --lef $(SRAM_LEF) $(LEVELS_PARTITION_LEF) \
		--liberty $(CELL_LIB_TYP) --named $(PARTITION) --stand-in $(LOAD_IR_WORK)/virus/$(TOP)/load_ir.json \
		--images $(LOAD_IR_WORK)/images/virus

# the analysis must fail on activity that annotates no pin, here the shift SAIF read at a scope that it lacks
test-load-ir:
	@mkdir -p $(LOAD_IR_WORK)/cases
	test -f $(SHIFT_ACTIVITY) || $(MAKE) --no-print-directory netlist-shift-activity
	$(LOAD_IR_PARTITION) --load "scan shift load" --saif $(SHIFT_ACTIVITY) --scope scan_top_tb/dut/u_partition \
		--out $(LOAD_IR_WORK)/cases/wrong_scope > $(LOAD_IR_WORK)/cases/wrong_scope.txt; test $$? -eq 1
	grep -q "^FAIL load_ir/$(PARTITION): the SAIF annotates 0.00% of [0-9]* pins, under 95%" $(LOAD_IR_WORK)/cases/wrong_scope.txt
	test "$$(grep -c '^FAIL' $(LOAD_IR_WORK)/cases/wrong_scope.txt)" -eq 1
	test ! -e $(LOAD_IR_WORK)/cases/wrong_scope/load_ir.json -a ! -e $(LOAD_IR_WORK)/cases/wrong_scope/VDD.voltage.csv

# activity of each level under the load, as the sign-off's power check counted it, the maps of each rail and the
# summed drop at 1.25 times the load's power; the top's shift load comes from the stand-in
load_top_lib := $(P)/views/$(PARTITION)_typ.lib
load_taps_mbist = --current VDD $(call load_top,mbist)/ir/VDD.current.csv --current VSS $(call load_top,mbist)/ir/VSS.current.csv \
	--power-from $(call load_top,mbist)/report.json
load_taps_shift = --current VDD $(LOAD_IR_WORK)/shift/$(TOP)/VDD.current.csv \
	--current VSS $(LOAD_IR_WORK)/shift/$(TOP)/VSS.current.csv --power-from $(LOAD_STAND_IN_shift)
load_stand_in_shift := --top-stand-in $(LOAD_STAND_IN_shift)
load-figures-shift load-figures-mbist: load-figures-%:
	@status=0; \
	python3 scripts/levels/activity.py --netlist $(call load_partition,$*)/layout/final.v \
		--liberty $(CELL_LIB_TYP) $(SRAM_LIB_TYP) --signoff-activity $(call load_partition,$*)/activity/activity.tcl \
		--period-ns $(load_period_$*) --json $(LOADS_WORK)/$*/$(PARTITION)_activity.json || status=1; \
	python3 scripts/levels/activity.py --netlist $(call load_top,$*)/layout/final.v \
		--liberty $(CELL_LIB_TYP) $(SRAM_LIB_TYP) $(load_top_lib) --signoff-activity $(call load_top,$*)/activity/activity.tcl \
		--period-ns $(load_period_$*) --json $(LOADS_WORK)/$*/$(TOP)_activity.json || status=1; \
	$(if $(load_stand_in_$*),python3 scripts/levels/activity.py --netlist $(TOP_NETLIST) \
		--liberty $(CELL_LIB_TYP) $(SRAM_LIB_TYP) $(load_top_lib) --saif $(SHIFT_ACTIVITY) --scope scan_top_tb/dut \
		--period-ns $(load_period_$*) --json $(LOADS_WORK)/$*/$(TOP)_activity_stand_in.json || status=1;) \
	python3 scripts/levels/ir_map.py --out $(call load_partition,$*) --level $(PARTITION) --load $* \
		--lef $(SRAM_LEF) --liberty $(CELL_LIB_TYP) --images $(LOADS_IMAGES) || status=1; \
	python3 scripts/levels/ir_map.py $(if $(load_stand_in_$*),--stand-in $(LOAD_STAND_IN_$*),--out $(call load_top,$*)) \
		--level $(TOP) --load $* --lef $(SRAM_LEF) $(LEVELS_PARTITION_LEF) --liberty $(CELL_LIB_TYP) \
		--images $(LOADS_IMAGES) --named $(PARTITION) || status=1; \
	python3 scripts/levels/check_targets.py --ir-only --top $(TOP) --top-out $(call load_top,$*) --block $(PARTITION) \
		--block-out $(call load_partition,$*) --instances $(PARTITION_INSTANCES) --lef $(SRAM_LEF) $(LEVELS_PARTITION_LEF) \
		--floorplan-settings $(LEVELS_SETTINGS) --flat /dev/null --liberty $(CELL_LIB_TYP) \
		$(strap_bound) $(load_stand_in_$*) \
		> $(LOADS_WORK)/$*/summed.txt || status=1; \
	cat $(LOADS_WORK)/$*/summed.txt; \
	python3 scripts/levels/tap_currents.py --def $(call load_top,$*)/layout/final.def $(load_taps_$*) \
		--label $* --json $(LOADS_WORK)/$*/taps.json || status=1; \
	exit $$status

# the virus load's activity at both levels, from the whole sign-off runs, beside the test loads
virus-activity:
	@mkdir -p $(LOADS_WORK)/virus
	python3 scripts/levels/activity.py --netlist $(LEVELS_PARTITION_OUT)/layout/final.v \
		--liberty $(CELL_LIB_TYP) $(SRAM_LIB_TYP) --signoff-activity $(LEVELS_PARTITION_OUT)/activity/activity.tcl \
		--period-ns 6.666 --json $(LOADS_WORK)/virus/$(PARTITION)_activity.json
	python3 scripts/levels/activity.py --netlist $(LEVELS_TOP_OUT)/layout/final.v \
		--liberty $(CELL_LIB_TYP) $(SRAM_LIB_TYP) $(load_top_lib) --signoff-activity $(LEVELS_TOP_OUT)/activity/activity.tcl \
		--period-ns 6.666 --json $(LOADS_WORK)/virus/$(TOP)_activity.json

# an include leaves the including Makefile's default goal as it was
.DEFAULT_GOAL := $(loads_goal)
