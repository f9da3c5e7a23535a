# views of both levels for chip integration, from each level's final database and GDS as the layout left them;
# nothing here makes a layout, so make gds-partition views-partition gds-top comes first
handoff_goal := $(.DEFAULT_GOAL)
H := $(BUILD)/handoff$(if $(filter-out sqm,$(VARIANT)),_$(VARIANT))
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
READ_BACK_JOBS ?= $(THREADS)

# $(call handoff_made,DESIGN): the views that the layout sessions write; handoff_views adds the GDS
handoff_made = $(addprefix $(H)/$(1)/$(1),.lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_views = $(H)/$(1)/$(1).gds $(call handoff_made,$(1))
HANDOFF_VIEWS := $(call handoff_views,$(PARTITION)) $(call handoff_views,$(TOP))

.PHONY: handoff read-back-handoff test-handoff

handoff: $(HANDOFF_VIEWS)

# inputs by content: the stamps hash the layout's files but never ask make to remake them
# $(call handoff_stamp,STAMP,FILES)
handoff_stamp = mkdir -p $(H)/logs $(H)/$(PARTITION) $(H)/$(TOP) && $(STAMP) $(1) $(2) || \
	{ echo "handoff: the layout's files are missing; make gds-partition views-partition gds-top first"; exit 1; }
HANDOFF_SCRIPTS := $(sort $(wildcard flow/handoff/*.tcl)) $(LAYOUT_FILES)
# a derivative's constraints source the base's, which count too
handoff_constraints = constraints/$(1).sdc $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) \
	$(if $(filter-out sqm_%,$(1)),$(call handoff_constraints,sqm_$(subst $(VARIANT)_,,$(1))))

$(H)/stamps/$(PARTITION).stamp: FORCE
	@$(call handoff_stamp,$@,$(P)/8_final.odb $(P)/final.gds $(addprefix $(P)/views/$(PARTITION),.lef \
		$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) $(HANDOFF_SCRIPTS) \
		$(call handoff_constraints,$(PARTITION)))

$(H)/stamps/$(TOP).stamp: FORCE
	@$(call handoff_stamp,$@,$(T)/8_final.odb $(T)/final.gds $(foreach corner,$(HANDOFF_CORNERS),$(P)/views/$(PARTITION)_$(corner).lib) \
		$(HANDOFF_SCRIPTS) $(call handoff_constraints,$(TOP)))

# GDS: the layout's own file, which holds the partitions' layouts in the top
$(H)/$(PARTITION)/$(PARTITION).gds: $(H)/stamps/$(PARTITION).stamp
	cp $(P)/final.gds $@

$(H)/$(TOP)/$(TOP).gds: $(H)/stamps/$(TOP).stamp
	cp $(T)/final.gds $@

# $(call handoff_session,DESIGN,SCRIPT,LOG,SETTINGS): one layout session on the level's final database
handoff_session = DESIGN=$(1) INPUT=$(BUILD)/$(1)/8_final.odb HANDOFF_DIR=$(H)/$(1) $(4) \
	$(call lay_out,flow/handoff/$(2).tcl,$(H)/logs/$(1)_$(3).log) || { echo "handoff: see $(H)/logs/$(1)_$(3).log"; exit 1; }

# the partition keeps the abstract, timing models and parasitics that the top was laid out with, so the top
# and the chip see the same block; a partition laid out again since its views were written then has its new
# netlist timed on the old parasitics in the read-back
$(call handoff_made,$(PARTITION)) &: $(H)/stamps/$(PARTITION).stamp
	PARTITION_VIEW_STAGE=$(PARTITION_VIEW_STAGE); test "$$PARTITION_VIEW_STAGE" = 8_final || \
		{ echo "handoff: the partition's views come from $$PARTITION_VIEW_STAGE, not from its final database"; exit 1; }
	cp $(P)/views/$(PARTITION).lef $(H)/$(PARTITION)/
	for corner in $(HANDOFF_CORNERS); do \
		cp $(P)/views/$(PARTITION)_$$corner.lib $(P)/views/$(PARTITION)_$$corner.spef $(H)/$(PARTITION)/ || exit 1; \
	done
	@$(call handoff_session,$(PARTITION),abstract,netlist,ABSTRACT=)
	for mode in $(HANDOFF_MODES); do \
		$(call handoff_session,$(PARTITION),mode,$$mode,VIEW_MODE=$$mode MACRO_LIBS=); \
	done

# the top's own: parasitics and a timing model at each corner, one corner a session, then the abstract and the
# netlist, then the constraints of each mode
HANDOFF_MACRO_LIBS := $(P)/views/$(PARTITION)_@.lib
$(call handoff_made,$(TOP)) &: $(H)/stamps/$(TOP).stamp
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_session,$(TOP),corner,$$corner,VIEW_CORNER=$$corner MACRO_LIBS=$(HANDOFF_MACRO_LIBS)); \
	done
	@$(call handoff_session,$(TOP),abstract,netlist,ABSTRACT=$(H)/$(TOP)/$(TOP).lef)
	for mode in $(HANDOFF_MODES); do \
		$(call handoff_session,$(TOP),mode,$$mode,VIEW_MODE=$$mode MACRO_LIBS=$(HANDOFF_MACRO_LIBS)); \
	done

# the views read back as the chip's integrator reads them, against the flow's final report of each level
READ_BACK := $(HANDOFF_PYTHON) scripts/handoff/read_back.py --layer-map $(PLATFORM)/sg13g2.map \
	--liberty slow=$(CELL_LIB_SLOW),$(SRAM_LIB_SLOW) --liberty fast=$(CELL_LIB_FAST),$(SRAM_LIB_FAST) \
	--constraints 'constraints/{design}_{mode}.sdc' --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	--block $(PARTITION) --levels $(PARTITION) $(TOP) --jobs $(READ_BACK_JOBS)

read-back-handoff:
	@$(READ_BACK) --views $(H) --final $(PARTITION)=$(P)/reports/8_final.metrics \
		--final $(TOP)=$(T)/reports/8_final.metrics --work $(H)/read_back > $(H)/read_back.txt; \
		status=$$?; cat $(H)/read_back.txt; exit $$status

# the read-back must fail on damaged views, and on nothing that it does not fail on the views as built: a pin
# of the partition's abstract renamed, the top's clock made faster in its BIST constraints, and the
# top's typical timing model cut short
HANDOFF_DAMAGED := $(H)_damaged
HANDOFF_DAMAGE_FAILS := $(PARTITION)/lef/pins $(PARTITION)/ports $(TOP)/liberty/typ $(TOP)/timing/bist
failed_checks = sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(1) | grep -v '^handoff read-back$$' | sort
test-handoff:
	@rm -rf $(HANDOFF_DAMAGED) && mkdir -p $(HANDOFF_DAMAGED)/$(PARTITION) $(HANDOFF_DAMAGED)/$(TOP)
	ln -f $(call handoff_views,$(PARTITION)) $(HANDOFF_DAMAGED)/$(PARTITION)/
	ln -f $(call handoff_views,$(TOP)) $(HANDOFF_DAMAGED)/$(TOP)/
	rm $(HANDOFF_DAMAGED)/$(PARTITION)/$(PARTITION).lef
	sed 's/^  PIN bist_done$$/  PIN bist_finished/; s/^  END bist_done$$/  END bist_finished/' \
		$(H)/$(PARTITION)/$(PARTITION).lef > $(HANDOFF_DAMAGED)/$(PARTITION)/$(PARTITION).lef
	rm $(HANDOFF_DAMAGED)/$(TOP)/$(TOP)_bist.sdc $(HANDOFF_DAMAGED)/$(TOP)/$(TOP)_typ.lib
	sed 's/^create_clock -name clk -period 6.6660 /create_clock -name clk -period 6.5000 /' \
		$(H)/$(TOP)/$(TOP)_bist.sdc > $(HANDOFF_DAMAGED)/$(TOP)/$(TOP)_bist.sdc
	head -c 200000 $(H)/$(TOP)/$(TOP)_typ.lib > $(HANDOFF_DAMAGED)/$(TOP)/$(TOP)_typ.lib
	-$(READ_BACK) --views $(H) --final $(PARTITION)=$(P)/reports/8_final.metrics --final $(TOP)=$(T)/reports/8_final.metrics \
		--work $(HANDOFF_DAMAGED)/intact > $(HANDOFF_DAMAGED)/intact.txt
	$(READ_BACK) --views $(HANDOFF_DAMAGED) --final $(PARTITION)=$(P)/reports/8_final.metrics \
		--final $(TOP)=$(T)/reports/8_final.metrics --work $(HANDOFF_DAMAGED)/read_back \
		> $(HANDOFF_DAMAGED)/read_back.txt; test $$? -eq 1
	grep -q "^FAIL $(PARTITION)/lef/pins: 1 pins of the abstract have no label in the GDS, such as bist_finished" \
		$(HANDOFF_DAMAGED)/read_back.txt
	grep -q "^FAIL $(PARTITION)/ports: the abstract differs from the netlist at 2 ports" $(HANDOFF_DAMAGED)/read_back.txt
	grep -q "^FAIL $(TOP)/timing/bist: setup at slow " $(HANDOFF_DAMAGED)/read_back.txt
	grep -q "^FAIL $(TOP)/liberty/typ: can't run: " $(HANDOFF_DAMAGED)/read_back.txt
	$(call failed_checks,$(HANDOFF_DAMAGED)/intact.txt) > $(HANDOFF_DAMAGED)/intact.fails
	printf '%s\n' $(HANDOFF_DAMAGE_FAILS) | sort > $(HANDOFF_DAMAGED)/expected.fails
	$(call failed_checks,$(HANDOFF_DAMAGED)/read_back.txt) | comm -13 $(HANDOFF_DAMAGED)/intact.fails - \
		| diff $(HANDOFF_DAMAGED)/expected.fails -

.DEFAULT_GOAL := $(handoff_goal)
