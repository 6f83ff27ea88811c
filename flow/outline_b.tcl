# Outline B from outline A's routed database: A's netlist, scan chains,
# clock tree and cell places in B's narrower outline, with A's timing and
# slew buffering planned again. Writes B's placed database and, after hold
# repair, the database that global routing starts from.
source $::env(SCRIPTS_DIR)/load.tcl
load_design a_route.odb a_route.sdc
if { [info exists ::env(ROUTER_SETTINGS)] } {
  source $::env(ROUTER_SETTINGS)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area { } {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" || [$master getType] == "CORE_SPACER" } {
      continue
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  return $area
}

proc report_stage { stage } {
  puts [format "outline b, %s: cells %.0f um2, setup %.3f ns, hold %.3f ns" $stage [cell_area] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# taps, antenna diodes and every wire go; the outline, taps and grid are made anew
set removed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_WELLTAP" || [$master getName] == "sky130_fd_sc_hd__diode_2" } {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if { [$net isSpecial] } {
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "outline b: $removed_cells taps and diodes, every wire and the supply pins of A removed"

# A's soft blockages served its global placement only, and would cut B's rows
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# B's outline: A's die and core less the east strip
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl
source $::env(IO_CONSTRAINTS)
source $::env(TAPCELL_TCL)
source $::env(PDN_TCL)
pdngen

# A's repairs after placement left a few cells in the strip: they are put
# at the new edge, and legalized with the rest
set core [$block getCoreArea]
set moved 0
set farthest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] || [$master isBlock] } {
    continue
  }
  set overhang [expr { [lindex [$inst getLocation] 0] + [$master getWidth] - [$core xMax] }]
  if { $overhang > 0 } {
    $inst setLocation [expr { [$core xMax] - [$master getWidth] }] [lindex [$inst getLocation] 1]
    set farthest [expr { max($farthest, $overhang) }]
    incr moved
  }
}
puts [format "outline b: %d cells of A stood in the strip, up to %.2f um deep" $moved [expr { double($farthest) / $dbu }]]

# clocks propagate through A's tree from here on
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement
report_stage "as taken from A"

# A's repeaters of slew, load and timing, planned on estimates that moved
# during A's global placement, are taken out.
source $::env(LAYOUT_DIR)/repeaters.tcl
lassign [remove_planned_repeaters outline_b] removed trees inverters port_buffers
global_connect
puts "outline b: $removed repeaters of $trees trees removed, $inverters inverters kept for inverted loads,\
  $port_buffers ports given a buffer"

estimate_parasitics -placement
report_stage "without A's repeaters"

# slew and load, then setup, on B's estimates
repair_design_helper
estimate_parasitics -placement
report_stage "after repair of slew and load"
repair_timing_helper -setup
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "placed"
orfs_write_db $::env(RESULTS_DIR)/3_place.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_place.sdc

# hold, as after A's clock tree
repair_timing_helper -hold
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "hold repaired"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
