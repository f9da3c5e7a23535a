# checks across the levels that the sign-off does not make: flat timing, IR maps and the floorplan, clock and
# summed IR targets, each read from the sign-off's folders of the two levels of the variant
levels_goal := $(.DEFAULT_GOAL)

# the base keeps its folders, and another variant's results go beside them under its name
variant_suffix := $(if $(filter-out sqm,$(VARIANT)),_$(VARIANT))

LEVELS_TOP_OUT ?= $(BUILD)/signoff/$(TOP)
LEVELS_PARTITION_OUT ?= $(BUILD)/signoff/$(PARTITION)
LEVELS_WORK ?= $(BUILD)/levels$(variant_suffix)
LEVELS_PARTITION_LEF ?= $(P)/views/$(PARTITION).lef
LEVELS_SETTINGS ?= $(T)/1_floorplan.settings
LEVELS_IMAGES ?= doc/images
# sessions of the flat timing side by side, one thread each
LEVELS_JOBS ?= 4
LEVELS_TESTS := tests/cases

# partition instances of each variant; the flat timing holds them to the top's netlist, the targets to its DEF
partition_instances_sqm := u_partition_nw u_partition_ne u_partition_sw u_partition_se
partition_instances_sqm24 := u_partition_nw u_partition_ne u_partition_sw u_partition_se
PARTITION_INSTANCES := $(partition_instances_$(VARIANT))

# the kit's corners as the sign-off times them: the SRAM has no -40 C view, so its fast corner is at -55 C
FLAT_LIBERTY := --liberty slow=$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) --liberty fast=$(CELL_LIB_FAST) $(SRAM_LIB_FAST)
FLAT_CORNERS := $(FLAT_LIBERTY) --spef slow=slow_1p08V_125C fast=fast_1p32V_m40C

.PHONY: levels flat-timing ir-maps check-levels test-levels test-flat-timing test-ir-maps test-check-levels test-activity \
	tap-currents test-tap-currents

# every check runs, and the target fails if any of them failed
levels:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	$(MAKE) --no-print-directory check-levels || status=1; \
	$(MAKE) --no-print-directory tap-currents || status=1; \
	exit $$status

# setup and hold of the whole hierarchy in every mode at both corners
flat-timing:
	@mkdir -p $(LEVELS_WORK)/flat
	python3 scripts/levels/flat_timing.py --top $(TOP) --top-out $(LEVELS_TOP_OUT) --block $(PARTITION) \
		--block-out $(LEVELS_PARTITION_OUT) --instances $(PARTITION_INSTANCES) --modes func shift bist \
		--sdc 'constraints/$(TOP)_{mode}.sdc' \
		$(FLAT_CORNERS) --work $(LEVELS_WORK)/flat --jobs $(LEVELS_JOBS) > $(LEVELS_WORK)/flat.txt; \
		status=$$?; cat $(LEVELS_WORK)/flat.txt; exit $$status

# the static drop of each rail at virus load, one picture a rail and level; drops are shares of the typical
# corner's supply, at which the sign-off measures power
ir-maps:
	@status=0; \
	python3 scripts/levels/ir_map.py --out $(LEVELS_PARTITION_OUT) --level $(PARTITION) \
		--lef $(SRAM_LEF) --liberty $(CELL_LIB_TYP) --images $(LEVELS_IMAGES) || status=1; \
	python3 scripts/levels/ir_map.py --out $(LEVELS_TOP_OUT) --level $(TOP) --lef $(SRAM_LEF) $(LEVELS_PARTITION_LEF) \
		--liberty $(CELL_LIB_TYP) --images $(LEVELS_IMAGES) --named $(PARTITION) || status=1; \
	exit $$status

# bound of the drop in a partition's TopMetal1 straps between the top's TopMetal2 crossings, which neither level's
# analysis sees, in % at a partition power in mW, and scaled to the partition's measured power
# (specification, Power integrity, Strap bound); it rests on the geometry of each variant's grids, so the summed
# drop of a variant without a bound of its own can't be judged
strap_bound_sqm := 0.030 44.61
strap_bound_sqm24 := 0.050 92.98
STRAP_BOUND_PCT ?= $(word 1,$(strap_bound_$(VARIANT)))
STRAP_BOUND_MW ?= $(word 2,$(strap_bound_$(VARIANT)))
strap_bound = $(if $(STRAP_BOUND_PCT),--between-pct $(STRAP_BOUND_PCT)) $(if $(STRAP_BOUND_MW),--between-mw $(STRAP_BOUND_MW))

# utilization, channels, outline, clock arrival across the levels and the summed drop
check-levels:
	@mkdir -p $(LEVELS_WORK)
	python3 scripts/levels/check_targets.py --top $(TOP) --top-out $(LEVELS_TOP_OUT) --block $(PARTITION) \
		--block-out $(LEVELS_PARTITION_OUT) --instances $(PARTITION_INSTANCES) --lef $(SRAM_LEF) $(LEVELS_PARTITION_LEF) \
		--floorplan-settings $(LEVELS_SETTINGS) --flat $(LEVELS_WORK)/flat/flat_timing.json --liberty $(CELL_LIB_TYP) \
		$(strap_bound) > $(LEVELS_WORK)/targets.txt; \
		status=$$?; cat $(LEVELS_WORK)/targets.txt; exit $$status

# each check must fail on its bad input in tests/cases
test-levels: test-flat-timing test-ir-maps test-check-levels test-activity test-tap-currents

FLAT_CASE := $(LEVELS_TESTS)/flat_timing
FLAT_CASE_LEVELS := $(LEVELS_WORK)/cases/flat_timing_levels
test-flat-timing:
	@mkdir -p $(LEVELS_WORK)/cases
	python3 $(FLAT_CASE)/make_case.py $(FLAT_CASE_LEVELS)
	python3 scripts/levels/flat_timing.py --top small_top --top-out $(FLAT_CASE_LEVELS)/small_top --block small_block \
		--block-out $(FLAT_CASE_LEVELS)/small_block --instances u_block_west u_block_east --modes func \
		--sdc '$(FLAT_CASE)/small_top_{mode}.sdc' $(FLAT_CORNERS) --pending $(FLAT_CASE)/pending \
		--work $(LEVELS_WORK)/cases/flat_timing --jobs 2 > $(LEVELS_WORK)/cases/flat_timing.txt; test $$? -eq 1
	grep -q "^FAIL flat/setup/func/slow: WNS -.*the worst from small_top to u_block_east" $(LEVELS_WORK)/cases/flat_timing.txt
	grep -q "^OPEN flat/hold/func/slow: WNS -" $(LEVELS_WORK)/cases/flat_timing.txt
	test "$$(grep -c '^FAIL' $(LEVELS_WORK)/cases/flat_timing.txt)" -eq 2
	python3 scripts/levels/flat_timing.py --top small_top --top-out $(FLAT_CASE_LEVELS)/small_top --block small_block \
		--block-out $(FLAT_CASE_LEVELS)/small_block --instances u_block_west u_block_east --modes func \
		--sdc '$(FLAT_CASE)/small_top_{mode}.sdc' $(FLAT_LIBERTY) --spef slow=slow_1p08V_125C fast=typ_1p20V_25C \
		--pending $(FLAT_CASE)/pending --work $(LEVELS_WORK)/cases/flat_timing_missing \
		> $(LEVELS_WORK)/cases/flat_timing_missing.txt; test $$? -eq 1
	grep -q "^FAIL flat/session/func/fast: can't run: no .*typ_1p20V_25C.spef" $(LEVELS_WORK)/cases/flat_timing_missing.txt

IR_CASE := $(LEVELS_TESTS)/ir_map
test-ir-maps:
	@mkdir -p $(LEVELS_WORK)/cases/ir_map
	python3 scripts/levels/ir_map.py --out $(IR_CASE) --level small_block --lef $(SRAM_LEF) --liberty $(CELL_LIB_TYP) \
		--images $(LEVELS_WORK)/cases/ir_map > $(LEVELS_WORK)/cases/ir_map.txt; test $$? -eq 1
	grep -q "^PASS ir_map/small_block/VDD: " $(LEVELS_WORK)/cases/ir_map.txt
	grep -q "^FAIL ir_map/small_block/VSS: can't run: .*VSS.voltage.csv:7: unparsed line" $(LEVELS_WORK)/cases/ir_map.txt
	test -s $(LEVELS_WORK)/cases/ir_map/small_block_ir_VDD.png

TARGETS_CASE := $(LEVELS_TESTS)/check_levels
TARGETS_CASE_INSTANCES := u_partition_nw u_partition_ne u_partition_sw u_partition_se
test-check-levels:
	@mkdir -p $(LEVELS_WORK)/cases
	python3 scripts/levels/check_targets.py --top small_top --top-out $(TARGETS_CASE)/small_top --block small_block \
		--block-out $(TARGETS_CASE)/small_block --instances $(TARGETS_CASE_INSTANCES) --lef $(SRAM_LEF) \
		$(TARGETS_CASE)/small_block.lef --floorplan-settings $(TARGETS_CASE)/floorplan.settings \
		--flat $(TARGETS_CASE)/flat_timing.json --liberty $(CELL_LIB_TYP) --between-pct 0.030 \
		--pending $(TARGETS_CASE)/pending > $(LEVELS_WORK)/cases/check_levels.txt; test $$? -eq 1
	grep -q "^FAIL levels/channels: " $(LEVELS_WORK)/cases/check_levels.txt
	grep -q "^FAIL levels/skew/clk/func/slow/u_partition_se: " $(LEVELS_WORK)/cases/check_levels.txt
	grep -q "^FAIL levels/ir/VDD/u_partition_ne: " $(LEVELS_WORK)/cases/check_levels.txt
	grep -q "^OPEN levels/utilization/small_block: " $(LEVELS_WORK)/cases/check_levels.txt
	grep -q "^PASS levels/outline: " $(LEVELS_WORK)/cases/check_levels.txt
	grep -q "^PASS levels/utilization/small_top: " $(LEVELS_WORK)/cases/check_levels.txt
	test "$$(grep -c '^FAIL' $(LEVELS_WORK)/cases/check_levels.txt)" -eq 4
	python3 scripts/levels/check_targets.py --top small_top --top-out $(TARGETS_CASE)/small_top --block small_block \
		--block-out $(TARGETS_CASE)/small_block_sparse --instances $(TARGETS_CASE_INSTANCES) --lef $(SRAM_LEF) \
		$(TARGETS_CASE)/small_block.lef --floorplan-settings $(TARGETS_CASE)/floorplan.settings \
		--flat $(TARGETS_CASE)/flat_timing.json --liberty $(CELL_LIB_TYP) --between-pct 0.030 \
		--pending /dev/null > $(LEVELS_WORK)/cases/check_levels_sparse.txt; test $$? -eq 1
	grep -q "^FAIL levels/utilization/small_block: 55.0% .* at most 62% and at least 59%" $(LEVELS_WORK)/cases/check_levels_sparse.txt
	python3 scripts/levels/check_targets.py --ir-only --top small_top --top-out $(TARGETS_CASE)/small_top --block small_block \
		--block-out $(TARGETS_CASE)/small_block --instances $(TARGETS_CASE_INSTANCES) --lef $(SRAM_LEF) \
		$(TARGETS_CASE)/small_block.lef --floorplan-settings $(TARGETS_CASE)/floorplan.settings --flat /dev/null \
		--liberty $(CELL_LIB_TYP) --pending /dev/null > $(LEVELS_WORK)/cases/check_levels_unbounded.txt; test $$? -eq 1
	grep -q "^FAIL levels/ir: can't run: no bound of the drop between the levels" $(LEVELS_WORK)/cases/check_levels_unbounded.txt

# toggle rates, register share and SRAM accesses of a level under a load, from the sign-off's activity file or a
# SAIF of the netlist simulation
ACTIVITY_WORK ?= $(BUILD)/activity_figures
ACTIVITY_CASE := $(LEVELS_TESTS)/activity
ACTIVITY_CASE_RUN := python3 scripts/levels/activity.py --netlist $(ACTIVITY_CASE)/small_block.v \
	--liberty $(CELL_LIB_TYP) $(SRAM_LIB_TYP) --period-ns 40
test-activity:
	@mkdir -p $(ACTIVITY_WORK)/cases && rm -f $(ACTIVITY_WORK)/cases/*.json
	$(ACTIVITY_CASE_RUN) --saif $(ACTIVITY_CASE)/small_block.saif --scope small_block_tb/dut \
		--json $(ACTIVITY_WORK)/cases/small_block.json > $(ACTIVITY_WORK)/cases/activity.txt
	grep -q "toggles per net and cycle 0.2356, without the 3 clock nets 0.1238" $(ACTIVITY_WORK)/cases/activity.txt
	grep -q "registers  *2, share switching per cycle 0.3000" $(ACTIVITY_WORK)/cases/activity.txt
	grep -q "u_sram.u_macro  0.5875 (A_MEN and A_BIST_MEN weighted by A_BIST_EN duty 0.2500)" $(ACTIVITY_WORK)/cases/activity.txt
	$(ACTIVITY_CASE_RUN) --signoff-activity $(ACTIVITY_CASE)/activity.tcl \
		--json $(ACTIVITY_WORK)/cases/unparsed.json > $(ACTIVITY_WORK)/cases/activity_unparsed.txt; test $$? -eq 1
	grep -q "^FAIL activity/small_block: can't run: .*activity.tcl:7: unparsed line" $(ACTIVITY_WORK)/cases/activity_unparsed.txt
	$(ACTIVITY_CASE_RUN) --saif $(ACTIVITY_CASE)/small_block.saif --scope small_block_tb/dut --instance u_sram.u_macro \
		--json $(ACTIVITY_WORK)/cases/sparse.json > $(ACTIVITY_WORK)/cases/activity_sparse.txt; test $$? -eq 1
	grep -q "^FAIL activity/small_block: can't run: the activity names 0 of the 45 driven nets" $(ACTIVITY_WORK)/cases/activity_sparse.txt
	test ! -e $(ACTIVITY_WORK)/cases/unparsed.json -a ! -e $(ACTIVITY_WORK)/cases/sparse.json

# the current that each supply tap carries, which the chip's grid must supply
TAP_CASE := $(LEVELS_TESTS)/tap_currents
tap-currents:
	@mkdir -p $(LEVELS_WORK)
	python3 scripts/levels/tap_currents.py --def $(LEVELS_TOP_OUT)/layout/final.def \
		--current VDD $(LEVELS_TOP_OUT)/ir/VDD.current.csv --current VSS $(LEVELS_TOP_OUT)/ir/VSS.current.csv \
		--power-from $(LEVELS_TOP_OUT)/report.json --label virus --json $(LEVELS_WORK)/taps.json

test-tap-currents:
	@mkdir -p $(LEVELS_WORK)/cases
	python3 scripts/levels/tap_currents.py --def $(TAP_CASE)/small.def --current VDD $(TAP_CASE)/VDD.current.csv \
		--power-from $(TAP_CASE)/report.json --label small > $(LEVELS_WORK)/cases/taps.txt
	grep -q "^PASS taps/small/VDD: 10.0 mA over 1 taps" $(LEVELS_WORK)/cases/taps.txt
	python3 scripts/levels/tap_currents.py --def $(TAP_CASE)/small.def --current VDD $(TAP_CASE)/VDD.current.csv \
		--power-from $(TAP_CASE)/report_double.json --label small > $(LEVELS_WORK)/cases/taps_double.txt; test $$? -eq 1
	grep -q "^FAIL taps/small/VDD: 10.0 mA over 1 taps, 20.0 mA from 24.00 mW" $(LEVELS_WORK)/cases/taps_double.txt
	python3 scripts/levels/tap_currents.py --def $(TAP_CASE)/deep.def --current VDD $(TAP_CASE)/VDD_deep.current.csv \
		--power-from $(TAP_CASE)/report.json --label deep > $(LEVELS_WORK)/cases/taps_deep.txt
	grep -q "^PASS taps/deep/VDD: 10.0 mA over 1 taps" $(LEVELS_WORK)/cases/taps_deep.txt

# an include leaves the including Makefile's default goal as it was
.DEFAULT_GOAL := $(levels_goal)
