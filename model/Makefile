BUILD ?= ../build/models
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
CFLAGS = -O2 -mcx16

RUNS = protocol_flush protocol_pool protocol_flush_disable protocol_pool_disable pipeline

.PHONY: all clean check-tools $(RUNS)

all: $(RUNS)

check-tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }

$(BUILD):
	mkdir -p $@

# the protocol model runs four times to stay inside the time limit: with the
# flush and one busy channel, with two busy channels and no flush, and both
# again with the channel 0 enable cleared once and no bad frame
configure = sed -e 's/^  FLUSH_RUN: .*/  FLUSH_RUN: $(1);/' -e 's/^  FAULTS: .*/  FAULTS: $(2);/' \
	-e 's/^  ENABLE_CLEAR: .*/  ENABLE_CLEAR: $(3);/'

$(BUILD)/protocol_flush.m: protocol.m | $(BUILD)
	$(call configure,1,1,0) $< > $@

$(BUILD)/protocol_pool.m: protocol.m | $(BUILD)
	$(call configure,0,1,0) $< > $@

$(BUILD)/protocol_flush_disable.m: protocol.m | $(BUILD)
	$(call configure,1,0,1) $< > $@

$(BUILD)/protocol_pool_disable.m: protocol.m | $(BUILD)
	$(call configure,0,0,1) $< > $@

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
