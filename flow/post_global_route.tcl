# Release 1.1 repairs on the global routes here, in place of the stock
# repairs, and sizes only the cells of failing paths.
if { [info exists ::env(RECOVERY_SETUP_ARGS)] } {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design_helper
  estimate_parasitics -global_routing
  repair_timing_helper -setup {*}$::env(RECOVERY_SETUP_ARGS)
  repair_timing_helper -hold
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  global_route -end_incremental
}

# scan enable on routed estimates
global_route -start_incremental
estimate_parasitics -global_routing
source $::env(LAYOUT_DIR)/scan_enable_repair.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental

# The margin covers the macro inputs, whose gate areas are only estimates.
set antenna_args [expr { [info exists ::env(ANTENNA_REPAIR_ARGS)] ? $::env(ANTENNA_REPAIR_ARGS) : {} }]
repair_antennas -iterations 5 -ratio_margin 30 {*}$antenna_args
if { [info exists ::env(ROUTE_SLEW_MARGIN)] } {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design_helper
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  global_route -end_incremental
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
