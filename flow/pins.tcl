source $::env(LAYOUT_DIR)/plan.tcl

proc ports_matching { args } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads ports evenly over a stretch of one edge, in the order given.
proc spread_pins { names edge layer from to } {
  set count [llength $names]
  if { $count == 0 } {
    utl::error FLW 910 "no ports for the $edge edge between $from and $to"
  }
  set step [expr { ($to - $from) / $count }]
  set position [expr { $from + $step / 2.0 }]
  foreach name $names {
    place_pin_at $name $edge $layer $position
    set position [expr { $position + $step }]
  }
}

proc place_pin_at { name edge layer position } {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    west  { set location [list 0 $position] }
    east  { set location [list [to_microns [$die xMax]] $position] }
    south { set location [list $position 0] }
    north { set location [list $position [to_microns [$die yMax]]] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# west: each front end beside its own row, the clock and reset in the middle channel
for { set group 0 } { $group < 5 } { incr group } {
  set bottom [lindex $row_y $group]
  spread_pins [ports_matching "fe${group}_data*" "fe${group}_valid" "fe${group}_req"] \
    west met3 $bottom [expr { $bottom + $sram_height }]
}
place_pin_at clk west met3 [expr { $clock_channel_y - 5.44 }]
place_pin_at rst_n west met3 [expr { $clock_channel_y + 5.44 }]

# north: candidates and accepts over the spine, inside outline B
set north [concat [ports_matching tc_data* tc_valid] [ports_matching l1a_bx* l1a_evn* l1a_valid]]
set half_span [expr { [llength $north] * 5.52 / 2.0 }]
spread_pins $north north met2 [expr { $spine_x - $half_span }] [expr { $spine_x + $half_span }]

# south: the serializer port at the foot of the spine, a scan pair below each
# of eight equal stripes of outline B's core
set south [concat scan_en [ports_matching ser_ready ser_valid ser_last ser_data*] test_mode]
set half_span [expr { [llength $south] * 2.3 / 2.0 }]
spread_pins $south south met2 [expr { $spine_x - $half_span }] [expr { $spine_x + $half_span }]
set chains [llength [ports_matching scan_in*]]
set stripe [expr { ($b_core_urx - $core_llx) / $chains }]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set centre [expr { $core_llx + ($chain + 0.5) * $stripe }]
  place_pin_at "scan_in\[$chain\]" south met2 [expr { $centre - 2.76 }]
  place_pin_at "scan_out\[$chain\]" south met2 [expr { $centre + 2.76 }]
}

# east: the register port at mid height
set east [concat aclk aresetn [ports_matching s_axi_aw* s_axi_w*] [ports_matching s_axi_b*] \
  [ports_matching s_axi_ar*] [ports_matching s_axi_r*]]
set half_span [expr { [llength $east] * 5.44 / 2.0 }]
spread_pins $east east met3 [expr { $core_mid_y - $half_span }] [expr { $core_mid_y + $half_span }]

# every port must have its place
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 911 "port [$bterm getName] has no place on the outline"
  }
}
