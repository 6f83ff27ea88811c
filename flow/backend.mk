# clock tree
export PRE_CTS_TCL = $(LAYOUT_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# aims of the tree builder, and the tap square and loads per driver of the own tree
export CLOCK_SKEW_AIM = 0.25
export CLOCK_SINK_SLEW = 0.16
export CLOCK_TAP_PITCH = 140
export CLOCK_DRIVE_FANOUT = 6
export HOLD_SLACK_MARGIN = 0.2

# global route
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/post_route.tcl
export CLOCK_BALANCE_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# finish
export USE_FILL = 1

# release 1.1 (variants a11 and b11): clock branches evened out to a skew
# aim rather than to the latest branch
ifneq ($(filter a11 b11,$(FLOW_VARIANT)),)
export CLOCK_SKEW_AIM_PLACED = 0.25
export CLOCK_SKEW_AIM_ROUTED = 0.25
export CLOCK_SPLIT_LOAD = 0.15
export CLOCK_SPLIT_AGAIN = 0.25
export CLOCK_LEAF_SLEW = 0.2
export CLOCK_TRUNK_SLEW = 0.38
export ROUTE_SCAN_ENABLE_REPAIR = 1
export ROUTE_ANTENNA_MARGIN = 10
export ROUTE_SLEW_MARGIN = 10
export SKIP_INCREMENTAL_REPAIR = 1
endif

# release 1.2 (variants a12 and b12): spare clusters and the clock trim
ifneq ($(filter a12 b12,$(FLOW_VARIANT)),)
export CLOCK_LEAF_SLEW = 0.2
export SPARE_SKEW_AIM = 0.52
export SPARE_TRIM_DELAY_CELL = sky130_fd_sc_hd__clkbuf_16
export SPARE_TRIM_DELAY_SIZES = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
export SPARE_TRIM_MARGIN = 0.02
export SPARE_CLUSTERS = 40
export SPARE_BIN = 20
export SPARE_REACH = 60
export SPARE_CLOCK_SLEW = 0.21
export SPARE_CLOCK_REACH = 60
endif
