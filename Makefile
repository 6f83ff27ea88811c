export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

HISTORY_DEPTH ?= 84
SIGNOFF_CONFIG := signoff/cathode_readout.toml

include tools/flow.mk
include tools/layout.mk
include tools/backend.mk
include tools/sim.mk

.PHONY: all lint bench mutants mutant-proofs model early check equivalence-placed layout-image ci signoff utilization-final layout-image-final

all: place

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
# the entry_slot proof finishes at a reduced history only
PROOF_DEPTH_tail-place ?= $(HISTORY_DEPTH)
PROOF_DEPTH_entry-slot-reset ?= 32
PROOF_SECONDS ?= 1800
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
ci: bench mutants equivalence-placed early check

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

# The whole sign-off of outline A on the hand-off views, and the project's own
# checks: clock insertion and skew, the scan shift, the four-state reset run,
# and utilization at the start (as placed) and at the end. Every step runs,
# and the target fails if any of them did.
SIGNOFF_FLAGS ?=

signoff: handoff
	@failed=""; \
	for target in clock-report scan-shift reset-states place-check utilization-final; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	echo "make signoff failed:$${failed:- nothing}"; [ -z "$$failed" ]

utilization-final: handoff
	$(MAKE) --no-print-directory utilization LAYOUT_DEF=$(HANDOFF_DEF)
