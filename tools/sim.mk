# testbench runs in the simulator, four-state; sign-off runs the same bench
# in Verilator (make bench)

KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_FILES := tb/crb_model.sv tb/cathode_readout_tb.sv
BENCH_TESTS := $(shell python3 -c "import json; print(' '.join(a.split('=',1)[1].split()[0] for a in json.load(open('design.json'))['bench']['plusargs']))")
SIM_DIR := build/sim
TEST ?= normal

.PHONY: sim sim-all

$(SIM_DIR)/files.f: $(RTL_FILES) $(BENCH_FILES) tools/sim.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=#0 --timescale 1ns/1ps $(KIT_VERILOG)/primitives.v \
	  $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_VERILOG) $(RTL_FILES) $(BENCH_FILES) > $@

sim: $(SIM_DIR)/files.f
	poppy sim -f $(SIM_DIR)/files.f --top cathode_readout_tb +test=$(TEST) > $(SIM_DIR)/$(TEST).log 2>&1; \
	  status=$$?; grep -v -e '^ *[0-9]* Reading' -e '^ *[0-9]* Writing' $(SIM_DIR)/$(TEST).log | tail -3; exit $$status

sim-all: $(SIM_DIR)/files.f
	@failed=0; for test in $(BENCH_TESTS); do \
	  poppy sim -f $(SIM_DIR)/files.f --top cathode_readout_tb +test=$$test > $(SIM_DIR)/$$test.log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$test.log | tail -1); \
	  echo "$$test: exit $$status, $${verdict:-no verdict}"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $(SIM_DIR)/$$test.log; then \
	    failed=$$((failed + 1)); fi; \
	done; echo "simulator runs failed: $$failed"; [ $$failed -eq 0 ]

# Shift of every scan chain in the final netlist, at the tester's 25 MHz.
# Flops get one unit of delay and gates none, so the tree's buffers cannot
# race the data.
FINAL_NETLIST = $(HANDOFF_NETLIST)
SCAN_CHAINS ?= 8
SCAN_DIR = build/scan/$(LAYOUT_VARIANT)

.PHONY: scan-shift reset-states

$(SCAN_DIR)/chains.args: $(FINAL_NETLIST) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py $(FINAL_NETLIST) $(SCAN_CHAINS) $@

scan-shift: $(SCAN_DIR)/chains.args tb/scan_flush_tb.sv
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=#1 --timescale 1ns/1ps -nospecify $(KIT_VERILOG)/primitives.v \
	  $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_VERILOG) $(FINAL_NETLIST) tb/scan_flush_tb.sv > $(SCAN_DIR)/files.f
	poppy sim -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.args --top scan_flush_tb --seed 1 \
	  > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep -v -e '^ *[0-9]* Reading' -e '^ *[0-9]* Writing' $(SCAN_DIR)/scan_shift.log | tail -4; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/scan_shift.log

# four-state run from power-up: no control output may be unknown after reset,
# on the RTL and on the final netlist
RESET_DIR = build/reset_states/$(LAYOUT_VARIANT)

reset-states: tb/reset_states_tb.sv $(RTL_FILES) $(FINAL_NETLIST)
	mkdir -p $(RESET_DIR)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=#0 --timescale 1ns/1ps $(KIT_VERILOG)/primitives.v \
	  $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_VERILOG) $(RTL_FILES) tb/reset_states_tb.sv > $(RESET_DIR)/rtl.f
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=#1 --timescale 1ns/1ps -nospecify $(KIT_VERILOG)/primitives.v \
	  $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_VERILOG) $(FINAL_NETLIST) tb/reset_states_tb.sv > $(RESET_DIR)/final.f
	@failed=0; for view in rtl final; do \
	  poppy sim -f $(RESET_DIR)/$$view.f --top reset_states_tb --seed 1 > $(RESET_DIR)/$$view.log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^RESET STATES (PASS|FAIL)' $(RESET_DIR)/$$view.log | tail -1); \
	  echo "$$view: exit $$status, $${verdict:-no verdict}"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "RESET STATES PASS" ]; then failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]
