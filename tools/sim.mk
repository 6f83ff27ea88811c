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
