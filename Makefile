include tools/tools.mk
include tools/netlist_sim.mk
include tools/equivalence.mk
include tools/unit_bench.mk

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

.PHONY: all partition top synth-partition synth-top sizes grid-estimate \
	floorplan-partition power-partition place-partition clock-partition route-partition detail-partition \
	eco-partition final-partition gds-partition views-partition \
	floorplan-top power-top place-top clock-top route-top detail-top eco-top final-top gds-top \
	images heatmaps check-floorplan test-check-floorplan gate test-gate early-partition early-top \
	flow-ci ci ci-derivative variant-settings test-variant-settings bench-shift-fill test-bench-shift-fill function-partition function-top bench cases signoff clean FORCE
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
# both partitions are sized at 61.6%: the deformation test's copy of the thresholds added 1.0% to their
# synthesized cells, which at 61% put SQM-24's die 0.9% over the specification's goal and left the base's top
# with 6 gcell edges over capacity at the mouth of the central channel after repair; their releases routed at
# 61.0% and 60.6% from 61%, so 0.6 points more stays under the 62% target and keeps both outlines
PARTITION_SIZING_sqm := 0.616
PARTITION_SIZING_sqm24 := 0.616
SIZE_GROWTH := --partition-growth 1.12 --top-growth 1.13 --partition-utilization $(PARTITION_SIZING_$(VARIANT)) \
	--top-utilization 0.59
# the partition's core height sets the top's die at 1.6:1, and so the top's placeable area; it is fixed, so that
# changes of the top leave the partition be. 1198.26 um, found from those growths, left the top's routed cells
# at 60.3% in run t12, with the setup repair that the covariance products need at global routing; one row
# more (3.78 um) gives the top 61,000 um2 more and keeps both dies within their goals
PARTITION_CORE_HEIGHT_sqm := 1202.04
# SQM-24: 403 rows, one above the height that the same growths and targets give from its first synthesis; at
# 402 rows the top's routed cells filled 60.3% of its own area, and at 404 the top's die was 0.08% over the
# specification's outline goal
PARTITION_CORE_HEIGHT_sqm24 := 1523.34
# the settings of each variant are assigned here, not taken from the environment, since the make of the base
# exports its trunks and tap depth to the make of the derivative that ci calls; make's command line still sets them
PARTITION_CORE_HEIGHT := $(PARTITION_CORE_HEIGHT_$(VARIANT))

# the top's supply trunks, each as its center across the die, its count of straps and its tapped edges
# release 1.1: the west block draws most of the top's own current from the tap at W/6, which took 80 mA at virus
# load, so its trunk has four straps; the trunks over the partitions have four too, except at 2W/3, where a
# fourth strap would reach the channel between the partitions and cut its VSS straps, and at W/3, where more
# than two would part the west block's VSS straps from the partition's
TOP_TRUNKS_sqm := 1/6 4 north 1/3 2 south 1/2 4 north 2/3 3 south 5/6 4 north
# SQM-24: from the budget per tap and strap in the specification; the west block's trunk is tapped on both edges,
# so that the ring SRAMs in its south part draw from the south edge too, and so is the trunk over the middle of
# the east column of partitions, which also feeds the east strip; the west column's trunk is tapped on the north
# edge. The estimate at placement put the trunk of a south tap over the central channel 1.4% down on VDD in
# the south-east partition, and a west trunk at 0.09 1.4% down at the covariance clock gates below it
TOP_TRUNKS_sqm24 := 0.12 4 {north south} 0.378 5 north 0.7805 5 {north south}
TOP_TRUNKS := $(TOP_TRUNKS_$(VARIANT))
# depth of each tap's pin from the die's edge
TOP_TAP_DEPTH_sqm := 2.0
TOP_TAP_DEPTH_sqm24 := 12.0
TOP_TAP_DEPTH := $(TOP_TAP_DEPTH_$(VARIANT))
# placement fences: release 1.1 keeps them through the layout; SQM-24 drops them after global placement (see
# the record of release 2.0 for the channel mouths that they filled)
TOP_FENCES_sqm := layout
TOP_FENCES_sqm24 := placement
TOP_FENCES := $(TOP_FENCES_$(VARIANT))
# the ring SRAMs' orientations, the lower and the upper SRAM of each pair; SQM-24 turns them so that their
# data pins face the west block
TOP_SRAM_ORIENTATIONS_sqm := MX R0
TOP_SRAM_ORIENTATIONS_sqm24 := R180 MY
TOP_SRAM_ORIENTATIONS := $(TOP_SRAM_ORIENTATIONS_$(VARIANT))
# options of the clock tree's rules; SQM-24 keeps the wide rule to the roots
TOP_CLOCK_RULES_sqm :=
TOP_CLOCK_RULES_sqm24 := -apply_ndr root_only
TOP_CLOCK_RULES := $(TOP_CLOCK_RULES_$(VARIANT))
# offset of the top's TopMetal2 straps; SQM-24's central channel lies at 1,542.24 to 1,580.04 um, and at 20 um
# only a VDD strap crossed it, which left the channel's VSS rails on the strap ends alone (1.354% of drop at its
# clock buffers); at 4.8 um VDD stands at 1,536.14 to 1,556.14 um and VSS at 1,566.14 to 1,586.14 um
TOP_STRAP_OFFSET_sqm := 20.0
TOP_STRAP_OFFSET_sqm24 := 4.8
TOP_STRAP_OFFSET := $(TOP_STRAP_OFFSET_$(VARIANT))
export TOP_TRUNKS TOP_TAP_DEPTH TOP_FENCES TOP_SRAM_ORIENTATIONS TOP_CLOCK_RULES TOP_STRAP_OFFSET
TOP_SETTINGS = $(TOP_TRUNKS) $(TOP_TAP_DEPTH) $(TOP_FENCES) $(TOP_SRAM_ORIENTATIONS) $(TOP_CLOCK_RULES) $(TOP_STRAP_OFFSET)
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
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(call stage_inputs,$$*,$(4)) $$(if $$(findstring _top,$$*),-- $$(TOP_SETTINGS))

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

# the top's placement density and its west block at a scale that shows the cells, and the congestion of global
# routing, which the picture's own router finds again on the global-routed placement with the flow's capacities
heatmaps: doc/images/$(TOP)_density.png doc/images/$(TOP)_congestion.png

doc/images/$(TOP)_density.png: $(T)/3_place.def scripts/heatmaps.tcl
	DESIGN=$(TOP) MAP=placed DEF=$< PARTITION_VIEWS=$(P)/views IMAGE_DENSITY=$@ IMAGE_WEST=doc/images/$(TOP)_west_placed.png \
		$(call draw_maps,scripts/heatmaps.tcl,$(T)/logs/heatmap_placed.log)
	convert $@ -colors 16 $@
	convert doc/images/$(TOP)_west_placed.png -colors 16 doc/images/$(TOP)_west_placed.png

doc/images/$(TOP)_congestion.png: $(T)/5_route.def scripts/heatmaps.tcl
	DESIGN=$(TOP) MAP=congestion DEF=$< PARTITION_VIEWS=$(P)/views IMAGE_CONGESTION=$@ \
		$(call draw_maps,scripts/heatmaps.tcl,$(T)/logs/heatmap_congestion.log)
	convert $@ -colors 16 $@

$(BUILD)/%/5_route.def: $(BUILD)/%/5_route.odb
	@test -f $@

$(BUILD)/%/3_place.def: $(BUILD)/%/3_place.odb
	@test -f $@

# the grid's estimate on the placed top at each load's planned powers, before the sign-off's analysis of the routed
# layout: the partitions at their planned power, the SRAMs at theirs, and the top's own cells at one activity that
# gives the rest of the top's planned power
GRID_LOADS := virus:95:105:0.5 mbist:70:79:4.5 shift:53:50:0.1
grid-estimate: $(T)/3_place.def $(P)/views/$(PARTITION)_typ.lib
	@for load in $(GRID_LOADS); do \
		set -- $$(echo $$load | tr : ' '); \
		scripts/grid/estimate.sh $(T)/3_place.def $(BUILD)/grid_estimate/$(TOP) $(P)/views $$1 $$2 $$3 $$4 || exit 1; \
	done

# floorplan and scan targets on the placed levels
check-floorplan: $(P)/3_place.def $(T)/3_place.def
	python3 scripts/check_floorplan.py --def $(P)/3_place.def --settings $(P)/1_floorplan.settings $(P)/3_place.settings \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
	python3 scripts/check_floorplan.py --def $(T)/3_place.def --settings $(T)/1_floorplan.settings $(T)/3_place.settings \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(P)/views/$(PARTITION).lef --trunks "$(TOP_TRUNKS)"

# the check must fail on a partition whose north-row SRAM faces the die's edge, and on nothing else, and on the
# placed top held to the other variant's supply trunks, at its taps alone
TAPS_CASE := $(if $(filter sqm24,$(VARIANT)),sqm,sqm24)
test-check-floorplan: $(T)/3_place.def
	python3 scripts/check_floorplan.py --def tests/cases/check_floorplan/flipped_sram.def \
		--settings tests/cases/check_floorplan/flipped_sram.settings --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
		> $(BUILD)/check_floorplan_case.txt; test $$? -eq 1
	grep -q "^FAIL sram_orientation: history_1 in the north row is MX" $(BUILD)/check_floorplan_case.txt
	test "$$(grep -c '^FAIL' $(BUILD)/check_floorplan_case.txt)" -eq 1
	python3 scripts/check_floorplan.py --def $(T)/3_place.def --settings $(T)/1_floorplan.settings $(T)/3_place.settings \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(P)/views/$(PARTITION).lef --trunks "$(TOP_TRUNKS_$(TAPS_CASE))" \
		> $(BUILD)/check_floorplan_taps_case.txt; test $$? -eq 1
	grep -q "^FAIL supply_taps: " $(BUILD)/check_floorplan_taps_case.txt
	test "$$(grep -c '^FAIL' $(BUILD)/check_floorplan_taps_case.txt)" -eq 1

# the flow's gate on each level's last stage: timed endpoints, constraints that match, legal macros, supplies,
# routed nets, each mode's worst paths, and slack and router markers unless signoff/pending lists them;
# GATE_STAGE=5_route judges the global-routed databases, which have no wires, markers or mode reports to judge
GATE_STAGE ?= 8_final
GATE_PENDING ?= signoff/pending
gate: $(P)/$(GATE_STAGE).odb $(T)/$(GATE_STAGE).odb
	python3 scripts/flow_gate.py --level $(PARTITION)=$(P) --level $(TOP)=$(T) --stage $(GATE_STAGE) \
		--pending $(GATE_PENDING)

# the gate must fail on a hold miss that the pending list does not name, in the stage's figures and in a mode's
# report, and on an unconstrained endpoint; pass the router markers and the mode's miss that the list names; fail on
# a report that it can't read, a mode's report that is missing or cut short, and at global routing on a name in
# the constraints that matches nothing and on a hold miss, or on a stage that the flow did not reach
# the final stage's check of each mode's constraints runs on the top's final database: with the real constraints
# every list is empty, shift times every scan_out and scan_in port, and func and bist hold scan_in to more than a
# clk cycle, and with shift constraints that leave scan_out without an output delay the shift list names exactly
# those ports
GATE_CASES := tests/cases/flow_gate
GATE_WORK := $(BUILD)/flow_gate_cases
FINAL_CASE := tests/cases/final_constraints
FINAL_CASE_WORK := $(GATE_WORK)/final_constraints
final_case = DESIGN=$(TOP) LEVEL=top BUILD_DIR=$(FINAL_CASE_WORK)/$(1) INPUT=$(T)/8_final.odb STAGE=8_final \
	PARTITION_VIEWS=$(P)/views $(2) $(call lay_out,$(FINAL_CASE)/mode_loop.tcl,$(FINAL_CASE_WORK)/$(1).log)
test-gate: $(T)/8_final.odb
	@mkdir -p $(GATE_WORK)
	python3 scripts/flow_gate.py --level sqm_partition=$(GATE_CASES)/missed --pending $(GATE_CASES)/pending \
		> $(GATE_WORK)/missed.txt; test $$? -eq 1
	grep -q "^FAIL sqm_partition:slack:hold/func/fast: -0.012" $(GATE_WORK)/missed.txt
	grep -q "^FAIL sqm_partition:slack:hold/shift/fast: -0.012" $(GATE_WORK)/missed.txt
	grep -q "^PASS sqm_partition:slack:hold/bist/fast: -0.012 ns at 8_final, pending: " $(GATE_WORK)/missed.txt
	grep -q "^FAIL sqm_partition:constrained: 8_final_unconstrained.txt: u_dump_chain" $(GATE_WORK)/missed.txt
	grep -q "^PASS sqm_partition:routing: 3 markers" $(GATE_WORK)/missed.txt
	test "$$(grep -c '^FAIL' $(GATE_WORK)/missed.txt)" -eq 4
	python3 scripts/flow_gate.py --level sqm_partition=$(GATE_CASES)/garbled --pending $(GATE_CASES)/pending \
		> $(GATE_WORK)/garbled.txt; test $$? -eq 1
	grep -q "^FAIL sqm_partition:metrics: .*unreadable line" $(GATE_WORK)/garbled.txt
	python3 scripts/flow_gate.py --level sqm_partition=$(GATE_CASES)/mode_reports --pending $(GATE_CASES)/pending \
		> $(GATE_WORK)/mode_reports.txt; test $$? -eq 1
	grep -q "^FAIL sqm_partition:paths:shift: no 8_final_shift_paths.txt" $(GATE_WORK)/mode_reports.txt
	grep -q "^FAIL sqm_partition:paths:bist: 8_final_bist_paths.txt lacks the section fast, hold" $(GATE_WORK)/mode_reports.txt
	grep -q "^PASS sqm_partition:paths:func: " $(GATE_WORK)/mode_reports.txt
	test "$$(grep -c '^FAIL' $(GATE_WORK)/mode_reports.txt)" -eq 3
	python3 scripts/flow_gate.py --level sqm24_top=$(GATE_CASES)/global_route --stage 5_route \
		--pending $(GATE_CASES)/pending > $(GATE_WORK)/global_route.txt; test $$? -eq 1
	grep -q "^FAIL sqm24_top:constraints_match: 4_clock.log: .*not found" $(GATE_WORK)/global_route.txt
	grep -q "^FAIL sqm24_top:slack:hold/func/fast: -0.005 ns at 5_route" $(GATE_WORK)/global_route.txt
	grep -q "^PASS sqm24_top:slack:setup/func/slow: -0.030 ns at 5_route, pending: " $(GATE_WORK)/global_route.txt
	grep -q "^NOTE sqm24_top:unrouted, sqm24_top:routing: not judged at 5_route" $(GATE_WORK)/global_route.txt
	test "$$(grep -c '^FAIL' $(GATE_WORK)/global_route.txt)" -eq 3
	python3 scripts/flow_gate.py --level sqm24_top=$(GATE_CASES)/global_route --stage 8_final \
		--pending $(GATE_CASES)/pending > $(GATE_WORK)/unreached.txt; test $$? -eq 1
	grep -q "^FAIL sqm24_top:stage: no 8_final.metrics in .*, the flow reached 5_route" $(GATE_WORK)/unreached.txt
	rm -rf $(FINAL_CASE_WORK) && mkdir -p $(FINAL_CASE_WORK)/intact $(FINAL_CASE_WORK)/bad
	$(call final_case,intact,)
	ports=$$(sed -n 's/^CASE 8_final_shift: \([0-9]*\) of \1 scan_out ports timed$$/\1/p' $(FINAL_CASE_WORK)/intact.log); \
		test -n "$$ports" && test "$$ports" -gt 0
	ports=$$(sed -n 's/^CASE 8_final_shift: \([0-9]*\) of \1 scan_in ports timed$$/\1/p' $(FINAL_CASE_WORK)/intact.log); \
		test -n "$$ports" && test "$$ports" -gt 0
	for mode in func bist; do \
		slack=$$(sed -n "s/^CASE 8_final_$$mode: worst scan_in slack \(-*[0-9.]*\) ns$$/\1/p" $(FINAL_CASE_WORK)/intact.log); \
		test -n "$$slack" && python3 -c "import sys; sys.exit(not $$slack > 6.666)" || \
			{ echo "FAIL $$mode holds scan_in to a clk cycle: worst slack '$$slack' ns"; exit 1; }; done
	test "$$(cat $(FINAL_CASE_WORK)/intact/reports/8_final_*_unconstrained.txt | wc -l)" -eq 0
	$(call final_case,bad,FINAL_CASE_SHIFT=$(FINAL_CASE)/shift_without_scan_out.sdc)
	test -s $(FINAL_CASE_WORK)/bad/reports/8_final_shift_unconstrained.txt
	! grep -v '^scan_out\[[0-9]*\]$$' $(FINAL_CASE_WORK)/bad/reports/8_final_shift_unconstrained.txt
	test "$$(wc -l < $(FINAL_CASE_WORK)/bad/reports/8_final_shift_unconstrained.txt)" -eq \
		"$$(grep -o '[0-9]* scan_out ports' $(FINAL_CASE_WORK)/bad.log | head -1 | cut -d' ' -f1)"
	test "$$(cat $(FINAL_CASE_WORK)/bad/reports/8_final_func_unconstrained.txt \
		$(FINAL_CASE_WORK)/bad/reports/8_final_bist_unconstrained.txt | wc -l)" -eq 0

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

# the testbench's shift run, its fill held to the longest chain at the pins that the scan shift simulation of the
# final netlists measured; the run fails if the fill leaves that chain partly shifted
SCAN_TOP_RESULT = $(NETLIST_SIM)/scan_top.txt
longest_at_pins = $$(sed -n 's/^longest chain at the pins: \([0-9][0-9]*\) flip-flops.*/\1/p' $(SCAN_TOP_RESULT))
bench-shift-fill:
	@longest=$(longest_at_pins); test -n "$$longest" || { echo "no longest chain at the pins in $(SCAN_TOP_RESULT)"; exit 1; }; \
	echo "longest chain at the pins: $$longest flip-flops"; \
	VARIANT=$(VARIANT) BENCH_PLUSARGS=+longest_chain=$$longest tb/run.sh shift

# the shift run must fail on a chain one flip-flop longer than its fill, and name the miss
test-bench-shift-fill: bench-shift-fill
	@bench=build/bench$(if $(filter-out sqm,$(VARIANT)),_$(VARIANT)); \
	fill=$$(sed -n 's/^shift fill \([0-9][0-9]*\) cycles.*/\1/p' $$bench/shift.log); test -n "$$fill" || exit 1; \
	cp $$bench/shift.log $$bench/shift_passed.log; \
	if VARIANT=$(VARIANT) BENCH_PLUSARGS=+longest_chain=$$((fill + 1)) tb/run.sh shift; then \
		echo "FAIL test-bench-shift-fill: the shift run passed a chain of $$((fill + 1)) with a fill of $$fill"; exit 1; fi; \
	grep -q "leaves the longest chain of $$((fill + 1)) only partly shifted" $$bench/shift.log || exit 1; \
	echo "PASS test-bench-shift-fill: the shift run fails on a chain of $$((fill + 1)) with a fill of $$fill"

# the testbench's runs that watch inside the design, built with its probes at both sizes; they stay out of the
# sign-off's bench, which must not reach inside the design
PROBE_RUNS := reset_pulse threshold_write
PROBE_BUILD := BENCH_DEFINES=REGISTER_PROBES BENCH_FILES=tb/reset_probes.sv
test-bench-probes:
	$(PROBE_BUILD) BENCH_BUILD=$(BUILD)/bench_probes tb/run.sh $(PROBE_RUNS)
	$(PROBE_BUILD) VARIANT=sqm24 BENCH_BUILD=$(BUILD)/bench_probes_sqm24 tb/run.sh $(PROBE_RUNS)

cases:
	python3 model/test_model.py
	python3 model/make_cases.py

ci: function-top function-partition flow-ci equivalence test-equivalence netlist-sim test-netlist-sim test-levels \
	test-bench-shift-fill test-variant-settings test-unit-history-queue test-bench-probes
	$(MAKE) ci-derivative VARIANT=sqm24

# each variant's floorplan settings as the layout stages get them
variant-settings:
	@echo "$(VARIANT): height $(PARTITION_CORE_HEIGHT); sizing $(PARTITION_SIZING_$(VARIANT)); trunks $(TOP_TRUNKS); tap depth $(TOP_TAP_DEPTH); fences $(TOP_FENCES); SRAMs $(TOP_SRAM_ORIENTATIONS); clock rules $(TOP_CLOCK_RULES); strap offset $(TOP_STRAP_OFFSET)"

# a make of the derivative, called from a make of the base that exports the base's settings, must build the
# derivative's floorplan, and the base's own make its own
test-variant-settings:
	test "$$($(MAKE) -s --no-print-directory variant-settings VARIANT=sqm24)" = \
		"sqm24: height $(PARTITION_CORE_HEIGHT_sqm24); sizing $(PARTITION_SIZING_sqm24); trunks $(TOP_TRUNKS_sqm24); tap depth $(TOP_TAP_DEPTH_sqm24); fences $(TOP_FENCES_sqm24); SRAMs $(TOP_SRAM_ORIENTATIONS_sqm24); clock rules $(TOP_CLOCK_RULES_sqm24); strap offset $(TOP_STRAP_OFFSET_sqm24)"
	test "$$($(MAKE) -s --no-print-directory variant-settings VARIANT=sqm)" = \
		"sqm: height $(PARTITION_CORE_HEIGHT_sqm); sizing $(PARTITION_SIZING_sqm); trunks $(TOP_TRUNKS_sqm); tap depth $(TOP_TAP_DEPTH_sqm); fences $(TOP_FENCES_sqm); SRAMs $(TOP_SRAM_ORIENTATIONS_sqm); clock rules $(TOP_CLOCK_RULES_sqm); strap offset $(TOP_STRAP_OFFSET_sqm)"

# the derivative in continuous integration: its testbench, mutants and coverage at each level, the partition's flow
# to its final database and its views, the top's flow at full size through global routing with the gate on that
# stage, the floorplan check, and the early sign-off of each placed level; the top's detailed routing, the
# equivalence of the layouts and the netlist simulations are left to make signoff VARIANT=sqm24
# the top reads the routed partition's views as the release does: on views of the partition's global routing it
# missed setup at global routing on a ring SRAM's read by 0.267 ns, where it has +0.062 ns on the routed ones
ci-derivative: function-top function-partition
	$(MAKE) gate check-floorplan early-partition early-top GATE_STAGE=5_route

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
	$(MAKE) netlist-sim levels bench-shift-fill || status=1; \
	exit $$status

# the design review's 5 ms stall of tready with dumps every 1 ms, outside ci because it takes over a minute
.PHONY: long-stall
long-stall:
	python3 model/make_cases.py --folder $(BUILD)/cases long_stall
	BENCH_BUILD=$(BUILD)/bench_long BENCH_CASES=$(BUILD)/cases tb/run.sh long_stall
