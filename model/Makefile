RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=gnu11 -O2 -mcx16 -pthread
THREADS ?= 2
LIMIT ?= 300
BUILD ?= $(CURDIR)/../build/model

MODELS = zrb_messages zrb_pipeline

# values of the FAULT constant that seed a fault in each model
zrb_messages_FAULTS = 1 2 3 4 5
zrb_pipeline_FAULTS = 1 2 3 4 5 6 7 8

FAULT_RUNS = $(foreach m,$(MODELS),$(foreach f,$($(m)_FAULTS),$(m)_fault$(f)))

.PHONY: all faults clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%)
	@for m in $(MODELS); do \
	  echo "== $$m"; \
	  timeout $(LIMIT) $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1; status=$$?; \
	  grep -E 'rules fired in|error\(s\) found|violated|Assertion|invariant .* failed|undefined' $(BUILD)/$$m.log | grep -v thread | sort -u; \
	  if [ $$status -ne 0 ]; then echo "$$m: FAILED (exit $$status), see $(BUILD)/$$m.log"; exit 1; fi; \
	done

faults: $(FAULT_RUNS:%=$(BUILD)/%)
	@for run in $(FAULT_RUNS); do \
	  timeout $(LIMIT) $(BUILD)/$$run > $(BUILD)/$$run.log 2>&1; \
	  if grep -q 'error(s) found' $(BUILD)/$$run.log; then \
	    echo "$$run: caught: $$(grep -m1 -E 'Assertion failed|invariant .* failed|violated|undefined value' $(BUILD)/$$run.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$run: NOT caught, see $(BUILD)/$$run.log"; exit 1; \
	  fi; \
	done

$(BUILD):
	mkdir -p $@

$(BUILD)/zrb_messages_fault%.m: zrb_messages.m | $(BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@

$(BUILD)/zrb_pipeline_fault%.m: zrb_pipeline.m | $(BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --quiet --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --quiet --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

clean:
	rm -rf $(BUILD)
