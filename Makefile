include tools/tools.mk
include tools/netlist_sim.mk

BUILD ?= build
STAMP := python3 scripts/content_stamp.py

# kit views, those of the platform that the sign-off reads, and the SRAM's from the kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export CELL_LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export CELL_LIB_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_LIB_SLOW := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export SRAM_LIB_FAST := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export SRAM_LIB_TYP := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export RC_SETUP := $(PLATFORM)/setRC.tcl
export THREADS

# sources, the package first
RTL_FILES ?= rtl/sqm_pkg.sv $(filter-out rtl/sqm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

P := $(BUILD)/sqm_partition
T := $(BUILD)/sqm_top
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

.PHONY: all partition top synth-partition synth-top sizes \
	floorplan-partition power-partition place-partition clock-partition route-partition eco-partition \
	views-partition floorplan-top power-top place-top clock-top route-top eco-top \
	images check-floorplan test-check-floorplan early-partition early-top flow-ci ci function-partition function-top bench cases clean FORCE
.SECONDARY:

all: place-partition place-top images check-floorplan

partition: route-partition
top: route-top

synth-partition: $(P)/synth.v
synth-top: $(T)/synth.v
sizes: $(BUILD)/floorplan_sizes.json
floorplan-partition: $(P)/1_floorplan.odb
power-partition: $(P)/2_power.odb
place-partition: $(P)/3_place.odb
clock-partition: $(P)/4_clock.odb
route-partition: $(P)/5_route.odb
eco-partition: $(P)/6_eco.odb
PARTITION_VIEW_FILES := $(addprefix $(P)/views/,sqm_partition.lef sqm_partition_slow.lib sqm_partition_typ.lib sqm_partition_fast.lib)
views-partition: $(PARTITION_VIEW_FILES)
floorplan-top: $(T)/1_floorplan.odb
power-top: $(T)/2_power.odb
place-top: $(T)/3_place.odb
clock-top: $(T)/4_clock.odb
route-top: $(T)/5_route.odb
eco-top: $(T)/6_eco.odb

# synthesis at the slow corner
$(BUILD)/%/synth.stamp: FORCE
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@$(STAMP) $@ $(RTL_FILES) constraints/$*.sdc constraints/$*_func.sdc $(SYNTHESIS_FILES) -- $(RTL_FILES)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	SDC_FILE=constraints/$*_func.sdc $(call synthesize,$*,$(BUILD)/$*)
	python3 scripts/unit_cells.py $@ $(CELL_LIB_SLOW) > $(BUILD)/$*/reports/synth_units.txt

# core and die sizes from the measured areas; TOP_SIZING= sizes the partition alone, at the plan's aspect
TOP_SIZING ?= $(T)/synth.v
$(BUILD)/floorplan_sizes.stamp: $(P)/synth.v $(TOP_SIZING) FORCE
	@$(STAMP) $@ $(P)/synth.v $(TOP_SIZING) scripts/size_floorplan.py scripts/liberty_area.py

$(BUILD)/floorplan_sizes.json: $(BUILD)/floorplan_sizes.stamp
	python3 scripts/size_floorplan.py --partition $(P)/synth.v $(if $(TOP_SIZING),--top $(TOP_SIZING)) \
		--liberty $(CELL_LIB_SLOW) --sram-lef $(SRAM_LEF) -o $@

# layout stages, each from the one before
# $(call stage_inputs,DESIGN,STAGE) lists what a stage reads besides the database before it
level_sqm_partition := partition
level_sqm_top := top
stage_inputs = $(FLOW_COMMON) flow/$(level_$(1))/setup.tcl flow/$(level_$(1))/$(2).tcl \
	constraints/$(1).sdc $(sort $(wildcard constraints/$(1)_*.sdc)) $(LAYOUT_FILES)

define layout_stage
$(BUILD)/%/$(2).stamp: $(BUILD)/%/$(1) $(3) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(call stage_inputs,$$*,$(4))

$(BUILD)/%/$(2).odb: $(BUILD)/%/$(2).stamp
	DESIGN=$$* LEVEL=$$(level_$$*) BUILD_DIR=$(BUILD)/$$* INPUT=$(BUILD)/$$*/$(1) STAGE=$(2) \
	SIZES=$(BUILD)/floorplan_sizes.tcl PARTITION_VIEWS=$(P)/views \
		$$(call lay_out,flow/$$(level_$$*)/$(4).tcl,$(BUILD)/$$*/logs/$(2).log)
endef

$(eval $(call layout_stage,synth.v,1_floorplan,$(BUILD)/floorplan_sizes.json,floorplan))
$(eval $(call layout_stage,1_floorplan.odb,2_power,,power))
$(eval $(call layout_stage,2_power.odb,3_place,,place))
$(eval $(call layout_stage,3_place.odb,4_clock,,clock))
$(eval $(call layout_stage,4_clock.odb,5_route,,route))
$(eval $(call layout_stage,5_route.odb,6_eco,$(wildcard eco/*/*.tcl),eco))

# the top places the partition as a hard macro
$(T)/1_floorplan.stamp: $(P)/views/sqm_partition.lef
$(T)/3_place.stamp: $(PARTITION_VIEW_FILES)

# partition views for the top, one corner a session, from the partition with its clock tree, so that its clk
# pin shows the tree's first buffer and not every flip-flop; PARTITION_VIEW_STAGE=2_power gives an abstract
# of the floorplan before the partition is placed
PARTITION_VIEW_STAGE ?= 4_clock
$(P)/views.stamp: $(P)/$(PARTITION_VIEW_STAGE).odb FORCE
	@$(STAMP) $@ $(P)/$(PARTITION_VIEW_STAGE).odb flow/partition/views.tcl constraints/sqm_partition.sdc \
		constraints/sqm_partition_func.sdc $(LAYOUT_FILES)

$(PARTITION_VIEW_FILES) &: $(P)/views.stamp
	@mkdir -p $(P)/views
	for corner in slow typ fast; do \
		DESIGN=sqm_partition BUILD_DIR=$(P) INPUT=$(P)/$(PARTITION_VIEW_STAGE).odb VIEW_CORNER=$$corner \
			$(call lay_out,flow/partition/views.tcl,$(P)/logs/views_$$corner.log) || exit 1; \
	done

images: doc/images/sqm_partition_placed.png doc/images/sqm_top_placed.png

# pictures of the placed levels, cut to 16 colours to stay small
doc/images/%_placed.png: $(BUILD)/%/3_place.def flow/common/picture.tcl
	DESIGN=$* DEF=$< IMAGE=$@ PARTITION_VIEWS=$(P)/views $(call draw,flow/common/picture.tcl,$(BUILD)/$*/logs/picture.log)
	convert $@ -colors 16 $@

$(BUILD)/%/3_place.def: $(BUILD)/%/3_place.odb
	@test -f $@

# floorplan and scan targets on the placed levels
check-floorplan: $(P)/3_place.def $(T)/3_place.def
	python3 scripts/check_floorplan.py --def $(P)/3_place.def --settings $(P)/1_floorplan.settings $(P)/3_place.settings \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
	python3 scripts/check_floorplan.py --def $(T)/3_place.def --settings $(T)/1_floorplan.settings $(T)/3_place.settings \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(P)/views/sqm_partition.lef

# the check must fail on a partition whose north-row SRAM faces the die's edge, and on nothing else
test-check-floorplan:
	python3 scripts/check_floorplan.py --def tests/cases/check_floorplan/flipped_sram.def \
		--settings tests/cases/check_floorplan/flipped_sram.settings --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
		> $(BUILD)/check_floorplan_case.txt; test $$? -eq 1
	grep -q "^FAIL sram_orientation: history_1 in the north row is MX" $(BUILD)/check_floorplan_case.txt
	test "$$(grep -c '^FAIL' $(BUILD)/check_floorplan_case.txt)" -eq 1

# the sign-off's early check of each level's constraints and taps, on its placed DEF
early-partition: $(P)/3_place.def
	signoff run signoff/sqm_partition.toml --early $(P)/3_place.def

early-top: $(T)/3_place.def
	signoff run signoff/sqm_top.toml --early $(T)/3_place.def

# the flow's part of continuous integration
flow-ci: place-partition place-top check-floorplan test-check-floorplan early-partition early-top

# the function checks of each level: lock, design, testbench on the RTL, mutants and coverage
function-partition:
	signoff run signoff/sqm_partition.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/function/sqm_partition

function-top:
	signoff run signoff/sqm_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/function/sqm_top

bench:
	tb/run.sh

cases:
	python3 model/test_model.py
	python3 model/make_cases.py

ci: function-top function-partition flow-ci

clean:
	rm -rf $(P) $(T) $(BUILD)/floorplan_sizes.*
