# unit testbenches: the simulator runs a bench on one module with the derivative's macro, outside the top's bench
THREADS ?= 4
BUILD ?= build
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
default_goal := $(.DEFAULT_GOAL)

UNIT_BUILD = $(BUILD)/unit
UNIT_TIMEOUT := 300
UNIT_DEFINES := SQM24
UNIT_SIMULATOR = timeout $(UNIT_TIMEOUT) poppy sim --threads $(THREADS) -nospecify +define+FUNCTIONAL \
	$(addprefix +define+,$(UNIT_DEFINES)) --timescale 1ns/1ps --seed 1
UNIT_CELLS = -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

UNIT_HISTORY_QUEUE = $(UNIT_BUILD)/history_queue

# the derivative's SRAM model, as in its top-level bench
history_queue_files = rtl/sqm_pkg.sv rtl/clock_gate.sv rtl/sram_256x32.sv $(1) tb/sram_model.v $(UNIT_CELLS) \
	tb/unit/history_queue_tb.sv

# $(call history_queue_bench,SOURCE,LOG): the bench's status
history_queue_bench = $(UNIT_SIMULATOR) $(call history_queue_files,$(1)) --top history_queue_tb > $(2) 2>&1

# the mutant that the top-level bench cannot reach (bit 14 of the lost count held at 0 below saturation), and a
# count that saturates at 32,768
LOST_SUM_LINE := ^  assign lost_sum = {1'b0, lost} + 17'(lost_increment_last);$$
LOST_BIT14_EDIT := s/$(LOST_SUM_LINE)/  assign lost_sum = ({1'b0, lost} + 17'(lost_increment_last)) \& ~17'h04000;/
LOST_BIT14_MESSAGE := ^UNIT FAIL after [0-9]* dumps: lost count 0, expected 16384 
LOST_EARLY_EDIT := s/^    end else if (lost_sum\[16\]) begin$$/    end else if (lost_sum[15]) begin/
LOST_EARLY_MESSAGE := ^UNIT FAIL after [0-9]* dumps: lost count 65535, expected 32768 

# $(call history_queue_case,NAME,EDIT,MESSAGE): the copy must differ in exactly one line, and the bench must fail
# on it with the message
history_queue_case = case=$(UNIT_HISTORY_QUEUE)/$(1); mkdir -p $$case && \
	sed "$(2)" rtl/history_queue.sv > $$case/history_queue.sv && \
	test "$$(diff rtl/history_queue.sv $$case/history_queue.sv | grep -c '^>')" -eq 1 || \
	{ echo "FAIL test-unit-history-queue: the edit $(1) changed no single line of rtl/history_queue.sv"; exit 1; }; \
	$(call history_queue_bench,$$case/history_queue.sv,$$case/bench.log); status=$$?; \
	grep '^UNIT' $$case/bench.log; \
	if [ $$status -ne 0 ] && [ "$$(grep -c '^UNIT' $$case/bench.log)" -eq 1 ] && grep -q "$(3)" $$case/bench.log; then \
		echo "PASS test-unit-history-queue: $(1) fails the bench"; \
	else \
		echo "FAIL test-unit-history-queue: $(1) ended with status $$status without the message '$(3)', see $$case/bench.log"; \
		exit 1; \
	fi

.PHONY: unit-history-queue test-unit-history-queue

unit-history-queue:
	@mkdir -p $(UNIT_HISTORY_QUEUE)
	@$(call history_queue_bench,rtl/history_queue.sv,$(UNIT_HISTORY_QUEUE)/bench.log); status=$$?; \
	grep '^UNIT' $(UNIT_HISTORY_QUEUE)/bench.log; \
	if [ $$status -ne 0 ] || grep -q '^UNIT FAIL' $(UNIT_HISTORY_QUEUE)/bench.log || \
		! grep -q '^UNIT PASS' $(UNIT_HISTORY_QUEUE)/bench.log; then \
		tail -15 $(UNIT_HISTORY_QUEUE)/bench.log; \
		echo "FAIL unit-history-queue: status $$status, see $(UNIT_HISTORY_QUEUE)/bench.log"; \
		exit 1; \
	fi

test-unit-history-queue: unit-history-queue
	@$(call history_queue_case,lost_bit14,$(LOST_BIT14_EDIT),$(LOST_BIT14_MESSAGE))
	@$(call history_queue_case,lost_early_saturation,$(LOST_EARLY_EDIT),$(LOST_EARLY_MESSAGE))

# an include leaves the including Makefile's default goal as it was
.DEFAULT_GOAL := $(default_goal)
