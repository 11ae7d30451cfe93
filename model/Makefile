MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
PYTHON ?= python3
RUMUR ?= rumur
CC := cc
CFLAGS := -std=gnu11 -O2 -mcx16
THREADS := 4
MURPHI_TIMEOUT := 300

MESSAGES_FLAGS := --deadlock-detection stuck
PIPELINE_FLAGS := --deadlock-detection stuttering

.PHONY: model model-reference model-cycle model-murphi model-faults

model: model-reference model-cycle model-murphi

model-reference:
	$(PYTHON) $(MODEL_DIR)/pfc_model.py --self-test

# The committed result must match a fresh run, because the seeds are fixed.
model-cycle: | $(MODEL_BUILD)
	$(PYTHON) $(MODEL_DIR)/cycle_model.py --out $(MODEL_BUILD)/cycle_model.txt > /dev/null
	diff $(MODEL_DIR)/results/cycle_model.txt $(MODEL_BUILD)/cycle_model.txt

model-murphi: $(MODEL_BUILD)/bank_messages.log $(MODEL_BUILD)/bank_pipeline.log

$(MODEL_BUILD):
	mkdir -p $@

.PRECIOUS: $(MODEL_BUILD)/bank_messages $(MODEL_BUILD)/bank_pipeline

# MURPHI MODELS

$(MODEL_BUILD)/bank_messages: RUMUR_FLAGS = $(MESSAGES_FLAGS)
$(MODEL_BUILD)/bank_pipeline: RUMUR_FLAGS = $(PIPELINE_FLAGS)

$(MODEL_BUILD)/%: $(MODEL_DIR)/murphi/%.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout $(MURPHI_TIMEOUT) $< > $@.tmp 2>&1 || (grep -v "states explored in" $@.tmp | tail -40; exit 1)
	grep -q "No error found" $@.tmp
	grep -v "states explored in" $@.tmp > $@
	rm -f $@.tmp
	tail -3 $@

# FAULTS
# Each edit in tests/cases/model_faults must make its check fail. An edit that no longer
# applies fails too.

FAULT_CASES := $(MODEL_DIR)/../tests/cases/model_faults

model-faults: | $(MODEL_BUILD)
	for fault in stale_without_write_back highest_invalid_way advance_not_merged write_keeps_read_result; do \
	  ! $(PYTHON) $(MODEL_DIR)/pfc_model.py --self-test --fault $$fault > /dev/null || exit 1; \
	done
	! $(PYTHON) $(MODEL_DIR)/cycle_model.py --seeds 1 --window 4000 --queue-depth 1 > $(MODEL_BUILD)/cycle_model_fault.txt
	for edit in $(FAULT_CASES)/*.sed; do \
	  name=$$(basename $$edit .sed); \
	  model=$${name%%.*}; \
	  case $$model in bank_messages) flags="$(MESSAGES_FLAGS)";; *) flags="$(PIPELINE_FLAGS)";; esac; \
	  sed -f $$edit $(MODEL_DIR)/murphi/$$model.m > $(MODEL_BUILD)/fault.$$name.m || exit 1; \
	  ! cmp -s $(MODEL_DIR)/murphi/$$model.m $(MODEL_BUILD)/fault.$$name.m || exit 1; \
	  $(RUMUR) $$flags --threads $(THREADS) --output $(MODEL_BUILD)/fault.$$name.c $(MODEL_BUILD)/fault.$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(MODEL_BUILD)/fault.$$name $(MODEL_BUILD)/fault.$$name.c -lpthread || exit 1; \
	  timeout $(MURPHI_TIMEOUT) $(MODEL_BUILD)/fault.$$name > $(MODEL_BUILD)/fault.$$name.log 2>&1; \
	  test $$? -eq 1 || exit 1; \
	  grep -q "error trace" $(MODEL_BUILD)/fault.$$name.log || exit 1; \
	  echo "$$name: $$(grep -A2 'error trace for' $(MODEL_BUILD)/fault.$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
