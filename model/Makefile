# Murphi protocol models

BUILD ?= ../build/model
THREADS ?= 2
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
LIMIT ?= 300

MODELS := completion combine

# Rule switches for the variants, one per model run
VARIANTS := completion-no-ticket:TICKET_RULE \
            completion-no-retire:RETIRE_RULE \
            combine-no-last-write:LAST_WRITE_RULE \
            combine-no-busy:BUSY_RULE

.PHONY: all variants clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	timeout $(LIMIT) $< > $@ 2>&1 || (tail -n 40 $@; exit 1)
	@grep -A 2 "State Space Explored" $@

# Each variant switches one rule off and must fail with a counterexample
variants: | $(BUILD)
	@for pair in $(VARIANTS); do \
	  name=$${pair%%:*}; rule=$${pair##*:}; model=$${name%%-*}; \
	  echo "checking $$name ($$rule off)"; \
	  sed "s/$$rule: true;/$$rule: false;/" $$model.m > $(BUILD)/$$name.m; \
	  $(RUMUR) --threads $(THREADS) --deadlock-detection stuck \
	    --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  if timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name found no error"; exit 1; \
	  fi; \
	  grep -A 2 "error trace for" $(BUILD)/$$name.log | tail -n 1; \
	done

clean:
	rm -rf $(BUILD)
