# Release 1.1 of an outline from its release 1.0 routed database: the same
# netlist, pins, outline, taps and grid, with the repeaters and the clock
# delay cells planned again on the final places.
source $::env(SCRIPTS_DIR)/load.tcl
load_design base_route.odb base_route.sdc
if { [info exists ::env(ROUTER_SETTINGS)] } {
  source $::env(ROUTER_SETTINGS)
}

set block [ord::get_db_block]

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
  puts [format "recovery, %s: cells %.0f um2, setup %.3f ns, hold %.3f ns" $stage [cell_area] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# antenna diodes and signal wires
set diodes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sky130_fd_sc_hd__diode_2" } {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "recovery: $diodes antenna diodes and every signal wire removed"

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "as released"

source $::env(LAYOUT_DIR)/repeaters.tcl
set repeater_clock_cells 1
set repeater_names {^(rebuffer|load_slew|max_length|split|wire|hold|antbuf|antload|outline_b_inverter_)\d}
lassign [remove_planned_repeaters recovery] removed trees inverters port_buffers
global_connect
puts "recovery: $removed repeaters of $trees trees removed, $inverters inverters kept for inverted loads,\
  $port_buffers ports given a buffer"

# The synthesized cells go back to the sizes of the floorplan, and repair
# sizes up only what the final places need.
if { [info exists ::env(RECOVERY_SIZES)] } {
  set sizes {}
  set file [open $::env(RECOVERY_SIZES)]
  while { [gets $file line] >= 0 } {
    lassign [split $line " "] name master
    dict set sizes $name $master
  }
  close $file
  set restored {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst isDoNotTouch] || ![dict exists $sizes $name] } {
      continue
    }
    set master [[$inst getMaster] getName]
    set original [dict get $sizes $name]
    if { $original != $master && [regsub {_\d+$} $original {}] == [regsub {_\d+$} $master {}] } {
      $inst swapMaster [[ord::get_db] findMaster $original]
      dict set restored $name $master
    }
  }
  puts "recovery: [dict size $restored] cells back at their sizes of the floorplan"
}

# clock branches to the skew aim, delay cells chosen afresh, after the
# heaviest trunk nets are split
source $::env(LAYOUT_DIR)/clock_balance.tcl
source $::env(LAYOUT_DIR)/clock_split.tcl
foreach branch [clock_branches] {
  set cells [branch_delay_cells [lindex $branch 1]]
  if { $cells != {} } {
    remove_clock_delays $cells
  }
}
estimate_parasitics -placement
# a second pass splits the drivers whose halves still carry too much wire,
# and repeats single long loads
split_clock_drivers $::env(CLOCK_SPLIT_LOAD)
estimate_parasitics -placement
split_clock_drivers $::env(CLOCK_SPLIT_AGAIN) 1
estimate_parasitics -placement
lassign [balance_to_skew_aim 0.1 $::env(CLOCK_SKEW_AIM_PLACED)] added changed
puts "recovery: [llength $added] clock delay cells"
estimate_parasitics -placement
report_stage "without repeaters"

repair_design_helper
estimate_parasitics -placement
report_stage "after repair of slew and load"

# Setup is judged on global routes: on B the history's compare paths read
# over a nanosecond later there than on placement estimates.
source $::env(LAYOUT_DIR)/pre_global_route.tcl
global_route
estimate_parasitics -global_routing
report_stage "on global routes"

# cells of paths that now miss keep their released sizes
if { [info exists ::env(RECOVERY_SIZES)] && [sta::worst_slack -max] < 0 } {
  set kept 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell == {} } {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      if { [dict exists $restored $name] } {
        $inst swapMaster [[ord::get_db] findMaster [dict get $restored $name]]
        dict unset restored $name
        incr kept
      }
    }
  }
  estimate_parasitics -global_routing
  report_stage "$kept cells of missing paths at their released sizes"
}
repair_timing_helper -setup {*}$::env(RECOVERY_SETUP_ARGS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "placed"
orfs_write_db $::env(RESULTS_DIR)/3_place.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_place.sdc

repair_timing_helper -hold
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "hold repaired"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
