# Back end from the placed database: clock tree, routing, fill, GDS and the
# hand-off views, with the scripts and settings of flow/ run by the stock
# flow on laypnr. Included by the top Makefile after tools/layout.mk.

HANDOFF_DIR = $(CURDIR)/build/handoff/$(LAYOUT_VARIANT)
HANDOFF_DEF = $(HANDOFF_DIR)/cathode_readout.def
HANDOFF_GDS = $(HANDOFF_DIR)/cathode_readout.gds
HANDOFF_NETLIST = $(HANDOFF_DIR)/cathode_readout.v

# Run-time copies of two platform files. The KLayout technology gains a layer
# for each metal's fill (datatype 28), which it otherwise streams to no layer,
# and drops the soft placement blockages, which have no layer in the kit.
# Fill stays off met5, which the top routes over the block.
FILL_LYT = $(LAYOUT_BUILD)/views/sky130hd_fill.lyt
FILL_RULES = $(LAYOUT_BUILD)/views/fill.json

$(FILL_LYT): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(dir $@)
	sed -e "s/layer_map('areaid.analog/layer_map('met1.FILL : 36\/28';'met2.FILL : 41\/28';'met3.FILL : 34\/28';'met4.FILL : 51\/28';'met5.FILL : 59\/28';'areaid.analog/" \
	  -e 's/<produce-placement-blockages>true/<produce-placement-blockages>false/' $< > $@

$(FILL_RULES): $(FLOW_HOME)/platforms/sky130hd/fill.json
	mkdir -p $(dir $@)
	python3 -c "import json, sys; rules = json.load(open(sys.argv[1])); del rules['layers']['met5']; \
	  json.dump(rules, open(sys.argv[2], 'w'), indent=2)" $< $@

.PHONY: cts route final handoff clock-report

# The tree builder's own options: a skew bound, the slew aim at the
# registers and plain trees, with the aims set in flow/backend.mk.
BACKEND_CTS = $(ORFS) 'CTS_TOOL_ARGS=-max_skew $$(CLOCK_SKEW_AIM) -max_slew $$(CLOCK_SINK_SLEW) -no_timing'

# each stage restarts from the saved database of the one before
$(STAMP_DIR)/cts_$(LAYOUT_VARIANT): flow/backend.mk flow/clock_tree.tcl flow/clock_balance.tcl flow/post_cts.tcl \
  flow/scan_enable_repair.tcl FORCE
	$(stamp_content)

# outline B and release 1.1 keep their start's tree (tools/layout.mk)
ifeq ($(LAYOUT_OUTLINE)$(LAYOUT_BASE),a)
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(STAMP_DIR)/cts_$(LAYOUT_VARIANT)
	$(BACKEND_CTS) $(ORFS_KEEP_NETLIST) do-4_1_cts do-4_cts
endif

cts: $(LAYOUT_RESULTS)/4_cts.odb

$(STAMP_DIR)/global_route_$(LAYOUT_VARIANT): flow/pre_global_route.tcl flow/post_global_route.tcl \
  flow/scan_enable_repair.tcl $(RECOVERY_SETTINGS) FORCE
	$(stamp_content)

# release 1.2 routes its spares as an ECO of release 1.1 (tools/layout.mk)
ifeq ($(SPARE_BASE),)
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(STAMP_DIR)/global_route_$(LAYOUT_VARIANT)
	$(ORFS) $(ORFS_KEEP_NETLIST) do-5_1_grt

$(STAMP_DIR)/route_$(LAYOUT_VARIANT): flow/post_route.tcl flow/clock_balance.tcl flow/clock_split.tcl flow/pin_cuts.tcl flow/backend.mk \
  $(RECOVERY_SETTINGS) FORCE
	$(stamp_content)

$(LAYOUT_RESULTS)/5_2_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(STAMP_DIR)/route_$(LAYOUT_VARIANT) $(HIDDEN_CUTS)
	$(ORFS) $(ORFS_KEEP_NETLIST) do-5_2_route
endif

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_2_route.odb
	$(ORFS) $(ORFS_KEEP_NETLIST) do-5_3_fillcell do-5_route do-5_route.sdc

route: $(LAYOUT_RESULTS)/5_route.odb

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb $(FILL_RULES)
	$(ORFS) $(ORFS_KEEP_NETLIST) FILL_CONFIG=$(FILL_RULES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(STAMP_DIR)/gds: scripts/gds_finish.py FORCE
	$(stamp_content)

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.odb $(FILL_LYT) $(STAMP_DIR)/gds
	$(ORFS) $(ORFS_KEEP_NETLIST) KLAYOUT_TECH_FILE=$(FILL_LYT) do-gds
	klayout -zz -rd gds_file=$@ -r scripts/gds_finish.py

final: $(LAYOUT_RESULTS)/6_final.gds

$(HANDOFF_NETLIST): $(LAYOUT_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_RESULTS)/6_final.def $(HANDOFF_DEF)
	cp $(LAYOUT_RESULTS)/6_final.gds $(HANDOFF_GDS)
	cp $(LAYOUT_RESULTS)/6_final.v $(HANDOFF_NETLIST)

handoff: $(HANDOFF_NETLIST)

# Insertion delay and skew of the routed tree, at the slow corner on the
# flow's own extraction unless CLOCK_REPORT_CORNER (slow or fast) and
# CLOCK_REPORT_SPEF name another corner and extraction.
CLOCK_REPORT_CORNER ?= slow
CLOCK_REPORT_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef

clock-report: handoff
	CLOCK_REPORT_CORNER=$(CLOCK_REPORT_CORNER) CLOCK_REPORT_DESIGN=$(HANDOFF_DEF) \
	  CLOCK_REPORT_SPEF=$(abspath $(CLOCK_REPORT_SPEF)) \
	  $(ORFS) $(ORFS_KEEP_NETLIST) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report_$(CLOCK_REPORT_CORNER)
