# unit bands end with global placement
if { $::env(UNIT_BANDS) } {
  foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
}

source $::env(LAYOUT_DIR)/scan_stitch.tcl
source $::env(LAYOUT_DIR)/scan_enable.tcl
source $::env(LAYOUT_DIR)/reset_tree.tcl
estimate_parasitics -placement

# cells are not yet on their rows, so the grid is checked for its own shapes
source $::env(LAYOUT_DIR)/checks.tcl
check_supplies_connected -floorplanning
check_endpoints_constrained
