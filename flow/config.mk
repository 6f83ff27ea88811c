export DESIGN_NAME = cathode_readout
export DESIGN_NICKNAME = cathode_readout
export PLATFORM = sky130hd
export FLOW_VARIANT ?= a

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export LAYOUT_DIR = $(PROJECT_DIR)/flow
export VIEW_DIR = $(PROJECT_DIR)/build/flow/views

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/cathode_readout.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
# the flow keeps only the constraints as written back, so the checks read the source
export CONSTRAINTS_FILE = $(SDC_FILE)

# libraries
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SRAM_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# The kit's SRAM views are copied at run time: the Liberty loses the 0.04 ns
# slew limit of the address pins, which stops repair at the slow corner, and
# the LEF gains gate areas so that antenna repair sees the macro inputs.
export ADDITIONAL_LEFS = $(VIEW_DIR)/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(VIEW_DIR)/$(SRAM_MASTER).lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds

export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# floorplan
# The outline is derived from the netlist by floorplan.tcl (die, core and the
# east strip that outline B gives up) and read here.
export START_UTILIZATION = 42
export DIE_ASPECT = 2
export OUTLINE = $(if $(filter b%,$(FLOW_VARIANT)),b,a)
ifeq ($(OUTLINE),b)
export ROUTE_SLEW_MARGIN = 10
endif
-include $(PROJECT_DIR)/build/flow/outline_$(FLOW_VARIANT).mk

export SPINE_WIDTH = 100
export ROW_PITCH = 558.9
export MACRO_HALO = 10
# The macro placer keeps its own 40 um soft halo round the fixed macros. At
# 10 um the placed slack fell by 1.8 ns, so its default stays.
export TAP_DISTANCE = 14

export IO_CONSTRAINTS = $(LAYOUT_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export TAPCELL_TCL = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl

export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan_swap.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/check_grid.tcl

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export SCAN_CHAINS = 8
export SCAN_ENABLE_FANOUT = 32
export RESET_TREE_FANOUT = 24
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scan_enable_hold.tcl
# UNIT_BANDS = 1 holds every unit to its band of the floorplan during global
# placement; it needs a netlist whose cells carry their unit's name
export UNIT_BANDS ?= 1
ifeq ($(UNIT_BANDS),1)
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/unit_bands.tcl
endif
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/global_place_hook.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/check_placed.tcl

# held by scripts/check_floorplan.tcl
export UTILIZATION_LIMIT = 47
export TOP_SUPPLY_LAYER = met5

# back end: clock tree to GDS
include $(LAYOUT_DIR)/backend.mk
