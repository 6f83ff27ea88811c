source $::env(LAYOUT_DIR)/checks.tcl
check_supplies_connected
check_endpoints_constrained
