HISTORY_DEPTH ?= 64

KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RTL_FILES := rtl/crb_pkg.sv $(filter-out rtl/crb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/cathode_readout.v

.PHONY: synth equivalence FORCE

FORCE:

# A stamp is rewritten only when the content of its inputs changes, so that a
# fresh checkout of unchanged files reuses the stages that build/ holds.
STAMP_DIR = $(CURDIR)/build/stamps
stamp_content = @mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) | cmp -s - $@ || sha256sum $(filter-out FORCE,$^) > $@

$(STAMP_DIR)/synth: tools/synth.tcl constraints/func.sdc $(RTL_FILES) FORCE
	$(stamp_content)

synth: $(SYNTH_NETLIST)

# rewritten only when the parameter changes, so that a new value rebuilds the netlist
$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "HISTORY_DEPTH=$(HISTORY_DEPTH) SYNTH_UNIT_NAMES=$(SYNTH_UNIT_NAMES)" | cmp -s - $@ \
	  || echo "HISTORY_DEPTH=$(HISTORY_DEPTH) SYNTH_UNIT_NAMES=$(SYNTH_UNIT_NAMES)" > $@

$(SYNTH_NETLIST): $(STAMP_DIR)/synth $(SYNTH_DIR)/parameters
	gatesyn tools/synth.tcl $(HISTORY_DEPTH) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/size.rpt

# equivalence with the RTL, also of the placed netlist (EQUIVALENCE_NETLIST)
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR ?= build/eqcheck
EQCHECK_INPUTS := $(EQCHECK_DIR)/in

equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST) tools/eqcheck.yaml tools/remove_output.tcl $(RTL_FILES)
	rm -rf $(EQCHECK_INPUTS) $(EQCHECK_DIR)/report.json $(EQCHECK_DIR)/eqcheck.log
	mkdir -p $(EQCHECK_INPUTS)
	cp $(CELL_LIB) $(EQCHECK_INPUTS)/cells.lib
	cp $(SRAM_LIB) $(EQCHECK_INPUTS)/sram.lib
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_INPUTS)/stages
	cp tools/eqcheck.yaml $(EQCHECK_DIR)/job.yaml
	gatesyn ref --top cathode_readout --lib $(CELL_LIB) --lib $(SRAM_LIB) -G HISTORY_DEPTH=$(HISTORY_DEPTH) \
	  --remove-port scan_out --findings $(EQCHECK_INPUTS)/findings.txt -o $(EQCHECK_INPUTS)/reference.v $(RTL_FILES) \
	  > $(EQCHECK_DIR)/reference.log 2>&1 || { tail -20 $(EQCHECK_DIR)/reference.log; exit 1; }
	tclsh tools/remove_output.tcl scan_out $(EQUIVALENCE_NETLIST) $(EQCHECK_INPUTS)/netlist.v
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
