# Stuck-at patterns applied in the simulator to the final netlist, and a
# sample of the fault list injected one fault at a time. Included by the top
# Makefile after backend.mk and sim.mk.

PATTERN_DIR ?= build/atpg/$(LAYOUT_VARIANT)
PATTERN_NETLIST ?= $(HANDOFF_NETLIST)
PROOF_DIR ?= build/pattern_proof/$(LAYOUT_VARIANT)
SERIAL_FIRST ?= 10
SERIAL_LAST ?= 10
PROOF_TIMEOUT ?= 3600

# The chains of the netlist must equal those of the pattern folder; where the
# outline also has its own folder (B run with A's patterns), its list too.
OWN_CHAINS = $(wildcard build/atpg/$(LAYOUT_VARIANT)/chains.txt)
SAME_CHAINS = $(if $(filter-out $(abspath $(PATTERN_DIR)/chains.txt),$(abspath $(OWN_CHAINS))),--same-chains $(OWN_CHAINS))

# Forces on every scan cell slow each shift cycle about tenfold, so serial
# patterns run on the netlist itself, and parallel ones in a build that holds
# the forces, on a copy in which every scan cell has a scan data and scan
# enable net of its own.
PATTERN_SIM = timeout $(PROOF_TIMEOUT) poppy sim --top pattern_tb --seed 1 --threads 1
PATTERN_FILES = -DFUNCTIONAL -DUNIT_DELAY=\#1 --timescale 1ns/1ps -nospecify $(KIT_VERILOG)/primitives.v \
  $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_VERILOG)

.PHONY: pattern-proof fault-injection

pattern-proof: scripts/pattern_bench.py tb/pattern_tb.sv
	@for file in $(PATTERN_NETLIST) $(PATTERN_DIR)/chains.txt $(PATTERN_DIR)/patterns.txt; do \
	  [ -f $$file ] || { echo "pattern-proof: $$file is missing"; exit 1; }; done
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)
	python3 scripts/pattern_bench.py --netlist $(PATTERN_NETLIST) --chains $(PATTERN_DIR)/chains.txt \
	  --patterns $(PATTERN_DIR)/patterns.txt --out $(PROOF_DIR)/bench $(SAME_CHAINS)
	printf '%s\n' $(PATTERN_FILES) $(abspath $(PATTERN_NETLIST)) $(abspath tb/pattern_tb.sv) > $(PROOF_DIR)/serial.f
	printf '%s\n' $(PATTERN_FILES) -DPARALLEL_LOAD $(abspath $(PROOF_DIR)/bench/parallel.v) $(abspath tb/pattern_tb.sv) \
	  > $(PROOF_DIR)/parallel.f
	cd $(PROOF_DIR) && { \
	  $(PATTERN_SIM) -f serial.f +incdir+bench +bench_data=bench \
	    +select_first=$(SERIAL_FIRST) +select_last=$(SERIAL_LAST) +serial_first=$(SERIAL_FIRST) \
	    +serial_last=$(SERIAL_LAST) > serial.log 2>&1 & \
	  $(PATTERN_SIM) -f parallel.f +incdir+bench +bench_data=bench \
	    +skip_first=$(SERIAL_FIRST) +skip_last=$(SERIAL_LAST) > parallel.log 2>&1 & \
	  $(PATTERN_SIM) -f parallel.f +incdir+bench +bench_data=bench \
	    +select_first=$(SERIAL_FIRST) +select_last=$(SERIAL_LAST) > parallel_ends.log 2>&1 & \
	  wait; }
	@failed=0; for run in serial parallel parallel_ends; do \
	  log=$(PROOF_DIR)/$$run.log; verdict=$$(grep -E '^PATTERNS (PASS|FAIL)' $$log); \
	  grep -E '^mismatch' $$log | head -5; \
	  echo "$$run: $${verdict:-no verdict}"; \
	  case "$$verdict" in "PATTERNS PASS"*) ;; *) failed=$$((failed + 1)) ;; esac; \
	  [ $$(grep -cE '^PATTERNS (PASS|FAIL)' $$log) -eq 1 ] || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# Every sampled fault runs in a folder of its own, at most FAULT_JOBS at once:
# first the chain patterns shifted through the scan path, then, unless they
# detected it, the other patterns loaded in parallel. The run "control"
# injects nothing and must see no difference.
FAULT_DIR ?= build/fault_injection/$(LAYOUT_VARIANT)
FAULT_COUNT ?= 200
FAULT_LEAST ?= 20
FAULT_SEED ?= 1
FAULT_JOBS ?= 8
FAULT_TIMEOUT ?= 1800
FAULT_SIM = timeout $(FAULT_TIMEOUT) poppy sim --top pattern_tb --seed 1 --threads 1 +incdir+../../bench \
  +bench_data=../../bench +fault_mode
FAULT_RUN = set -f; set -- $$1; mkdir -p runs/$$1; cd runs/$$1; \
  if [ $$1 = control ]; then fault=; else fault="+fault_instance=$$2 +fault_pin=$$3 +fault_value=$$4"; fi; \
  $(FAULT_SIM) -f ../../serial.f +chain_only $$fault > chain.log 2>&1; \
  grep -q "^FAULT DETECTED" chain.log || \
  $(FAULT_SIM) -f ../../parallel.f +no_chain $$fault > capture.log 2>&1; \
  echo "$$1: $$(grep -h "^FAULT" chain.log capture.log 2>/dev/null | paste -sd " " -)"

fault-injection: scripts/pattern_bench.py scripts/sample_faults.py tb/pattern_tb.sv
	@for file in $(PATTERN_NETLIST) $(PATTERN_DIR)/chains.txt $(PATTERN_DIR)/patterns.txt $(PATTERN_DIR)/faults.txt; do \
	  [ -f $$file ] || { echo "fault-injection: $$file is missing"; exit 1; }; done
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	python3 scripts/sample_faults.py pick $(PATTERN_DIR)/faults.txt $(FAULT_DIR) --count $(FAULT_COUNT) \
	  --least $(FAULT_LEAST) --seed $(FAULT_SEED)
	python3 scripts/pattern_bench.py --netlist $(PATTERN_NETLIST) --chains $(PATTERN_DIR)/chains.txt \
	  --patterns $(PATTERN_DIR)/patterns.txt --out $(FAULT_DIR)/bench --fault-sites $(FAULT_DIR)/sites.txt \
	  $(SAME_CHAINS)
	printf '%s\n' $(PATTERN_FILES) $(abspath $(FAULT_DIR)/bench/serial.v) $(abspath tb/pattern_tb.sv) > $(FAULT_DIR)/serial.f
	printf '%s\n' $(PATTERN_FILES) -DPARALLEL_LOAD $(abspath $(FAULT_DIR)/bench/parallel.v) $(abspath tb/pattern_tb.sv) \
	  > $(FAULT_DIR)/parallel.f
	cd $(FAULT_DIR) && { echo control; cat runs.txt; } | \
	  xargs -d '\n' -n 1 -P $(FAULT_JOBS) $(SHELL) -c '$(FAULT_RUN)' run > runs.log
	python3 scripts/sample_faults.py compare $(FAULT_DIR)
