# The routed clock branches differ from their estimates by up to half a
# nanosecond, so they are evened out once more on wires extracted as
# sign-off extracts the slow corner, and the delay cells are routed in as an
# ECO.
source $::env(LAYOUT_DIR)/clock_balance.tcl

# extracted wires reach the timer of every corner only through a SPEF file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CLOCK_BALANCE_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_balance.spef
read_spef $::env(RESULTS_DIR)/5_2_route_balance.spef

set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
if { [info exists ::env(CLOCK_SKEW_AIM_ROUTED)] } {
  source $::env(LAYOUT_DIR)/clock_split.tcl
  set resized [repeat_long_clock_nets $::env(CLOCK_TRUNK_SLEW)]
  lappend resized {*}[size_clock_leaves $::env(CLOCK_LEAF_SLEW)]
  lassign [balance_to_skew_aim 0.1 $::env(CLOCK_SKEW_AIM_ROUTED)] added changed
  foreach name $resized {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      lappend changed $net
    }
  }
} else {
  lassign [rebalance_clock_branches 0.1] added changed
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# nets whose pins were added or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [dict get $places $name] == [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $changed {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "clock balance: [llength $added] delay cells, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_balance_drc.rpt -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_balance_drc.rpt -verbose 1
}

# Outline B: the router's antenna repair put repeaters on long nets after the
# last repair of slew, and left their inputs over the limit, so slew is
# repaired once more on extracted wires and the changes are routed as an ECO.
if { [info exists ::env(ROUTE_SLEW_MARGIN)] } {
  extract_parasitics -ext_model_file $::env(CLOCK_BALANCE_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_slew.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_slew.spef

  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
  repair_design_helper
  # release 1.1 also repairs the scan enable tree, which its case analysis
  # hides from repair, on the extracted wires
  if { [info exists ::env(ROUTE_SCAN_ENABLE_REPAIR)] } {
    source $::env(LAYOUT_DIR)/scan_enable_repair.tcl
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $places $name] && [dict get $places $name] == [$inst getLocation] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "slew repair: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_slew_drc.rpt -verbose 1
  if { [check_antennas] } {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_slew_drc.rpt -verbose 1
  }
}

# Release 1.1: the repairs above can leave a net at its antenna limit
# exactly, which sign-off's check counts as a violation, so nets near the
# limit are repaired once more with a margin.
if { [info exists ::env(ROUTE_ANTENNA_MARGIN)] } {
  repair_antennas -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_antenna_drc.rpt -verbose 1
}

# Last: vias beside the cuts that a pin's abstract leaves out (flow/pin_cuts.tcl)
source $::env(LAYOUT_DIR)/pin_cuts.tcl
if { [repair_hidden_cuts $block $::env(REPORTS_DIR)/5_route_cuts_drc.rpt] && [check_antennas] } {
  error "hidden cuts: the nets routed again break the antenna rule"
}
