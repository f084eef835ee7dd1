# Revision B bench runs and proofs

REVB_CHECK_RTL = $(or $(REVB_RTL),build/revb/rtl)
REVB_BENCH_DIR ?= build/revb/bench
REVB_FORMAL_DIR ?= build/revb/formal
REVB_FAULT_DIR ?= build/faults/revb

.PHONY: revb-bench revb-formal revb-check revb-fault

# Run every bench run on revision B, and the directed stripe bench
revb-bench: revb-rtl
	REVB_RTL=$(REVB_CHECK_RTL) REVB_BENCH_DIR=$(REVB_BENCH_DIR) bash tb/revb/revb_bench.sh

# Prove the rule's properties on revision B's stripe
revb-formal: revb-rtl
	REVB_RTL=$(REVB_CHECK_RTL) REVB_FORMAL_DIR=$(REVB_FORMAL_DIR) bash tb/formal/revb_formal.sh

# Both, one after the other, for CI
revb-check: revb-rtl
	status=0; \
	REVB_RTL=$(REVB_CHECK_RTL) REVB_BENCH_DIR=$(REVB_BENCH_DIR) bash tb/revb/revb_bench.sh || status=1; \
	REVB_RTL=$(REVB_CHECK_RTL) REVB_FORMAL_DIR=$(REVB_FORMAL_DIR) bash tb/formal/revb_formal.sh || status=1; \
	exit $$status

# Show each revision B check failing on one changed line
# Each step passes only when the check fails on its mutant.
REVB_FAULT = bash tests/faults/revb_mutants.sh

revb-fault: revb-rtl
	$(REVB_FAULT) no_clear $(REVB_FAULT_DIR)/no_clear $(REVB_CHECK_RTL)
	! REVB_RTL=$(REVB_FAULT_DIR)/no_clear REVB_BENCH_DIR=$(REVB_FAULT_DIR)/bench_no_clear \
	  bash tb/revb/revb_bench.sh
	grep -q 'REVB FAIL .*wait count 2 over the bound' $(REVB_FAULT_DIR)/bench_no_clear/run.test=narrow.log
	! REVB_RTL=$(REVB_FAULT_DIR)/no_clear REVB_FORMAL_DIR=$(REVB_FAULT_DIR)/formal_no_clear \
	  REVB_FORMAL_TASKS="port_bound port_bound_trace" bash tb/formal/revb_formal.sh
	test "$$(cat $(REVB_FAULT_DIR)/formal_no_clear/revb_port_bound_trace/status | cut -d' ' -f1)" = FAIL
	$(REVB_FAULT) level_seven $(REVB_FAULT_DIR)/level_seven $(REVB_CHECK_RTL)
	! REVB_RTL=$(REVB_FAULT_DIR)/level_seven REVB_BENCH_DIR=$(REVB_FAULT_DIR)/bench_level_seven \
	  bash tb/revb/revb_bench.sh
	grep -q 'REVB DIRECTED FAIL' $(REVB_FAULT_DIR)/bench_level_seven/run.directed.log
	! REVB_RTL=$(REVB_FAULT_DIR)/level_seven REVB_FORMAL_DIR=$(REVB_FAULT_DIR)/formal_level_seven \
	  REVB_FORMAL_TASKS="takeover takeover_trace" bash tb/formal/revb_formal.sh
	test "$$(cat $(REVB_FAULT_DIR)/formal_level_seven/revb_takeover_trace/status | cut -d' ' -f1)" = FAIL
	$(REVB_FAULT) count_band_hold $(REVB_FAULT_DIR)/count_band_hold $(REVB_CHECK_RTL)
	! REVB_RTL=$(REVB_FAULT_DIR)/count_band_hold REVB_FORMAL_DIR=$(REVB_FAULT_DIR)/formal_count_band_hold \
	  REVB_FORMAL_TASKS="count count_trace" bash tb/formal/revb_formal.sh
	test "$$(cat $(REVB_FAULT_DIR)/formal_count_band_hold/revb_count_trace/status | cut -d' ' -f1)" = FAIL
	$(REVB_FAULT) band_hold_bypass $(REVB_FAULT_DIR)/band_hold_bypass $(REVB_CHECK_RTL)
	! REVB_RTL=$(REVB_FAULT_DIR)/band_hold_bypass REVB_FORMAL_DIR=$(REVB_FAULT_DIR)/formal_band_hold_bypass \
	  REVB_FORMAL_TASKS="band_hold band_hold_trace" bash tb/formal/revb_formal.sh
	test "$$(cat $(REVB_FAULT_DIR)/formal_band_hold_bypass/revb_band_hold_trace/status | cut -d' ' -f1)" = FAIL
	$(REVB_FAULT) same_cycle $(REVB_FAULT_DIR)/same_cycle $(REVB_CHECK_RTL)
	! REVB_RTL=$(REVB_FAULT_DIR)/same_cycle REVB_FORMAL_DIR=$(REVB_FAULT_DIR)/formal_same_cycle \
	  REVB_FORMAL_TASKS="overwrite band_hold band_hold_trace" bash tb/formal/revb_formal.sh
	grep -q 'failed assertion revb_formal.claim_pick ' $(REVB_FAULT_DIR)/formal_same_cycle/band_hold_trace.log
	bash tests/faults/band_mark.sh any_row $(REVB_FAULT_DIR)/any_row $(REVB_CHECK_RTL)
	! REVB_RTL=$(REVB_FAULT_DIR)/any_row REVB_FORMAL_DIR=$(REVB_FAULT_DIR)/formal_any_row \
	  REVB_FORMAL_TASKS="band_hold overwrite band_hold_trace overwrite_trace" bash tb/formal/revb_formal.sh
	grep -q 'failed assertion revb_formal.claim_pick ' $(REVB_FAULT_DIR)/formal_any_row/band_hold_trace.log
	grep -q 'failed assertion revb_formal.claim_no_overwrite ' $(REVB_FAULT_DIR)/formal_any_row/overwrite_trace.log
	bash tests/faults/band_mark.sh mark_ahead $(REVB_FAULT_DIR)/mark_ahead $(REVB_CHECK_RTL)
	! REVB_RTL=$(REVB_FAULT_DIR)/mark_ahead REVB_FORMAL_DIR=$(REVB_FAULT_DIR)/formal_mark_ahead \
	  REVB_FORMAL_TASKS="band_hold overwrite band_hold_trace overwrite_trace" bash tb/formal/revb_formal.sh
	grep -q 'failed assertion revb_formal.claim_mark ' $(REVB_FAULT_DIR)/formal_mark_ahead/band_hold_trace.log
	grep -q 'failed assertion revb_formal.claim_no_overwrite ' $(REVB_FAULT_DIR)/formal_mark_ahead/overwrite_trace.log
