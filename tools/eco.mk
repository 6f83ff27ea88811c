# Rehearsal of a metal-only ECO on release 1.2 of outline A (eco/rehearsal),
# built under ECO_WORK as layout variant a12eco. Included by the top Makefile.

ECO_WORK ?= /var/cache/crb-eco-work
ECO_THREADS ?= $(LAYOUT_THREADS)
ECO_DIR = eco/rehearsal
ECO_BASE = a12
ECO_VARIANT = a12eco
ECO_REGION = east

ECO_BASE_RESULTS = $(LAYOUT_BUILD)/results/sky130hd/cathode_readout/$(ECO_BASE)
ECO_BASE_DEF = $(CURDIR)/build/handoff/$(ECO_BASE)/cathode_readout.def
ECO_BASE_NETLIST = $(CURDIR)/build/handoff/$(ECO_BASE)/cathode_readout.v
ECO_COPY = $(ECO_WORK)/patched
ECO_SYNTH = $(ECO_COPY)/build/synth/cathode_readout.v
ECO_LOGIC = $(ECO_WORK)/logic/accepts_lost.v
ECO_SPARES = $(ECO_WORK)/spares_$(ECO_BASE).csv
ECO_MAPPING = $(ECO_WORK)/mapping.tsv
ECO_FLOW = $(ECO_WORK)/flow
ECO_RESULTS = $(ECO_FLOW)/results/sky130hd/cathode_readout/$(ECO_VARIANT)
ECO_LOGS = $(ECO_FLOW)/logs/sky130hd/cathode_readout/$(ECO_VARIANT)

# the stock flow on the variant, in its own work folder
ECO_ORFS = $(MAKE) --no-print-directory -C $(ECO_FLOW) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=$(ECO_VARIANT) \
  SDC_FILE=$(LAYOUT_SDC) OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(ECO_THREADS)

.PHONY: eco-rehearsal eco-synth eco-mapping eco-route eco-final eco-compare eco-equivalence eco-splice eco-splice-equivalence

# Patched RTL, synthesized as the project synthesizes. The copy's design
# description names the patched RTL for the sign-off of the rehearsal.
$(ECO_SYNTH): $(ECO_DIR)/rtl.patch tools/synth.tcl constraints/func.sdc design.json $(RTL_FILES)
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/tools $(ECO_COPY)/build/synth
	cp -r rtl constraints $(ECO_COPY)/
	cp tools/synth.tcl $(ECO_COPY)/tools/
	patch -d $(ECO_COPY) -p1 < $(ECO_DIR)/rtl.patch
	python3 -c "import json, sys; design = json.load(open('design.json')); \
	  design['files'] = [sys.argv[1] + '/' + name if name.startswith('rtl/') else name for name in design['files']]; \
	  json.dump(design, open(sys.argv[1] + '/design.json', 'w'), indent=2)" $(ECO_COPY)
	cd $(ECO_COPY) && gatesyn tools/synth.tcl $(HISTORY_DEPTH) build/synth > build/synth/synth.log 2>&1 \
	  || { tail -20 build/synth/synth.log; exit 1; }
	cat $(ECO_COPY)/build/synth/size.rpt

eco-synth: $(ECO_SYNTH)

# the changed logic alone, in the spare kinds only
$(ECO_LOGIC): $(ECO_DIR)/accepts_lost.v tools/eco_synth.tcl
	mkdir -p $(dir $@)
	gatesyn tools/eco_synth.tcl $< accepts_lost $(dir $@) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }
	cat $(dir $@)cells.rpt

$(ECO_SPARES): $(ECO_BASE_DEF) scripts/spare_map.py
	mkdir -p $(dir $@)
	python3 scripts/spare_map.py $< $@

$(ECO_MAPPING): $(ECO_LOGIC) $(ECO_DIR)/taps.txt $(ECO_SPARES) $(ECO_DIR)/map_spares.py
	python3 $(ECO_DIR)/map_spares.py $(ECO_LOGIC) $(ECO_DIR)/taps.txt $(ECO_SPARES) $(ECO_BASE_NETLIST) $(ECO_BASE_DEF) \
	  $(ECO_REGION) $@

eco-mapping: $(ECO_MAPPING)

# rewiring and route on a copy of the filled database, cells and fill held
$(ECO_RESULTS)/5_route.odb: $(ECO_MAPPING) $(ECO_DIR)/rewire.tcl tools/eco_router.tcl flow/pin_cuts.tcl $(HIDDEN_CUTS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE_RESULTS)/5_route.odb $(ECO_RESULTS)/base_route.odb
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/base_route.sdc
	ECO_MAPPING=$(ECO_MAPPING) ECO_ROUTER_SETTINGS=$(CURDIR)/tools/eco_router.tcl \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_DIR)/rewire.tcl RUN_LOG_NAME_STEM=5_3_eco
	cp $(ECO_RESULTS)/base_route.sdc $(ECO_RESULTS)/5_route.sdc

eco-route: $(ECO_RESULTS)/5_route.odb

# metal fill, final report and GDS of the stock flow
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(FILL_RULES)
	$(ECO_ORFS) FILL_CONFIG=$(FILL_RULES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(FILL_LYT) scripts/gds_finish.py
	$(ECO_ORFS) KLAYOUT_TECH_FILE=$(FILL_LYT) do-gds
	klayout -zz -rd gds_file=$@ -r scripts/gds_finish.py

eco-final: $(ECO_RESULTS)/6_final.gds

# nets and layers that differ from the base, and the final slack of both
eco-compare: $(ECO_RESULTS)/6_final.gds
	python3 $(ECO_DIR)/compare_wires.py $(ECO_BASE_DEF) $(ECO_RESULTS)/6_final.def
	@for log in $(LAYOUT_BUILD)/logs/sky130hd/cathode_readout/$(ECO_BASE)/6_report.json $(ECO_LOGS)/6_report.json; do \
	  python3 -c "import json, sys; m = json.load(open(sys.argv[1])); \
	    print('%-6s setup %.3f ns, hold %.3f ns' % (sys.argv[2], m['finish__timing__setup__ws'], m['finish__timing__hold__ws']))" \
	    $$log $$(basename $$(dirname $$log)); \
	done

# The synthesized netlist with the changed logic spliced in, as the metal
# change has it, and its equivalence with the patched RTL. Sign-off's equiv
# compares the layout with this netlist: against the patched RTL synthesized
# anew, the CRC's restructured XOR trees left one register undecided.
ECO_SPLICED = $(ECO_WORK)/spliced/cathode_readout.v

$(ECO_SPLICED): $(SYNTH_NETLIST) $(ECO_LOGIC) $(ECO_DIR)/taps.txt $(ECO_DIR)/splice_synth.py
	mkdir -p $(dir $@)
	python3 $(ECO_DIR)/splice_synth.py $(SYNTH_NETLIST) $(ECO_LOGIC) $(ECO_DIR)/taps.txt $@

eco-splice: $(ECO_SPLICED)

eco-splice-equivalence: $(ECO_SPLICED) $(ECO_SYNTH)
	$(MAKE) --no-print-directory equivalence -o $(ECO_COPY)/build/synth/./cathode_readout.v \
	  EQUIVALENCE_NETLIST=$(ECO_SPLICED) SYNTH_DIR=$(ECO_COPY)/build/synth/. EQCHECK_DIR=$(ECO_WORK)/eqcheck_spliced \
	  RTL_FILES="$(addprefix $(ECO_COPY)/,$(RTL_FILES))"

# The final netlist of the variant against the patched RTL, as make
# equivalence proves a netlist, in the scratch copy. The synthesis folder is
# named with a trailing /. so that the synthesis rule of the make called
# below names another file than the patched netlist's rule above.
ECO_EQCHECK = $(ECO_WORK)/eqcheck

eco-equivalence: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH)
	$(MAKE) --no-print-directory equivalence -o $(ECO_COPY)/build/synth/./cathode_readout.v \
	  EQUIVALENCE_NETLIST=$(ECO_RESULTS)/6_final.v SYNTH_DIR=$(ECO_COPY)/build/synth/. EQCHECK_DIR=$(ECO_EQCHECK) \
	  RTL_FILES="$(addprefix $(ECO_COPY)/,$(RTL_FILES))"

eco-rehearsal: eco-synth eco-compare eco-equivalence eco-splice-equivalence

# The flag's unit bench on the patched register file, and on the release's,
# which reads STATUS[31] as 0 and must fail it.
ECO_FLAG_DIR = $(CURDIR)/build/eco_flag
ECO_FLAG_TB = $(CURDIR)/$(ECO_DIR)/accepts_lost_tb.sv
ECO_FLAG_PATCH ?= $(ECO_DIR)/rtl.patch
ECO_FLAG_SIM = poppy sim --timescale 1ns/1ps rtl/crb_pkg.sv rtl/control_registers.sv $(ECO_FLAG_TB) \
  --top accepts_lost_tb --seed 1

.PHONY: eco-flag-test

eco-flag-test: $(ECO_FLAG_PATCH) $(ECO_DIR)/accepts_lost_tb.sv rtl/crb_pkg.sv rtl/control_registers.sv
	rm -rf $(ECO_FLAG_DIR)
	mkdir -p $(ECO_FLAG_DIR)/patched $(ECO_FLAG_DIR)/release
	cp -r rtl $(ECO_FLAG_DIR)/patched/
	cp -r rtl $(ECO_FLAG_DIR)/release/
	patch -s -d $(ECO_FLAG_DIR)/patched -p1 < $(ECO_FLAG_PATCH)
	cd $(ECO_FLAG_DIR)/patched && $(ECO_FLAG_SIM) > ../patched.log 2>&1; status=$$?; \
	  tail -4 ../patched.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -1 ../patched.log)" = "FLAGTB PASS" ] && ! grep -q 'FLAGTB FAIL' ../patched.log \
	  || { echo "eco-flag-test: the patched register file fails the flag's bench"; exit 1; }
	cd $(ECO_FLAG_DIR)/release && $(ECO_FLAG_SIM) > ../release.log 2>&1; status=$$?; \
	  grep -E '^FLAGTB' ../release.log; \
	  [ $$status -ne 0 ] && grep -q '^FLAGTB FAIL' ../release.log \
	  || { echo "eco-flag-test: the bench passes the release's register file, which has no flag"; exit 1; }
	@echo "eco-flag-test: passed on the patched register file, failed on the release's"
