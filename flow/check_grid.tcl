source $::env(LAYOUT_DIR)/checks.tcl
check_macros_legal
check_supplies_connected -floorplanning
