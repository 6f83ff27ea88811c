# Hand-off views for the chip top, from the final layout of LAYOUT_VARIANT
# into build/handoff/<variant>, with the layout tool as OpenROAD. Included by
# the top Makefile after tools/backend.mk; the settings are in flow/views.mk.

include flow/views.mk

VIEW_DIR = $(CURDIR)/build/handoff/$(LAYOUT_VARIANT)
VIEW_WORK = $(CURDIR)/build/views/$(LAYOUT_VARIANT)
VIEW_SDC_DIR = constraints/handoff/$(LAYOUT_VARIANT)
VIEW_TOOL = laypnr -threads $(VIEW_THREADS) -no_init -exit

VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/cathode_readout_$(corner).spef)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/cathode_readout_$(corner).lib)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/cathode_readout_$(mode).sdc)
VIEW_FILES = $(HANDOFF_NETLIST) $(VIEW_DIR)/cathode_readout.lef $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

export VIEW_CORNERS
export VIEW_VARIANT = $(LAYOUT_VARIANT)
export VIEW_DESIGN = $(LAYOUT_RESULTS)/6_final.odb
export VIEW_NETLIST = $(VIEW_DIR)/cathode_readout.v
$(foreach corner,$(VIEW_CORNERS),$(eval export VIEW_LIBS_$(corner)))
$(foreach corner,$(VIEW_CORNERS),$(eval export VIEW_SPEF_$(corner) = $(VIEW_DIR)/cathode_readout_$(corner).spef))

# a script in the layout tool with the settings given, its log in VIEW_WORK
view_run = mkdir -p $(VIEW_WORK) $(VIEW_DIR); env $(3) $(VIEW_TOOL) $(1) > $(VIEW_WORK)/$(2).log 2>&1 \
  || { tail -20 $(VIEW_WORK)/$(2).log; exit 1; }

.PHONY: views handoff-sdc view-check view-timing-check

views: $(VIEW_FILES)

$(VIEW_DIR)/cathode_readout.lef: $(HANDOFF_NETLIST) scripts/write_abstract.tcl
	$(call view_run,scripts/write_abstract.tcl,abstract,VIEW_LEF=$@)

# Release 1.1 is extracted by OpenROAD from the final DEF, as sign-off
# extracts it: the layout tool's own extractor reads the clock spines lighter.
ifneq ($(LAYOUT_BASE),)
VIEW_EXTRACT_TOOL = openroad -threads $(VIEW_THREADS) -no_init -exit
VIEW_EXTRACT_DESIGN = $(HANDOFF_DEF)
else
VIEW_EXTRACT_TOOL = $(VIEW_TOOL)
VIEW_EXTRACT_DESIGN = $(VIEW_DESIGN)
endif
VIEW_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(LAYOUT_BUILD)/views/$(SRAM_MASTER).lef

$(VIEW_DIR)/cathode_readout_%.spef: $(HANDOFF_NETLIST) scripts/extract_corner.tcl flow/views.mk
	mkdir -p $(VIEW_WORK) $(VIEW_DIR)
	env VIEW_CORNER=$* VIEW_RULES=$(VIEW_RULES_$*) VIEW_SPEF=$@ VIEW_DESIGN=$(VIEW_EXTRACT_DESIGN) "VIEW_LEFS=$(VIEW_LEFS)" \
	  $(VIEW_EXTRACT_TOOL) scripts/extract_corner.tcl > $(VIEW_WORK)/extract_$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/extract_$*.log; exit 1; }

# The hand-off constraints are committed in constraints/handoff/<variant>.
# A generated file that differs from its committed copy stops the views
# until make handoff-sdc has copied it there and the change is committed.
$(VIEW_WORK)/cathode_readout_%.sdc: constraints/%.sdc scripts/handoff_sdc.tcl $(VIEW_SPEFS)
	$(call view_run,scripts/handoff_sdc.tcl,handoff_sdc_$*,HANDOFF_SOURCE_SDC=$< HANDOFF_SDC=$@)

$(VIEW_DIR)/cathode_readout_%.sdc: $(VIEW_WORK)/cathode_readout_%.sdc
	@cmp -s $< $(VIEW_SDC_DIR)/$(notdir $@) || { diff $(VIEW_SDC_DIR)/$(notdir $@) $< | head -20; \
	  echo "$(VIEW_SDC_DIR)/$(notdir $@) is not the generated $<: run make handoff-sdc and commit it"; exit 1; }
	cp $< $@

handoff-sdc: $(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/cathode_readout_$(mode).sdc)
	mkdir -p $(VIEW_SDC_DIR)
	cp $^ $(VIEW_SDC_DIR)

$(VIEW_DIR)/cathode_readout_%.lib: $(VIEW_DIR)/cathode_readout_func.sdc $(VIEW_DIR)/cathode_readout_%.spef \
  scripts/write_timing_view.tcl
	$(call view_run,scripts/write_timing_view.tcl,timing_view_$*,VIEW_CORNER=$* HANDOFF_SDC=$< \
	  VIEW_MODEL_SDC=$(VIEW_WORK)/model_$*.sdc VIEW_LIB=$@)

# the abstract against the final DEF
VIEW_CHECK_LEF ?= $(VIEW_DIR)/cathode_readout.lef

view-check: $(VIEW_DIR)/cathode_readout.lef $(HANDOFF_DEF)
	python3 scripts/check_abstract.py $(VIEW_CHECK_LEF) $(VIEW_DIR)/cathode_readout.def

# Each timing view against flat timing of the final netlist and SPEF at its
# corner; VIEW_CHECK_LIB names another view to check at every corner.
view-timing-check: $(VIEW_LIBS) $(VIEW_SPEFS) $(HANDOFF_NETLIST) $(VIEW_DIR)/cathode_readout_func.sdc
	@failed=""; for corner in $(VIEW_CORNERS); do \
	  check=$(VIEW_WORK)/check_$$corner; rm -rf $$check; mkdir -p $$check; \
	  view=$(or $(VIEW_CHECK_LIB),$(VIEW_DIR)/cathode_readout_$$corner.lib); \
	  for role in flat view; do \
	    VIEW_CORNER=$$corner VIEW_CHECK_ROLE=$$role VIEW_CHECK_DIR=$$check VIEW_LIB=$$view \
	      HANDOFF_SDC=$(VIEW_DIR)/cathode_readout_func.sdc VIEW_CHECK_TOLERANCE=$(VIEW_CHECK_TOLERANCE) \
	      VIEW_CHECK_REPORT=$(VIEW_WORK)/timing_check_$$corner.rpt \
	      $(VIEW_TOOL) scripts/check_timing_view.tcl > $$check/$$role.log 2>&1 \
	      || { failed="$$failed $$corner"; break; }; \
	  done; \
	  echo "$$corner:"; grep -E '^(check|hold|setup|output|no path|PASS|FAIL|Error|\[ERROR)' $$check/$$role.log | tail -12; \
	done; echo "view-timing-check failed:$${failed:- nothing}"; [ -z "$$failed" ]
