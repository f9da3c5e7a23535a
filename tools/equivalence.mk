# equivalence of each level's newest layout with the RTL, in two proofs that chain: eqcheck proves the netlist of
# synthesis against the RTL, which gatesyn writes as the reference, and then the layout's netlist, which openroad
# writes from its DEF, against the netlist of synthesis; a direct proof of the top's layout left its multipliers
# undecided after 25 minutes, since the router's repairs hide the stages of synthesis that guide the search
THREADS ?= 4
BUILD ?= build
EQUIVALENCE ?= $(BUILD)/equivalence

# time limits of the first proof in seconds, together under ten minutes; the partition takes some 10 s and the
# top about 150 s, and EQUIVALENCE_BUDGET overrides both; the second proof takes seconds
equivalence_budget_sqm_partition := 120
equivalence_budget_sqm_top := 420
equivalence_budget_sqm24_partition := 240
equivalence_budget_sqm24_top := 420

# stages from placement on have their scan chains stitched
EQUIVALENCE_FIRST_STAGE ?= 3

# each level's sources as its synthesis reads them, with the partition a box at the top
equivalence_rtl = $(or $(rtl_$(1)),$(RTL_FILES))
equivalence_boxes_sqm_top := --blackbox sqm_partition
equivalence_views_sqm_top = $(BUILD)/sqm_partition/views/sqm_partition.lef
equivalence_lefs_sqm_partition = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
equivalence_lefs_sqm_top = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(EQUIVALENCE)/sqm_top/in/sqm_partition.lef
equivalence_boxes_sqm24_top := --blackbox sqm24_partition
equivalence_views_sqm24_top = $(BUILD)/sqm24_partition/views/sqm24_partition.lef
equivalence_lefs_sqm24_partition = $(equivalence_lefs_sqm_partition)
equivalence_lefs_sqm24_top = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(EQUIVALENCE)/sqm24_top/in/sqm24_partition.lef

# the derivative's job files are the base's, with the level's name filled in
equivalence_job = tools/eqcheck/$(subst sqm24_,sqm_,$(1)).yaml

# scan is left to the shift simulation: scan_en is held low, scan_out is taken off both designs, and the west
# partitions' scan inputs, which the layout feeds from the top's own chains, are fed from the pins as in the RTL
equivalence_connect_sqm_top := --connect 'u_partition_nw.scan_in=scan_in[7:0]' \
	--connect 'u_partition_sw.scan_in=scan_in[15:8]'
equivalence_connect_sqm24_top := $(equivalence_connect_sqm_top)

# the register before which the test changes a gate
EQUIVALENCE_TEST_REGISTER ?= g_channel[1].u_tracking_channel.u_carrier_nco.phase[20]$$_DFF_PN0_

# the levels one after the other, so that the thread count holds
.PHONY: equivalence test-equivalence
.NOTPARALLEL: equivalence

# inputs, copied at the start, since the flow may write the build folder meanwhile
prepare-equivalence-%:
	rm -rf $(EQUIVALENCE)/$* && mkdir -p $(EQUIVALENCE)/$*/in
	python3 tools/eqcheck/newest_layout.py $(BUILD)/$* --first-stage $(EQUIVALENCE_FIRST_STAGE) > $(EQUIVALENCE)/$*/layout.txt
	cp $$(cat $(EQUIVALENCE)/$*/layout.txt) $(EQUIVALENCE)/$*/in/layout.def
	tail -n 3 $(EQUIVALENCE)/$*/in/layout.def | grep -q '^END DESIGN' || \
		{ echo "FAIL $$(cat $(EQUIVALENCE)/$*/layout.txt) ends before END DESIGN"; exit 1; }
	cp -r $(BUILD)/$*/synth_stages $(EQUIVALENCE)/$*/in/stages
	sed -e '1{/^\/\*.*\*\/$$/d}' $(BUILD)/$*/synth.v > $(EQUIVALENCE)/$*/synth.v
	python3 tools/eqcheck/candidate.py $(EQUIVALENCE)/$*/synth.v $(EQUIVALENCE)/$*/in/synth.v \
		--remove-output scan_out > $(EQUIVALENCE)/$*/synth_candidate.log
	$(if $(equivalence_views_$*),cp $(equivalence_views_$*) $(EQUIVALENCE)/$*/in/)

	DEF=$(EQUIVALENCE)/$*/in/layout.def NETLIST=$(EQUIVALENCE)/$*/in/layout.v LEF_FILES="$(equivalence_lefs_$*)" \
		openroad -threads $(THREADS) -exit -no_init tools/eqcheck/layout_netlist.tcl > $(EQUIVALENCE)/$*/layout_netlist.log 2>&1
	python3 tools/eqcheck/candidate.py $(EQUIVALENCE)/$*/in/layout.v $(EQUIVALENCE)/$*/in/candidate.v \
		--remove-output scan_out $(equivalence_connect_$*) > $(EQUIVALENCE)/$*/candidate.log

	gatesyn ref --top $* $(equivalence_boxes_$*) $(addprefix -D,$(defines_$*)) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) --remove-port scan_out \
		--threads $(THREADS) -o $(EQUIVALENCE)/$*/in/ref.v --findings $(EQUIVALENCE)/$*/ref_findings.txt \
		$(call equivalence_rtl,$*) > $(EQUIVALENCE)/$*/ref.log 2>&1

	sed -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|' -e 's|@SRAM_LIB@|$(SRAM_LIB_SLOW)|' -e 's|@THREADS@|$(THREADS)|' \
		-e 's|@BUDGET@|$(or $(EQUIVALENCE_BUDGET),$(equivalence_budget_$*))|' -e 's|@TOP@|$*|' \
		$(call equivalence_job,$*) > $(EQUIVALENCE)/$*/job.template
	sed -e 's|@GOLDEN@|in/ref.v|' -e 's|@CANDIDATE@|in/synth.v|' -e 's|@REPORT@|synthesis|' \
		$(EQUIVALENCE)/$*/job.template > $(EQUIVALENCE)/$*/synthesis.yaml
	sed -e 's|@GOLDEN@|in/synth.v|' -e 's|@CANDIDATE@|in/candidate.v|' -e 's|@REPORT@|layout|' \
		-e '/^coarse_cells:/d' -e '/^hints:/d' $(EQUIVALENCE)/$*/job.template > $(EQUIVALENCE)/$*/layout.yaml

# eqcheck refuses a path through a symbolic link, and build/ is one, so it runs in the resolved folder; only
# exit 0 is a proof, and 2 (no answer) fails like 1 (a difference)
equivalence-%: prepare-equivalence-%
	@folder=$$(realpath -e $(EQUIVALENCE)/$*) && cd "$$folder" || exit 1; \
	for proof in synthesis layout; do \
		start=$$(date +%s); \
		eqcheck --config $$proof.yaml > $$proof.out 2>&1; \
		status=$$?; \
		grep -h "Verdict:" $$proof.out | sed 's/^.*\] //'; \
		result=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
		echo "$$result $* $$proof: $$(basename $$(cat layout.txt)), exit $$status after $$(( $$(date +%s) - start )) s"; \
		[ $$status -eq 0 ] || exit $$status; \
	done

# the check must prove the partition's layout as written, and find the one gate changed in a copy of it
test-equivalence: equivalence-sqm_partition
	rm -rf $(EQUIVALENCE)/changed_gate && mkdir -p $(EQUIVALENCE)/changed_gate
	cp -r $(EQUIVALENCE)/sqm_partition/in $(EQUIVALENCE)/sqm_partition/layout.yaml $(EQUIVALENCE)/changed_gate/
	python3 tools/eqcheck/change_gate.py $(EQUIVALENCE)/sqm_partition/in/candidate.v \
		$(EQUIVALENCE)/changed_gate/in/candidate.v --register '$(EQUIVALENCE_TEST_REGISTER)' \
		--liberty $(CELL_LIB_SLOW) > $(EQUIVALENCE)/changed_gate/change.txt
	cat $(EQUIVALENCE)/changed_gate/change.txt
	folder=$$(realpath -e $(EQUIVALENCE)/changed_gate) && cd "$$folder" || exit 1; \
	eqcheck --config layout.yaml > layout.out 2>&1; \
	test $$? -eq 1
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIVALENCE)/changed_gate/layout.out
	grep -qF "suspect: $$(awk '{print $$2}' $(EQUIVALENCE)/changed_gate/change.txt) " $(EQUIVALENCE)/changed_gate/layout.out
