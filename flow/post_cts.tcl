# branches evened out on estimated wires, trimmed again after routing
source $::env(LAYOUT_DIR)/clock_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_branches 0.1 1

# scan enable, after which the constraints are read again with the tree
# built, so that the port budgets follow it
source $::env(LAYOUT_DIR)/scan_enable_repair.tcl

estimate_parasitics -placement
repair_timing_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
