source $::env(LAYOUT_DIR)/checks.tcl
check_constraints_match $::env(CONSTRAINTS_FILE)
