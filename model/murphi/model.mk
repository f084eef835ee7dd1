# Protocol models

MODEL_DIR := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_CC := cc -O2 -mcx16

MODEL_NAMES := band_messages pick_cycles pick_revision_b

# Each entry below breaks one line of a model and names the error that the
# model must then report. The drop_strict entry puts back the drop rule as
# first written, which the message model disproves.
MODEL_MUTANTS := band_hold dispatch_hold free_early place_early request_early no_skip \
                 cut_line_unwalked drop_strict pick_hold pick_request pick_busy pick_two_banks \
                 takeover_band

MODEL_MUTANT_band_hold_model := band_messages
MODEL_MUTANT_band_hold_from := return (band - read_band + 16) % 4 <= 1;
MODEL_MUTANT_band_hold_to := return (band - read_band + 16) % 4 <= 2;
MODEL_MUTANT_band_hold_error := write taken outside its read band and the next

MODEL_MUTANT_dispatch_hold_model := band_messages
MODEL_MUTANT_dispatch_hold_from := if (WordBand() - stripes[s].read_band + 16) % 4 = 3 then
MODEL_MUTANT_dispatch_hold_to := if false then
MODEL_MUTANT_dispatch_hold_error := queued write between its read band and three bands ahead

MODEL_MUTANT_free_early_model := band_messages
MODEL_MUTANT_free_early_from := return Walking() & !Replayed() & parts_complete[generator_stripe] > 0;
MODEL_MUTANT_free_early_to := return Walking() & !Replayed();
MODEL_MUTANT_free_early_error := seam sent before the stripe's parts of the old band are complete

MODEL_MUTANT_place_early_model := band_messages
MODEL_MUTANT_place_early_from := return first = STRIPES | parts_complete[first] > 0;
MODEL_MUTANT_place_early_to := return true;
MODEL_MUTANT_place_early_error := queued write between its read band and three bands ahead

MODEL_MUTANT_request_early_model := band_messages
MODEL_MUTANT_request_early_from := parts_complete[generator_stripe] > 0 & request_credits[generator_stripe] > 0 &
MODEL_MUTANT_request_early_to := parts_complete[generator_stripe] >= 0 & request_credits[generator_stripe] > 0 &
MODEL_MUTANT_request_early_error := read of a word before its write

MODEL_MUTANT_no_skip_model := band_messages
MODEL_MUTANT_no_skip_from := parser_phase := PARSE_CLOSE;
MODEL_MUTANT_no_skip_to := ParserIdle();
MODEL_MUTANT_no_skip_error := some unit can move

MODEL_MUTANT_cut_line_unwalked_model := band_messages
MODEL_MUTANT_cut_line_unwalked_from := return lists[l].received + 1;
MODEL_MUTANT_cut_line_unwalked_to := return lists[l].received;
MODEL_MUTANT_cut_line_unwalked_error := read of a word before its write

MODEL_MUTANT_drop_strict_model := band_messages
MODEL_MUTANT_drop_strict_from := lists[parser_list].dropped := true;
MODEL_MUTANT_drop_strict_to := if generator_phase = GEN_PART & generator_list = parser_list & generator_line = parser_line & generator_stripe = 1 & lists[generator_list].started then error "part of the line in progress is replayed"; end; lists[parser_list].dropped := true;
MODEL_MUTANT_drop_strict_error := part of the line in progress is replayed

MODEL_MUTANT_pick_hold_model := pick_cycles
MODEL_MUTANT_pick_hold_from := return (lead + 4) % 4 <= 1;
MODEL_MUTANT_pick_hold_to := return (lead + 4) % 4 <= 2;
MODEL_MUTANT_pick_hold_error := write taken outside its read band and the next

MODEL_MUTANT_pick_request_model := pick_cycles
MODEL_MUTANT_pick_request_from := return !descriptors[0].cut & CompleteCount() > 0;
MODEL_MUTANT_pick_request_to := return !descriptors[0].cut & CompleteCount() >= 0;
MODEL_MUTANT_pick_request_error := read of a word before its write

MODEL_MUTANT_pick_busy_model := pick_cycles
MODEL_MUTANT_pick_busy_from := elsif !busy[Bank(queue[i].address)] then
MODEL_MUTANT_pick_busy_to := elsif true then
MODEL_MUTANT_pick_busy_error := bank read and written in one cycle

MODEL_MUTANT_pick_two_banks_model := pick_cycles
MODEL_MUTANT_pick_two_banks_from := return address % BANKS;
MODEL_MUTANT_pick_two_banks_to := return address % 2;
MODEL_MUTANT_pick_two_banks_error := oldest write never refused three cycles in a row

MODEL_MUTANT_takeover_band_model := pick_revision_b
MODEL_MUTANT_takeover_band_from := if queue[0].lead = 0 & !queue[0].skip then
MODEL_MUTANT_takeover_band_to := if !queue[0].skip then
MODEL_MUTANT_takeover_band_error := write taken outside its read band and the next

define model_newline


endef

# build a verifier from $(1).m in the build folder
define model-verifier
	@echo "model: $(1): generating the verifier"
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# run verifier $(1) and require a clean result
define model-pass
	$(call model-verifier,$(1))
	@echo "model: $(1): checking"
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $(1): FAILED, ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  grep -A 2 "error trace for\|not hit" $(MODEL_BUILD)/$(1).log; \
	  echo "model: $(1): FAILED, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	echo "model: $(1): passed,$$(grep 'states, ' $(MODEL_BUILD)/$(1).log)"
endef

# break one line of a model and require the named error
define model-mutant
	@echo "model: mutant $(1): breaking $(MODEL_MUTANT_$(1)_model)"
	@FROM='$(MODEL_MUTANT_$(1)_from)' TO='$(MODEL_MUTANT_$(1)_to)' awk ' \
	  { line = $$0; sub(/^ +/, "", line) } \
	  line == ENVIRON["FROM"] { match($$0, /^ */); print substr($$0, 1, RLENGTH) ENVIRON["TO"]; found++; next } \
	  { print } \
	  END { if (found != 1) { print "line to break found " found + 0 " times" > "/dev/stderr"; exit 1 } }' \
	  $(MODEL_BUILD)/$(MODEL_MUTANT_$(1)_model).m > $(MODEL_BUILD)/mutant_$(1).m
	$(call model-verifier,mutant_$(1))
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/mutant_$(1) > $(MODEL_BUILD)/mutant_$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: mutant $(1): FAILED, ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -qF "$(MODEL_MUTANT_$(1)_error)" $(MODEL_BUILD)/mutant_$(1).log; then \
	  echo "model: mutant $(1): FAILED, expected: $(MODEL_MUTANT_$(1)_error)"; exit 1; fi; \
	echo "model: mutant $(1): caught, $(MODEL_MUTANT_$(1)_error)"
endef

.PHONY: model

# The verifiers run one after another in one recipe, so that a parallel make
# never runs more than one of them on its threads.
model:
	@command -v rumur > /dev/null || { echo "model: FAILED, rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_DIR)/band_messages.m $(MODEL_DIR)/pick_cycles.m $(MODEL_BUILD)/
	@sed -e 's/^  REVISION_B: false;$$/  REVISION_B: true;/' -e 's/^  WAIT_LIMIT: 16;$$/  WAIT_LIMIT: 0;/' \
	  $(MODEL_DIR)/pick_cycles.m > $(MODEL_BUILD)/pick_revision_b.m
	@grep -q "^  REVISION_B: true;" $(MODEL_BUILD)/pick_revision_b.m && grep -q "^  WAIT_LIMIT: 0;" $(MODEL_BUILD)/pick_revision_b.m
	$(foreach name,$(MODEL_NAMES),$(call model-pass,$(name))$(model_newline))
	$(foreach name,$(MODEL_MUTANTS),$(call model-mutant,$(name))$(model_newline))
	@echo "model: all models passed and every broken line was caught"
