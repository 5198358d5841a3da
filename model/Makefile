BUILD ?= ../build/models
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
CFLAGS = -O2 -mcx16

RUNS = protocol_flush protocol_pool pipeline

.PHONY: all clean check-tools $(RUNS)

all: $(RUNS)

check-tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }

$(BUILD):
	mkdir -p $@

# the protocol model runs twice: with the flush and one busy channel, then
# with two busy channels and no flush, to stay inside the time limit
$(BUILD)/protocol_flush.m: protocol.m | $(BUILD)
	sed 's/^  FLUSH_RUN: .*/  FLUSH_RUN: 1;/' $< > $@

$(BUILD)/protocol_pool.m: protocol.m | $(BUILD)
	sed 's/^  FLUSH_RUN: .*/  FLUSH_RUN: 0;/' $< > $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m check-tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a timed-out or undecided run fails like a counterexample
$(RUNS): %: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	  grep -E 'states, .* rules fired' $(BUILD)/$@.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	    grep -A3 'error trace for' $(BUILD)/$@.log; \
	    echo "$@: FAILED (exit $$status, log $(BUILD)/$@.log)"; exit 1; \
	  fi; \
	  echo "$@: passed"

clean:
	rm -rf $(BUILD)
