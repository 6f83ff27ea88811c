export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

HISTORY_DEPTH ?= 84
SIGNOFF_CONFIG := signoff/cathode_readout.toml
# written by scripts/hidden_cuts.py, read by the router's last step
export HIDDEN_CUTS = $(CURDIR)/build/flow/views/hidden_cuts.tcl

include tools/flow.mk
include tools/layout.mk
include tools/backend.mk
include tools/sim.mk
include tools/views.mk
include tools/eco.mk
include tools/atpg.mk

.PHONY: clock-reports all lint bench mutants mutant-proofs model early check equivalence-placed layout-image ci signoff \
  utilization-final layout-image-final pin-compare capture-timing patterns atpg-test

all: place

# Cuts that the cell library draws under a signal pin but leaves out of the
# pin's abstract; routing reroutes any net whose via lands beside one
# (flow/pin_cuts.tcl).
$(HIDDEN_CUTS): scripts/hidden_cuts.py $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
	mkdir -p $(dir $@)
	python3 scripts/hidden_cuts.py $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $@

# lint of the RTL alone
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module cathode_readout \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	  $(RTL_FILES)

# sign-off's own runs of the testbench, its coverage and the mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# Equivalence proofs of surviving mutants of the history against the RTL.
# Every signal of one name in both copies must agree, except those listed
# as unmatched, whose owned part is compared instead (owned_slot).
FORMAL_DIR := build/formal
MUTANT_PROOFS := tail-place entry-slot-reset
TAIL_PLACE ?= 11
# both proofs run at the block's history depth; the entry_slot proof takes
# about 70 minutes and 10 GB there
PROOF_DEPTH_tail-place ?= $(HISTORY_DEPTH)
PROOF_DEPTH_entry-slot-reset ?= $(HISTORY_DEPTH)
PROOF_SECONDS ?= 6000
UNMATCHED_tail-place :=
UNMATCHED_entry-slot-reset := history.entry_slot history.tail_slot history.after_slot

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proof-%: rtl/crb_pkg.sv rtl/track_history.sv formal/mutate.py formal/history_views.sv formal/history_equivalence.ys
	rm -rf $(FORMAL_DIR)/$* && mkdir -p $(FORMAL_DIR)/$*
	python3 formal/mutate.py rtl/track_history.sv $(FORMAL_DIR)/$*/track_history_mutant.sv $* --place $(TAIL_PLACE)
	: > $(FORMAL_DIR)/$*/blacklist.txt
	for name in $(UNMATCHED_$*); do echo $$name >> $(FORMAL_DIR)/$*/blacklist.txt; done
	cd $(FORMAL_DIR)/$* && timeout $(PROOF_SECONDS) yosys -q -l proof.log -p "read_slang --unroll-limit 100000 \
	  -G HISTORY_DEPTH=$(PROOF_DEPTH_$*) --top history_gold_view --top history_gate_view $(abspath rtl/crb_pkg.sv) \
	  $(abspath rtl/track_history.sv) track_history_mutant.sv $(abspath formal/history_views.sv); \
	  script $(abspath formal/history_equivalence.ys)" > /dev/null; \
	  status=$$?; grep -E 'Found [0-9]+ .equiv cells|Unproven|ERROR' proof.log | tail -4; exit $$status

# slot protocol models, outside CI
model:
	$(MAKE) -C model model

# constraints and taps of the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DEF) --out build/signoff/early

# floorplan and scan targets of the placed design
check: place-check utilization

# the placed netlist, scan chains stitched, against the RTL
equivalence-placed: place
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(PLACED_NETLIST)

# what CI runs on every landing
ci: bench mutants equivalence-placed early check eco-flag-test atpg-test

# picture of the placed design, cells coloured by unit
layout-image:
	python3 scripts/layout_picture.py $(LAYOUT_DEF) runs/placed_$(LAYOUT_VARIANT).png 600 \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# picture of the final layout, written by the same script
layout-image-final: handoff
	python3 scripts/layout_picture.py $(HANDOFF_DEF) runs/final_$(LAYOUT_VARIANT).png 600 \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Release 1.2 of both outlines from one checkout (OUTLINES="a11 b11" is
# release 1.1, "a b" release 1.0): each is built to its hand-off views, runs
# the project's own checks (clock insertion and skew, the scan shift, the
# four-state reset run, utilization at the start and at the end, the floorplan
# check, the abstract and the timing views) and the whole sign-off command;
# then B's pins are compared with A's. Every step runs, and the target fails
# if any of them did.
SIGNOFF_FLAGS ?=
OUTLINES ?= a12 b12
OWN_CHECKS = views view-check view-timing-check clock-reports scan-shift reset-states place-check utilization-final \
  capture-timing pattern-proof

# insertion delay and skew at each corner, on the extraction that sign-off
# makes (the kit's maximum RC at the slow corner, minimum at the fast one);
# releases 1.1 and 1.2 hold the latest sink to 3.40 ns
export CLOCK_INSERTION_TARGET = $(if $(LAYOUT_BASE),3.40)
clock-reports: views
	@failed=""; for corner in slow fast; do \
	  $(MAKE) --no-print-directory clock-report CLOCK_REPORT_CORNER=$$corner \
	    CLOCK_REPORT_SPEF=$(CURDIR)/build/handoff/$(LAYOUT_VARIANT)/cathode_readout_$$corner.spef || failed="$$failed $$corner"; \
	done; [ -z "$$failed" ]

signoff:
	@failed=""; \
	for outline in $(OUTLINES); do \
	  if ! $(MAKE) --no-print-directory LAYOUT_VARIANT=$$outline handoff; then failed="$$failed handoff-$$outline"; continue; fi; \
	  for target in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory LAYOUT_VARIANT=$$outline $$target || failed="$$failed $$target-$$outline"; \
	  done; \
	done; \
	$(MAKE) --no-print-directory pin-compare PIN_COMPARE_STRIP=$$(awk '/STRIP_OF_A/ { print $$4 }' build/flow/outline_b.mk) \
	  || failed="$$failed pin-compare"; \
	for outline in $(OUTLINES); do \
	  signoff run signoff/cathode_readout$$([ $$outline = a ] || echo _$$outline).toml $(SIGNOFF_FLAGS) \
	    || failed="$$failed signoff-$$outline"; \
	done; \
	echo "make signoff failed:$${failed:- nothing}"; [ -z "$$failed" ]

# The spare map of release 1.2 goes with the views: every spare cell, its
# place, its unit region and a flop's clock net.
ifneq ($(SPARE_BASE),)
SPARE_MAP = $(HANDOFF_DIR)/cathode_readout_spares.csv
views: $(SPARE_MAP)

$(SPARE_MAP): $(HANDOFF_NETLIST) scripts/spare_map.py
	python3 scripts/spare_map.py $(HANDOFF_DEF) $@
endif

# Stuck-at patterns of the final netlist by the project's own test generator
# (scripts/atpg). The seed and thread count are fixed, so the same netlist
# gives the same files.
ATPG_DIR = $(CURDIR)/build/atpg/$(LAYOUT_VARIANT)
ATPG_SEED ?= 1
ATPG_THREADS ?= 14
ATPG_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FAULT_SIMULATOR = $(CURDIR)/build/atpg/fsim
ATPG_SOURCES = $(wildcard scripts/atpg/*.py)

$(FAULT_SIMULATOR): scripts/atpg/fsim.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ $<

$(ATPG_DIR)/coverage.txt: $(HANDOFF_NETLIST) $(FAULT_SIMULATOR) $(ATPG_SOURCES)
	rm -rf $(ATPG_DIR) && mkdir -p $(ATPG_DIR)
	python3 scripts/atpg/atpg.py --netlist $(HANDOFF_NETLIST) --top cathode_readout --liberty $(ATPG_LIBERTY) \
	  --out $(ATPG_DIR) --fsim $(FAULT_SIMULATOR) --seed $(ATPG_SEED) --threads $(ATPG_THREADS) \
	  > $(ATPG_DIR)/atpg.log 2>&1 || { tail -20 $(ATPG_DIR)/atpg.log; rm -f $@; exit 1; }
	grep -E '^(uncollapsed|collapsed|patterns|chains) ' $@

patterns: $(ATPG_DIR)/coverage.txt
pattern-proof fault-injection: $(ATPG_DIR)/coverage.txt

# the test generator on a small netlist whose fault classes are known (in CI)
ATPG_TEST_DIR = build/atpg_test
ATPG_TEST_CASE = tests/cases/atpg_small

atpg-test: $(ATPG_TEST_CASE)/atpg_small.v $(ATPG_TEST_CASE)/expected.txt scripts/check_fault_classes.py \
  $(FAULT_SIMULATOR) $(ATPG_SOURCES)
	rm -rf $(ATPG_TEST_DIR) && mkdir -p $(ATPG_TEST_DIR)
	timeout 600 python3 scripts/atpg/atpg.py --netlist $(ATPG_TEST_CASE)/atpg_small.v --top atpg_small \
	  --liberty $(ATPG_LIBERTY) --out $(ATPG_TEST_DIR) --fsim $(FAULT_SIMULATOR) --seed 1 --threads 2 \
	  > $(ATPG_TEST_DIR)/atpg.log 2>&1 || { tail -20 $(ATPG_TEST_DIR)/atpg.log; exit 1; }
	python3 scripts/check_fault_classes.py $(ATPG_TEST_DIR)/faults.txt $(ATPG_TEST_CASE)/expected.txt

# the patterns as hand-off views: STIL, checked against the patterns it was
# written from, the chain list and the fault list
PATTERN_VIEWS = $(HANDOFF_DIR)/cathode_readout.stil $(HANDOFF_DIR)/cathode_readout_scan_chains.csv \
  $(HANDOFF_DIR)/cathode_readout_faults.txt
views: $(PATTERN_VIEWS)

$(HANDOFF_DIR)/cathode_readout.stil: $(ATPG_DIR)/coverage.txt scripts/write_stil.py scripts/check_stil.py
	python3 scripts/write_stil.py --outline $(LAYOUT_VARIANT) $(HANDOFF_NETLIST) $(ATPG_DIR)/chains.txt \
	  $(ATPG_DIR)/patterns.txt $@
	python3 scripts/check_stil.py --netlist $(HANDOFF_NETLIST) $@ $(ATPG_DIR)/chains.txt $(ATPG_DIR)/patterns.txt \
	  || { rm -f $@; exit 1; }

# the STIL view read by an IEEE 1450 parser that the project did not write
# (Python package semi-ate-stil), against the test generator's files
stil-read:
	@for file in $(HANDOFF_DIR)/cathode_readout.stil $(ATPG_DIR)/chains.txt $(ATPG_DIR)/patterns.txt; do \
	  [ -f $$file ] || { echo "stil-read: $$file is missing"; exit 1; }; done
	python3 scripts/read_stil.py $(HANDOFF_DIR)/cathode_readout.stil $(ATPG_DIR)/chains.txt $(ATPG_DIR)/patterns.txt

$(HANDOFF_DIR)/cathode_readout_scan_chains.csv $(HANDOFF_DIR)/cathode_readout_faults.txt &: $(ATPG_DIR)/coverage.txt \
  scripts/write_scan_chains.py
	python3 scripts/write_scan_chains.py --outline $(LAYOUT_VARIANT) --faults $(ATPG_DIR)/faults.txt \
	  --fault-list $(HANDOFF_DIR)/cathode_readout_faults.txt $(HANDOFF_NETLIST) $(ATPG_DIR)/chains.txt \
	  $(HANDOFF_DIR)/cathode_readout_scan_chains.csv

# capture cycle of the scan patterns on the final layout, at the slow and fast
# corners (constraints/capture.sdc)
CAPTURE_SDC ?= constraints/capture.sdc
CAPTURE_CORNERS ?= slow fast
CAPTURE_REPORTS = $(CURDIR)/build/capture/$(LAYOUT_VARIANT)

capture-timing: views
	@failed=""; for corner in $(CAPTURE_CORNERS); do \
	  mkdir -p $(CAPTURE_REPORTS)/$$corner; \
	  CAPTURE_CORNER=$$corner CAPTURE_NETLIST=$(HANDOFF_NETLIST) \
	    CAPTURE_SPEF=$(HANDOFF_DIR)/cathode_readout_$$corner.spef CAPTURE_SDC=$(CAPTURE_SDC) \
	    CAPTURE_REPORTS=$(CAPTURE_REPORTS)/$$corner \
	    sta -no_splash -no_init -threads 4 -exit scripts/capture_timing.tcl \
	    > $(CAPTURE_REPORTS)/$$corner/capture_timing.log 2>&1 || failed="$$failed $$corner"; \
	  tail -n 12 $(CAPTURE_REPORTS)/$$corner/capture_timing.log; \
	done; \
	[ -z "$$failed" ] || { echo "capture timing of $(LAYOUT_VARIANT) failed:$$failed"; exit 1; }

utilization-final: handoff
	$(MAKE) --no-print-directory utilization LAYOUT_DEF=$(HANDOFF_DEF)

# Ports of outline B against A from their final DEFs. PIN_COMPARE_STRIP (um),
# when set, also holds B's die to A's less a strip of exactly that width.
PIN_COMPARE_A ?= build/handoff/$(word 1,$(OUTLINES))/cathode_readout.def
PIN_COMPARE_B ?= build/handoff/$(word 2,$(OUTLINES))/cathode_readout.def
PIN_COMPARE_TABLE ?= runs/pins_ab.rst
PIN_COMPARE_STRIP ?=

pin-compare:
	python3 scripts/compare_pins.py $(PIN_COMPARE_A) $(PIN_COMPARE_B) $(PIN_COMPARE_TABLE) \
	  $(if $(PIN_COMPARE_STRIP),--east-strip $(PIN_COMPARE_STRIP))
