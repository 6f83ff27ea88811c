# Layout through global placement: OpenROAD-flow-scripts run on laypnr, with
# the scripts and settings of flow/. Included by the top Makefile.

LAYOUT_VARIANT ?= a
LAYOUT_BUILD = $(CURDIR)/build/flow
LAYOUT_NETLIST ?= $(CURDIR)/$(SYNTH_NETLIST)

# the flow names the netlist by its full path, synthesis by the relative one
$(CURDIR)/$(SYNTH_NETLIST): $(SYNTH_NETLIST) ;

# UNIT_BANDS = 1 has synthesis name every cell after its unit, and global
# placement hold each unit to its band (flow/unit_bands.tcl)
UNIT_BANDS ?= 1
export UNIT_BANDS
ifeq ($(UNIT_BANDS),1)
export SYNTH_UNIT_NAMES = 1
endif
LAYOUT_SDC ?= $(CURDIR)/constraints/func.sdc
LAYOUT_THREADS = 8
LAYOUT_RESULTS = $(LAYOUT_BUILD)/results/sky130hd/cathode_readout/$(LAYOUT_VARIANT)
LAYOUT_REPORTS = $(LAYOUT_BUILD)/reports/sky130hd/cathode_readout/$(LAYOUT_VARIANT)

# Every stage takes the synthesized netlist as it is; -o keeps make from
# redoing the copy of the netlist at each call.
ORFS = $(MAKE) --no-print-directory -C $(LAYOUT_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(LAYOUT_BUILD) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(LAYOUT_THREADS)
ORFS_KEEP_NETLIST = -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

SRAM_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

.PHONY: layout-views outline floorplan place place-report place-check utilization

# run-time copies of the SRAM views
$(LAYOUT_BUILD)/views/$(SRAM_MASTER).lib: $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(LAYOUT_BUILD)/views/$(SRAM_MASTER).lef: $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef
	mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

layout-views: $(LAYOUT_BUILD)/views/$(SRAM_MASTER).lib $(LAYOUT_BUILD)/views/$(SRAM_MASTER).lef

# outline from the netlist
$(STAMP_DIR)/outline_$(LAYOUT_VARIANT): $(LAYOUT_NETLIST) flow/floorplan.tcl FORCE
	$(stamp_content)

$(LAYOUT_BUILD)/outline_$(LAYOUT_VARIANT).mk: $(STAMP_DIR)/outline_$(LAYOUT_VARIANT) | layout-views
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan.tcl RUN_LOG_NAME_STEM=outline OUTLINE_FILE=$@

outline: $(LAYOUT_BUILD)/outline_$(LAYOUT_VARIANT).mk

$(STAMP_DIR)/netlist_$(LAYOUT_VARIANT): $(LAYOUT_NETLIST) $(LAYOUT_SDC) FORCE
	$(stamp_content)

$(LAYOUT_RESULTS)/1_synth.odb: $(STAMP_DIR)/netlist_$(LAYOUT_VARIANT) | layout-views
	rm -f $(LAYOUT_RESULTS)/1_*
	$(ORFS) synth

floorplan: outline $(LAYOUT_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP_NETLIST) floorplan

# floorplan and placement are redone together when a script of theirs changes
PLACE_SCRIPTS = flow/config.mk $(filter-out flow/backend.mk flow/clock_tree.tcl flow/clock_balance.tcl \
  flow/post_cts.tcl flow/pre_global_route.tcl flow/post_global_route.tcl flow/post_route.tcl, $(sort $(wildcard flow/*.tcl)))

$(STAMP_DIR)/place_$(LAYOUT_VARIANT): $(PLACE_SCRIPTS) FORCE
	$(stamp_content)

$(LAYOUT_RESULTS)/3_place.odb: $(STAMP_DIR)/place_$(LAYOUT_VARIANT) $(LAYOUT_BUILD)/outline_$(LAYOUT_VARIANT).mk \
  $(LAYOUT_RESULTS)/1_synth.odb
	rm -f $(LAYOUT_RESULTS)/2_* $(LAYOUT_RESULTS)/3_*
	$(ORFS) $(ORFS_KEEP_NETLIST) floorplan
	$(ORFS) $(ORFS_KEEP_NETLIST) place
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb DEF_FILE=$(LAYOUT_RESULTS)/3_place.def \
	  $(ORFS) $(ORFS_KEEP_NETLIST) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb VERILOG_FILE=$(LAYOUT_RESULTS)/3_place.v \
	  $(ORFS) $(ORFS_KEEP_NETLIST) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=3_place_netlist
	$(ORFS) $(ORFS_KEEP_NETLIST) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

place: $(LAYOUT_RESULTS)/3_place.odb

place-report:
	$(ORFS) $(ORFS_KEEP_NETLIST) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

# checks and picture read the placed DEF in OpenROAD
LAYOUT_DEF ?= $(LAYOUT_RESULTS)/3_place.def
PLACED_NETLIST := $(LAYOUT_RESULTS)/3_place.v

place-check:
	LAYOUT_DEF=$(LAYOUT_DEF) $(ORFS) $(ORFS_KEEP_NETLIST) run OPENROAD_EXE=openroad \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

utilization:
	LAYOUT_DEF=$(LAYOUT_DEF) $(ORFS) $(ORFS_KEEP_NETLIST) run OPENROAD_EXE=openroad \
	  RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl RUN_LOG_NAME_STEM=utilization
