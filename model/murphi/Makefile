# Murphi protocol models

MAKEFLAGS += --no-builtin-rules
.SUFFIXES:
.SECONDARY:
.DELETE_ON_ERROR:

RUMUR ?= rumur
CC := cc
BUILD := $(abspath ../../build/murphi)
TIME_LIMIT := 300

# Keep to four threads, and never add -march=native, which gcc 12 miscompiles on some hosts.
RUMUR_FLAGS := --deadlock-detection off --threads 4
CFLAGS := -O2 -mcx16 -pthread

MODELS := mqe_messages mqe_pipeline
MUTANTS := level_start near_only

.PHONY: all mutants clean $(MODELS) $(MUTANTS:%=mutant-%)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# Generate and compile a checker
$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found, install it with apt-get install rumur"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# Run a model, which passes only on a clean exit that reports no error
$(MODELS): %: $(BUILD)/%.bin
	@echo "$@: checking, log in $(BUILD)/$@.log"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	explored=$$(grep -E '^\s*[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$@.log | tail -1 | sed -e 's/^\s*//' -e 's/ rules fired.*/ rules/'); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "$@: pass, $$explored, $$seconds s"; \
	elif [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, no verdict within $(TIME_LIMIT) s"; exit 1; \
	else \
	  echo "$@: FAIL, exit status $$status after $$seconds s"; \
	  grep -m 2 -E 'Assertion failed|Invariant|violated|read of undefined' $(BUILD)/$@.log; \
	  exit 1; \
	fi

# Break one rule of each model, which must then fail with the expected error
$(BUILD)/level_start.m: mqe_messages.m | $(BUILD)
	sed 's/rising := request & !request_seen;/rising := request \& core_access = CORE_IDLE;/' $< > $@
	! cmp -s $< $@

$(BUILD)/near_only.m: mqe_pipeline.m | $(BUILD)
	sed '/if stage\[FORWARD_FAR\]\.valid/,/endif;/d' $< > $@
	! cmp -s $< $@

# The threads race, so either failure of a restarted access can come first.
mutant-level_start: EXPECTED := hold registers changed under an access|access applied twice
mutant-near_only: EXPECTED := read of undefined value in forwarded

mutants: $(MUTANTS:%=mutant-%)

$(MUTANTS:%=mutant-%): mutant-%: $(BUILD)/%.bin
	@echo "$*: checking the broken rule, log in $(BUILD)/$*.log"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q -E '$(EXPECTED)' $(BUILD)/$*.log; then \
	  echo "$*: fails as expected, $$(grep -m 1 -o -E '$(EXPECTED)' $(BUILD)/$*.log)"; \
	else \
	  echo "$*: FAIL, exit status $$status without the expected error"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
