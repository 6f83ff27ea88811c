MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL_DIR)../build/model)

RUMUR ?= rumur
RUMURFLAGS := --pack-state off
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
TIME_LIMIT := 300

# timing mutation of the pipeline model, expected to fail
RELEASE_REGISTERS ?= 1
PIN_OWNER_CHECK ?= 0

.PHONY: model model-early-release clean FORCE

model: $(BUILD)/messages $(BUILD)/pipeline
	cd $(BUILD) && for name in messages pipeline; do \
	  timeout $(TIME_LIMIT) ./$$name > $$name.log 2>&1; \
	  status=$$?; echo "$$name:"; tail -3 $$name.log; \
	  if [ $$status -ne 0 ]; then grep -A2 "error trace for" $$name.log; exit 1; fi; \
	done

model-early-release: $(BUILD)/pipeline_early_release
	cd $(BUILD) && timeout $(TIME_LIMIT) ./pipeline_early_release > pipeline_early_release.log 2>&1; \
	status=$$?; grep -A2 "error trace for" pipeline_early_release.log; \
	grep -c '^Rule "cycle"' pipeline_early_release.log | sed 's/^/cycles in trace: /'; \
	tail -3 pipeline_early_release.log; exit $$status

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/messages.c: $(MODEL_DIR)messages.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/pipeline.c: $(MODEL_DIR)pipeline.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/pipeline_early_release.m: $(MODEL_DIR)pipeline.m FORCE | $(BUILD)
	sed -e 's/^  RELEASE_REGISTERS: 2;/  RELEASE_REGISTERS: $(RELEASE_REGISTERS);/' \
	    -e 's/^  PIN_OWNER_CHECK: 1;/  PIN_OWNER_CHECK: $(PIN_OWNER_CHECK);/' $< > $@

$(BUILD)/pipeline_early_release.c: $(BUILD)/pipeline_early_release.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

FORCE:
