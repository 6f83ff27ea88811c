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

# variants named b* are outline B; trials of it take their own names
LAYOUT_OUTLINE = $(if $(filter b%,$(LAYOUT_VARIANT)),b,a)
ifeq ($(LAYOUT_OUTLINE),b)
export ROUTER_SETTINGS ?= $(CURDIR)/tools/router_b.tcl
endif

# a11 and b11 are release 1.1 of outlines A and B, made from release 1.0's
# routed database of the same outline (flow/recovery.tcl); a12 and b12 are
# release 1.2, release 1.1's routed database with spare clusters
# (flow/spares.tcl)
SPARE_BASE = $(patsubst %12,%11,$(filter a12 b12,$(LAYOUT_VARIANT)))
LAYOUT_BASE = $(or $(SPARE_BASE),$(patsubst %11,%,$(filter a11 b11,$(LAYOUT_VARIANT))))
export LAYOUT_BASE
ifneq ($(LAYOUT_BASE),)
export ROUTER_SETTINGS = $(CURDIR)/tools/router_recovery.tcl
export RECOVERY_SETUP_ARGS = -few_cells -skip_last_gasp
export ANTENNA_REPAIR_ARGS = -jumper_only
# the options above are settings of the stages that follow
RECOVERY_SETTINGS = tools/layout.mk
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

.PHONY: layout-views outline floorplan place place-report place-check utilization area-breakdown

# run-time copies of the SRAM views
$(LAYOUT_BUILD)/views/$(SRAM_MASTER).lib: $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(LAYOUT_BUILD)/views/$(SRAM_MASTER).lef: $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef
	mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

layout-views: $(LAYOUT_BUILD)/views/$(SRAM_MASTER).lib $(LAYOUT_BUILD)/views/$(SRAM_MASTER).lef

# outline from the netlist
ifeq ($(LAYOUT_OUTLINE)$(LAYOUT_BASE),a)
$(STAMP_DIR)/outline_$(LAYOUT_VARIANT): $(LAYOUT_NETLIST) flow/floorplan.tcl FORCE
	$(stamp_content)

$(LAYOUT_BUILD)/outline_$(LAYOUT_VARIANT).mk: $(STAMP_DIR)/outline_$(LAYOUT_VARIANT) | layout-views
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan.tcl RUN_LOG_NAME_STEM=outline OUTLINE_FILE=$@
endif

outline: $(LAYOUT_BUILD)/outline_$(LAYOUT_VARIANT).mk

# Outline B starts from A's routed database (flow/outline_b.tcl), so A's
# hand-off is built first. Its outline is A's less the east strip.
A_RESULTS = $(LAYOUT_BUILD)/results/sky130hd/cathode_readout/a
A_HANDOFF = $(CURDIR)/build/handoff/a/cathode_readout.v

ifneq ($(SPARE_BASE),)
BASE_RESULTS = $(LAYOUT_BUILD)/results/sky130hd/cathode_readout/$(SPARE_BASE)
BASE_VIEWS = $(CURDIR)/build/handoff/$(SPARE_BASE)
BASE_SPEFS = $(BASE_VIEWS)/cathode_readout_slow.spef $(BASE_VIEWS)/cathode_readout_fast.spef

# The trim of the clock reads the base's wires as sign-off extracts them,
# which its hand-off views hold.
$(BASE_SPEFS) &:
	$(MAKE) --no-print-directory LAYOUT_VARIANT=$(SPARE_BASE) $(BASE_SPEFS)

$(LAYOUT_BUILD)/outline_$(LAYOUT_VARIANT).mk: $(BASE_SPEFS)
	cp $(LAYOUT_BUILD)/outline_$(SPARE_BASE).mk $@

$(STAMP_DIR)/spares_$(LAYOUT_VARIANT): flow/spares.tcl flow/plan.tcl flow/pin_cuts.tcl $(ROUTER_SETTINGS) $(RECOVERY_SETTINGS) \
  flow/config.mk flow/backend.mk FORCE
	$(stamp_content)

$(LAYOUT_RESULTS)/5_2_route.odb: $(BASE_SPEFS) $(LAYOUT_BUILD)/outline_$(LAYOUT_VARIANT).mk $(STAMP_DIR)/spares_$(LAYOUT_VARIANT) \
  $(HIDDEN_CUTS) | layout-views
	mkdir -p $(LAYOUT_RESULTS)
	cp $(BASE_RESULTS)/5_2_route.odb $(LAYOUT_RESULTS)/base_route.odb
	cp $(BASE_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/base_route.sdc
	cp $(BASE_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/5_1_grt.sdc
	cp $(BASE_RESULTS)/route.guide $(LAYOUT_RESULTS)/base_route.guide
	SPARE_BASE_SPEF_slow=$(word 1,$(BASE_SPEFS)) SPARE_BASE_SPEF_fast=$(word 2,$(BASE_SPEFS)) \
	  SPARE_BASE_GUIDES=$(LAYOUT_RESULTS)/base_route.guide \
	  $(ORFS) $(ORFS_KEEP_NETLIST) run RUN_SCRIPT=$(CURDIR)/flow/spares.tcl RUN_LOG_NAME_STEM=5_2_spares
else ifneq ($(LAYOUT_BASE),)
BASE_RESULTS = $(LAYOUT_BUILD)/results/sky130hd/cathode_readout/$(LAYOUT_BASE)
BASE_HANDOFF = $(CURDIR)/build/handoff/$(LAYOUT_BASE)/cathode_readout.v

# Release 1.0 is built as on its own: the settings that release 1.1 exports
# must not reach it.
$(BASE_HANDOFF):
	env -u ROUTER_SETTINGS -u RECOVERY_SETUP_ARGS -u ANTENNA_REPAIR_ARGS -u LAYOUT_BASE \
	  $(MAKE) --no-print-directory LAYOUT_VARIANT=$(LAYOUT_BASE) handoff

$(LAYOUT_BUILD)/outline_$(LAYOUT_VARIANT).mk: $(BASE_HANDOFF)
	cp $(LAYOUT_BUILD)/outline_$(LAYOUT_BASE).mk $@

$(STAMP_DIR)/recovery_$(LAYOUT_VARIANT): flow/recovery.tcl flow/repeaters.tcl flow/clock_balance.tcl flow/clock_split.tcl scripts/dump_cells.tcl $(ROUTER_SETTINGS) $(RECOVERY_SETTINGS) \
  flow/config.mk flow/backend.mk FORCE
	$(stamp_content)

$(LAYOUT_RESULTS)/4_cts.odb: $(BASE_HANDOFF) $(LAYOUT_BUILD)/outline_$(LAYOUT_VARIANT).mk $(STAMP_DIR)/recovery_$(LAYOUT_VARIANT) \
  | layout-views
	mkdir -p $(LAYOUT_RESULTS)
	cp $(BASE_RESULTS)/5_2_route.odb $(LAYOUT_RESULTS)/base_route.odb
	cp $(BASE_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/base_route.sdc
	DUMP_DB=$(A_RESULTS)/2_floorplan.odb DUMP_OUT=$(LAYOUT_RESULTS)/floorplan_sizes.txt \
	  laypnr -exit -no_splash -threads 1 scripts/dump_cells.tcl > $(LAYOUT_RESULTS)/floorplan_sizes.log 2>&1
	RECOVERY_SIZES=$(LAYOUT_RESULTS)/floorplan_sizes.txt \
	  $(ORFS) $(ORFS_KEEP_NETLIST) run RUN_SCRIPT=$(CURDIR)/flow/recovery.tcl RUN_LOG_NAME_STEM=3_recovery
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb DEF_FILE=$(LAYOUT_RESULTS)/3_place.def \
	  $(ORFS) $(ORFS_KEEP_NETLIST) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb VERILOG_FILE=$(LAYOUT_RESULTS)/3_place.v \
	  $(ORFS) $(ORFS_KEEP_NETLIST) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=3_place_netlist

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/4_cts.odb ;

place: $(LAYOUT_RESULTS)/4_cts.odb
else ifeq ($(LAYOUT_OUTLINE),b)
$(A_HANDOFF):
	$(MAKE) --no-print-directory LAYOUT_VARIANT=a handoff

$(LAYOUT_BUILD)/outline_$(LAYOUT_VARIANT).mk: $(A_HANDOFF)
	awk '/^export DIE_AREA/ { die = $$0 } /^export CORE_AREA/ { core = $$0 } /^export EAST_STRIP/ { strip = $$4 } \
	  END { split(die, d, " "); split(core, c, " "); \
	    printf "export DIE_AREA = %s %s %.3f %s\n", d[4], d[5], d[6] - strip, d[7]; \
	    printf "export CORE_AREA = %s %s %.3f %s\n", c[4], c[5], c[6] - strip, c[7]; \
	    printf "export EAST_STRIP = 0.000\nexport STRIP_OF_A = %.3f\n", strip }' $(LAYOUT_BUILD)/outline_a.mk > $@
	cat $@

$(STAMP_DIR)/outline_b_$(LAYOUT_VARIANT): flow/outline_b.tcl flow/repeaters.tcl $(ROUTER_SETTINGS) flow/config.mk flow/pins.tcl \
  flow/plan.tcl flow/pdn.tcl flow/tapcell.tcl FORCE
	$(stamp_content)

$(LAYOUT_RESULTS)/4_cts.odb: $(A_HANDOFF) $(LAYOUT_BUILD)/outline_$(LAYOUT_VARIANT).mk $(STAMP_DIR)/outline_b_$(LAYOUT_VARIANT) \
  | layout-views
	mkdir -p $(LAYOUT_RESULTS)
	cp $(A_RESULTS)/5_2_route.odb $(LAYOUT_RESULTS)/a_route.odb
	cp $(A_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/a_route.sdc
	$(ORFS) $(ORFS_KEEP_NETLIST) run RUN_SCRIPT=$(CURDIR)/flow/outline_b.tcl RUN_LOG_NAME_STEM=3_outline_b
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb DEF_FILE=$(LAYOUT_RESULTS)/3_place.def \
	  $(ORFS) $(ORFS_KEEP_NETLIST) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb VERILOG_FILE=$(LAYOUT_RESULTS)/3_place.v \
	  $(ORFS) $(ORFS_KEEP_NETLIST) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=3_place_netlist

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/4_cts.odb ;

place: $(LAYOUT_RESULTS)/4_cts.odb
else
$(STAMP_DIR)/netlist_$(LAYOUT_VARIANT): $(LAYOUT_NETLIST) $(LAYOUT_SDC) FORCE
	$(stamp_content)

$(LAYOUT_RESULTS)/1_synth.odb: $(STAMP_DIR)/netlist_$(LAYOUT_VARIANT) | layout-views
	rm -f $(LAYOUT_RESULTS)/1_*
	$(ORFS) synth

floorplan: outline $(LAYOUT_RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP_NETLIST) floorplan

# floorplan and placement are redone together when a script of theirs changes
PLACE_SCRIPTS = flow/config.mk $(filter-out flow/backend.mk flow/outline_b.tcl flow/repeaters.tcl flow/recovery.tcl flow/clock_split.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/pin_cuts.tcl \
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
endif

place-report:
	$(ORFS) $(ORFS_KEEP_NETLIST) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

# checks and picture read the placed DEF in OpenROAD, or the final one of
# release 1.2, which is placed as an ECO
LAYOUT_DEF ?= $(if $(SPARE_BASE),$(CURDIR)/build/handoff/$(LAYOUT_VARIANT)/cathode_readout.def,$(LAYOUT_RESULTS)/3_place.def)
PLACED_NETLIST := $(LAYOUT_RESULTS)/3_place.v

place-check:
	LAYOUT_DEF=$(LAYOUT_DEF) $(ORFS) $(ORFS_KEEP_NETLIST) run OPENROAD_EXE=openroad \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

utilization:
	LAYOUT_DEF=$(LAYOUT_DEF) $(ORFS) $(ORFS_KEEP_NETLIST) run OPENROAD_EXE=openroad \
	  RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl RUN_LOG_NAME_STEM=utilization

# cell area that each stage added, by the names of the cells
AREA_STAGES_a = 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_1_cts 5_1_grt 5_2_route 6_final
AREA_STAGES_b = a_route 3_place 4_cts 5_1_grt 5_2_route 6_final
AREA_DIR = build/area/$(LAYOUT_VARIANT)

area-breakdown:
	mkdir -p $(AREA_DIR)
	for stage in $(AREA_STAGES_$(LAYOUT_OUTLINE)); do \
	  DUMP_DB=$(LAYOUT_RESULTS)/$$stage.odb DUMP_OUT=$(AREA_DIR)/$$stage.txt \
	    laypnr -exit -no_splash -threads 1 scripts/dump_cells.tcl > $(AREA_DIR)/$$stage.log 2>&1 \
	    || { tail -5 $(AREA_DIR)/$$stage.log; exit 1; }; \
	done
	python3 scripts/area_breakdown.py $(foreach stage,$(AREA_STAGES_$(LAYOUT_OUTLINE)),$(stage)=$(AREA_DIR)/$(stage).txt) \
	  | tee $(AREA_DIR)/breakdown.txt
