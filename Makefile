include tools/tools.mk
include tools/netlist_sim.mk
include tools/equivalence.mk

BUILD ?= build
STAMP := python3 scripts/content_stamp.py

# the design built: sqm (release 1.1, three channels a partition) or sqm24 (six channels a partition, the same
# sources with SQM24 defined); every target below builds the variant named here
VARIANT ?= sqm
PARTITION := $(VARIANT)_partition
TOP := $(VARIANT)_top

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
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export THREADS
LAYOUT_TECH := $(PLATFORM)/sg13g2.lyt
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

# sources, the package first; the partition reads only its own, as its design file lists them
RTL_FILES ?= rtl/sqm_pkg.sv $(filter-out rtl/sqm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
rtl_sqm_top := $(RTL_FILES)
rtl_sqm_partition := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sqm_partition.json'))['files']))")
rtl_sqm24_top := $(rtl_sqm_top)
rtl_sqm24_partition := $(rtl_sqm_partition)
defines_sqm24_top := SQM24
defines_sqm24_partition := SQM24

# the derivative's constraint files source the base's, which are inputs too
constraint_files = constraints/$(1).sdc $(sort $(wildcard constraints/$(1)_*.sdc)) \
	$(if $(findstring sqm24_,$(1)),$(call constraint_files,$(subst sqm24_,sqm_,$(1))))

P := $(BUILD)/$(PARTITION)
T := $(BUILD)/$(TOP)
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

.PHONY: all partition top synth-partition synth-top sizes \
	floorplan-partition power-partition place-partition clock-partition route-partition detail-partition \
	eco-partition final-partition gds-partition views-partition \
	floorplan-top power-top place-top clock-top route-top detail-top eco-top final-top gds-top \
	images check-floorplan test-check-floorplan gate test-gate early-partition early-top \
	flow-ci ci function-partition function-top bench cases signoff clean FORCE
.SECONDARY:

all: gds-partition gds-top views-partition images check-floorplan

partition: gds-partition views-partition
top: gds-top

synth-partition: $(P)/synth.v
synth-top: $(T)/synth.v
sizes: $(P)/sizes.json $(T)/sizes.json
floorplan-partition: $(P)/1_floorplan.odb
power-partition: $(P)/2_power.odb
place-partition: $(P)/3_place.odb
clock-partition: $(P)/4_clock.odb
route-partition: $(P)/5_route.odb
detail-partition: $(P)/6_detail.odb
eco-partition: $(P)/7_eco.odb
final-partition: $(P)/final.def
gds-partition: $(P)/final.gds
PARTITION_VIEW_FILES := $(addprefix $(P)/views/,$(PARTITION).lef $(PARTITION)_slow.lib $(PARTITION)_typ.lib $(PARTITION)_fast.lib)
views-partition: $(PARTITION_VIEW_FILES)
floorplan-top: $(T)/1_floorplan.odb
power-top: $(T)/2_power.odb
place-top: $(T)/3_place.odb
clock-top: $(T)/4_clock.odb
route-top: $(T)/5_route.odb
detail-top: $(T)/6_detail.odb
eco-top: $(T)/7_eco.odb
final-top: $(T)/final.def
gds-top: $(T)/final.gds

# synthesis at the slow corner
$(BUILD)/%/synth.stamp: FORCE
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@$(STAMP) $@ $(rtl_$*) $(call constraint_files,$*) $(SYNTHESIS_FILES) -- $(rtl_$*) $(defines_$*)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	RTL_FILES="$(rtl_$*)" RTL_DEFINES="$(defines_$*)" SDC_FILE=constraints/$*_func.sdc $(call synthesize,$*,$(BUILD)/$*)
	python3 scripts/unit_cells.py $@ $(CELL_LIB_SLOW) > $(BUILD)/$*/reports/synth_units.txt

# core and die sizes from the measured areas
# the routed layouts of runs p3d and ti5 hold 1.136 and 1.146 times the scan netlists' cell area, less about
# 0.02 that the clock tree no longer takes; each core is sized one point under its utilization target, which
# holds on the routed layout
SIZE_GROWTH := --partition-growth 1.12 --top-growth 1.13 --partition-utilization 0.61 --top-utilization 0.59
# the partition's core height sets the top's die at 1.6:1, and so the top's placeable area; it is fixed, so that
# changes of the top leave the partition be. 1198.26 um, found from those growths, left the top's routed cells
# at 60.3% in run t12, with the setup repair that the covariance products need at global routing; one row
# more (3.78 um) gives the top 61,000 um2 more and keeps both dies within their goals
PARTITION_CORE_HEIGHT ?= 1202.04
size_inputs = scripts/size_floorplan.py scripts/liberty_area.py
$(P)/sizes.stamp: $(P)/synth.v FORCE
	@$(STAMP) $@ $(P)/synth.v $(size_inputs) -- $(PARTITION_CORE_HEIGHT) $(SIZE_GROWTH)

$(P)/sizes.json: $(P)/sizes.stamp
	python3 scripts/size_floorplan.py --partition $(P)/synth.v --core-height $(PARTITION_CORE_HEIGHT) $(SIZE_GROWTH) \
		--liberty $(CELL_LIB_SLOW) --sram-lef $(SRAM_LEF) -o $@

$(T)/sizes.stamp: $(P)/synth.v $(T)/synth.v FORCE
	@$(STAMP) $@ $(P)/synth.v $(T)/synth.v $(size_inputs) -- $(PARTITION_CORE_HEIGHT) $(SIZE_GROWTH)

$(T)/sizes.json: $(T)/sizes.stamp
	python3 scripts/size_floorplan.py --partition $(P)/synth.v --top $(T)/synth.v --core-height $(PARTITION_CORE_HEIGHT) \
		$(SIZE_GROWTH) --liberty $(CELL_LIB_SLOW) --sram-lef $(SRAM_LEF) -o $@

# layout stages, each from the one before
# $(call stage_inputs,DESIGN,STAGE) lists what a stage reads besides the database before it
level_sqm_partition := partition
level_sqm_top := top
level_sqm24_partition := partition
level_sqm24_top := top
stage_inputs = $(FLOW_COMMON) flow/$(level_$(1))/setup.tcl flow/$(level_$(1))/$(2).tcl \
	$(call constraint_files,$(1)) $(LAYOUT_FILES)

define layout_stage
$(BUILD)/%/$(2).stamp: $(BUILD)/%/$(1) $(3) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(call stage_inputs,$$*,$(4))

$(BUILD)/%/$(2).odb: $(BUILD)/%/$(2).stamp
	DESIGN=$$* LEVEL=$$(level_$$*) BUILD_DIR=$(BUILD)/$$* INPUT=$(BUILD)/$$*/$(1) STAGE=$(2) \
	SIZES=$(BUILD)/$$*/sizes.tcl PARTITION_VIEWS=$(P)/views \
		$$(call lay_out,flow/$$(level_$$*)/$(4).tcl,$(BUILD)/$$*/logs/$(2).log)
endef

$(eval $(call layout_stage,synth.v,1_floorplan,$(BUILD)/%/sizes.json,floorplan))
$(eval $(call layout_stage,1_floorplan.odb,2_power,,power))
$(eval $(call layout_stage,2_power.odb,3_place,,place))
$(eval $(call layout_stage,3_place.odb,4_clock,,clock))
$(eval $(call layout_stage,4_clock.odb,5_route,,route))
$(eval $(call layout_stage,5_route.odb,6_detail,,detail))
$(eval $(call layout_stage,6_detail.odb,7_eco,$(wildcard eco/*/*.tcl),eco))
$(eval $(call layout_stage,7_eco.odb,8_final,,final))

# the final stage writes the database and DEF that the sign-off reads
$(BUILD)/%/final.def: $(BUILD)/%/8_final.odb
	@test -f $@

# GDS: the final DEF with the cells', SRAMs' and partitions' own layouts merged in
gds_lefs_$(PARTITION) := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
gds_cells_$(PARTITION) := $(CELL_GDS) $(SRAM_GDS)
gds_lefs_$(TOP) := $(gds_lefs_$(PARTITION)) $(P)/views/$(PARTITION).lef
gds_cells_$(TOP) := $(gds_cells_$(PARTITION)) $(P)/final.gds
$(T)/final.gds: $(P)/final.gds $(P)/views/$(PARTITION).lef

$(BUILD)/%/final.gds: $(BUILD)/%/final.def scripts/def_to_gds.py
	klayout -b -r scripts/def_to_gds.py -rd def_file=$< -rd output=$@ -rd tech_file=$(LAYOUT_TECH) \
		-rd lef_files="$(gds_lefs_$*)" -rd gds_files="$(gds_cells_$*)" > $(BUILD)/$*/logs/gds.log 2>&1

# the top places the partition as a hard macro
$(T)/1_floorplan.stamp: $(P)/views/$(PARTITION).lef
$(T)/3_place.stamp: $(PARTITION_VIEW_FILES)

# partition views for the top, one corner a session, from the routed partition; PARTITION_VIEW_STAGE=4_clock
# lets the top start from the partition with its clock tree, whose clk pin then shows the tree's first buffer
PARTITION_VIEW_STAGE ?= 8_final
$(P)/views.stamp: $(P)/$(PARTITION_VIEW_STAGE).odb FORCE
	@$(STAMP) $@ $(P)/$(PARTITION_VIEW_STAGE).odb flow/partition/views.tcl $(call constraint_files,$(PARTITION)) \
		$(LAYOUT_FILES) -- $(PARTITION_VIEW_STAGE)

$(PARTITION_VIEW_FILES) &: $(P)/views.stamp
	@mkdir -p $(P)/views
	for corner in slow typ fast; do \
		DESIGN=$(PARTITION) BUILD_DIR=$(P) INPUT=$(P)/$(PARTITION_VIEW_STAGE).odb VIEW_CORNER=$$corner \
			$(call lay_out,flow/partition/views.tcl,$(P)/logs/views_$$corner.log) || exit 1; \
	done

images: $(foreach level,$(PARTITION) $(TOP),doc/images/$(level)_placed.png doc/images/$(level)_routed.png)

# pictures of the placed and routed levels, cut to 16 colours to stay small
doc/images/%_placed.png: $(BUILD)/%/3_place.def flow/common/picture.tcl
	DESIGN=$* DEF=$< IMAGE=$@ PARTITION_VIEWS=$(P)/views $(call draw,flow/common/picture.tcl,$(BUILD)/$*/logs/picture.log)
	convert $@ -colors 16 $@

doc/images/%_routed.png: $(BUILD)/%/final.def flow/common/picture.tcl
	DESIGN=$* DEF=$< IMAGE=$@ PARTITION_VIEWS=$(P)/views $(call draw,flow/common/picture.tcl,$(BUILD)/$*/logs/picture_routed.log)
	convert $@ -colors 16 $@

$(BUILD)/%/3_place.def: $(BUILD)/%/3_place.odb
	@test -f $@

# floorplan and scan targets on the placed levels
check-floorplan: $(P)/3_place.def $(T)/3_place.def
	python3 scripts/check_floorplan.py --def $(P)/3_place.def --settings $(P)/1_floorplan.settings $(P)/3_place.settings \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
	python3 scripts/check_floorplan.py --def $(T)/3_place.def --settings $(T)/1_floorplan.settings $(T)/3_place.settings \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(P)/views/$(PARTITION).lef

# the check must fail on a partition whose north-row SRAM faces the die's edge, and on nothing else
test-check-floorplan:
	python3 scripts/check_floorplan.py --def tests/cases/check_floorplan/flipped_sram.def \
		--settings tests/cases/check_floorplan/flipped_sram.settings --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
		> $(BUILD)/check_floorplan_case.txt; test $$? -eq 1
	grep -q "^FAIL sram_orientation: history_1 in the north row is MX" $(BUILD)/check_floorplan_case.txt
	test "$$(grep -c '^FAIL' $(BUILD)/check_floorplan_case.txt)" -eq 1

# the flow's gate on each level's last stage: timed endpoints, constraints that match, legal macros, supplies,
# routed nets, and slack and router markers unless signoff/pending lists them
gate: final-partition final-top
	python3 scripts/flow_gate.py --level $(PARTITION)=$(P) --level $(TOP)=$(T) --pending signoff/pending

# the gate must fail on a hold miss that the pending list does not name and on an unconstrained endpoint,
# pass the router markers that the list names, and fail on a report that it can't read
GATE_CASES := tests/cases/flow_gate
test-gate:
	@mkdir -p $(BUILD)
	python3 scripts/flow_gate.py --level sqm_partition=$(GATE_CASES)/missed --pending $(GATE_CASES)/pending \
		> $(BUILD)/flow_gate_missed.txt; test $$? -eq 1
	grep -q "^FAIL sqm_partition:slack:hold/func/fast: -0.012" $(BUILD)/flow_gate_missed.txt
	grep -q "^FAIL sqm_partition:constrained: 8_final_unconstrained.txt: u_dump_chain" $(BUILD)/flow_gate_missed.txt
	grep -q "^PASS sqm_partition:routing: 3 markers" $(BUILD)/flow_gate_missed.txt
	test "$$(grep -c '^FAIL' $(BUILD)/flow_gate_missed.txt)" -eq 3
	python3 scripts/flow_gate.py --level sqm_partition=$(GATE_CASES)/garbled --pending $(GATE_CASES)/pending \
		> $(BUILD)/flow_gate_garbled.txt; test $$? -eq 1
	grep -q "^FAIL sqm_partition:metrics: .*unreadable line" $(BUILD)/flow_gate_garbled.txt

# the sign-off's early check of each level's constraints and taps, on its placed DEF
early-partition: $(P)/3_place.def
	signoff run signoff/$(PARTITION).toml --early $(P)/3_place.def

early-top: $(T)/3_place.def
	signoff run signoff/$(TOP).toml --early $(T)/3_place.def

# the flow's part of continuous integration: both levels at full size through detailed routing and the
# routed ECO to the final database, the gate, the floorplan check and the early sign-off of each level
flow-ci: gate test-gate check-floorplan test-check-floorplan early-partition early-top

# the function checks of each level: lock, design, testbench on the RTL, mutants and coverage
function-partition:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/function/$(PARTITION)

function-top:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/function/$(TOP)

bench:
	tb/run.sh

cases:
	python3 model/test_model.py
	python3 model/make_cases.py

ci: function-top function-partition flow-ci equivalence test-equivalence netlist-sim test-netlist-sim test-levels

# the newest layout of each level against the RTL, after the flow
equivalence: equivalence-$(PARTITION) equivalence-$(TOP)

clean:
	rm -rf $(P) $(T)

# checks across the levels
include scripts/levels/levels.mk

# power and IR of both levels at the tester's loads
include scripts/levels/loads.mk

# views for chip integration
include handoff.mk

# every level from its sources to GDS, each level's whole sign-off run, partition first, and the project's own
# checks on the results
# a level that fails still lets the other run, and the target fails at the end
# SIGNOFF_FLAGS=--release makes each level's run a release run, in which an open item fails; the command compares a
# release run with the record, so it needs a recorded run before it
SIGNOFF_FLAGS ?= --record
signoff: gds-partition views-partition gds-top
	status=0; \
	signoff run signoff/$(PARTITION).toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) netlist-sim levels || status=1; \
	exit $$status

# the design review's 5 ms stall of tready with dumps every 1 ms, outside ci because it takes over a minute
.PHONY: long-stall
long-stall:
	python3 model/make_cases.py --folder $(BUILD)/cases long_stall
	BENCH_BUILD=$(BUILD)/bench_long BENCH_CASES=$(BUILD)/cases tb/run.sh long_stall
