source $::env(LAYOUT_DIR)/plan.tcl

set trunk_cell sky130_fd_sc_hd__clkbuf_16
set tap_pitch $::env(CLOCK_TAP_PITCH)
set drive_size $::env(CLOCK_DRIVE_FANOUT)

# clock lines: the south band, the four channels and two lines in the north
# band; macros block met1 to met4, so the clock crosses the field only there
set field_top [expr { [lindex $row_y 4] + $sram_height }]
set levels [list [expr { ($core_lly + [lindex $row_y 0]) / 2.0 }]]
for { set group 0 } { $group < 4 } { incr group } {
  lappend levels [expr { ([lindex $row_y $group] + $sram_height + [lindex $row_y [expr { $group + 1 }]]) / 2.0 }]
}
lappend levels [expr { $field_top + ($core_ury - $field_top) / 4.0 }]
lappend levels [expr { $field_top + 3.0 * ($core_ury - $field_top) / 4.0 }]

proc nearest_level { y levels } {
  set best 0
  for { set level 1 } { $level < [llength $levels] } { incr level } {
    if { abs($y - [lindex $levels $level]) < abs($y - [lindex $levels $best]) } {
      set best $level
    }
  }
  return $best
}

# a place beside the macro that a point falls on, or the point itself
proc clear_of_macros { x y row_y height columns } {
  foreach bottom $row_y {
    set top [expr { $bottom + $height }]
    if { $y <= $bottom - 12.0 || $y >= $top + 12.0 } {
      continue
    }
    foreach { left right } $columns {
      if { $x > $left && $x < $right } {
        set moves [list [list [expr { $y - $bottom + 12.0 }] $x [expr { $bottom - 12.0 }]] \
          [list [expr { $top + 12.0 - $y }] $x [expr { $top + 12.0 }]] \
          [list [expr { $x - $left }] $left $y] [list [expr { $right - $x }] $right $y]]
        return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
      }
    }
  }
  return [list $x $y]
}

proc pin_location { pin dbu } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr { $x / $dbu }] [expr { $y / $dbu }]]
}

# Sinks are grouped by squares of CLOCK_TAP_PITCH, and each group gets a
# tap buffer at its centre, which the tree builder grows into a small tree.
# Returns the taps as {instance x y}.
proc place_taps { pins cell pitch name row_y height columns dbu } {
  set squares {}
  foreach pin $pins {
    lassign [pin_location $pin $dbu] x y
    dict lappend squares "[expr { int($x / $pitch) }],[expr { int($y / $pitch) }]" [list $pin $x $y]
  }
  set taps {}
  dict for {square members} $squares {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr { $sum_x + [lindex $member 1] }]
      set sum_y [expr { $sum_y + [lindex $member 2] }]
    }
    set count [llength $members]
    lassign [clear_of_macros [expr { $sum_x / $count }] [expr { $sum_y / $count }] $row_y $height $columns] x y
    set tap [insert_buffer -buffer_cell $cell -load_pins [lmap member $members { lindex $member 0 }] \
      -location [list $x $y] -buffer_name $name -net_name $name]
    lappend taps [list $tap $x $y]
  }
  return $taps
}

# Splits loads {pin x y} into groups of at most size, first by the side of a
# driver at x y that they lie on and then by their direction from it, so that
# the driver of each group reaches one sector.
proc sectors { loads x y size } {
  set groups {}
  foreach side { west east } {
    set ranked {}
    foreach load $loads {
      if { ([lindex $load 1] < $x) == ($side == "west") } {
        lappend ranked [list [expr { atan2([lindex $load 2] - $y, abs([lindex $load 1] - $x)) }] [lindex $load 0]]
      }
    }
    if { [llength $ranked] == 0 } {
      continue
    }
    set ranked [lsort -real -index 0 $ranked]
    set count [expr { int(ceil([llength $ranked] / double($size))) }]
    set per [expr { int(ceil([llength $ranked] / double($count))) }]
    for { set first 0 } { $first < [llength $ranked] } { incr first $per } {
      lappend groups [lmap entry [lrange $ranked $first [expr { $first + $per - 1 }]] { lindex $entry 1 }]
    }
  }
  return $groups
}

set macro_columns [list [expr { $low_x - 12.0 }] [expr { $low_x + $sram_width + 12.0 }] \
  [expr { $high_x - 12.0 }] [expr { $high_x + $sram_width + 12.0 }]]
set block [ord::get_db_block]
set trunk {}
set taps {}

# clock gates
# Each gate moves to the middle of the box round its loads, clear of the
# macros, so that its farthest loads are as near as they can be, and drives
# its taps through strong buffers beside it, one for each sector of taps.
set gates {}
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![regexp {group\\?\[(\d+)\\?\]\.(lane|bank)\..*gate} [$inst getName]] } {
    utl::error FLW 940 "clock gate [$inst getName] belongs to no lane or bank"
  }
  set gate [get_cells [$inst getName]]
  set name [get_full_name $gate]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
  set xs {}
  set ys {}
  foreach pin $loads {
    lassign [pin_location $pin $plan_dbu] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]
  lassign [clear_of_macros $x $y $row_y $sram_height $macro_columns] x y
  $inst setLocation [expr { round($x * $plan_dbu) }] [expr { round($y * $plan_dbu) }]
  $inst setPlacementStatus PLACED

  set gate_taps [place_taps $loads $trunk_cell $tap_pitch clock_gated_tap $row_y $sram_height $macro_columns $plan_dbu]
  lappend taps {*}$gate_taps
  set tap_loads [lmap tap $gate_taps { list [get_pins [get_full_name [lindex $tap 0]]/A] [lindex $tap 1] [lindex $tap 2] }]
  foreach group [sectors $tap_loads $x $y $drive_size] {
    set drive [insert_buffer -buffer_cell $trunk_cell -load_pins $group \
      -location [list [expr { $x + 5.0 }] $y] -buffer_name clock_gate_drive -net_name clock_gate_drive]
    lappend trunk $drive
  }
  lappend gates [list $name $x $y]
}
if { [llength $gates] != 10 } {
  utl::error FLW 941 "found [llength $gates] clock gates, expected 10"
}

# registers
set gate_names [lmap gate $gates { lindex $gate 0 }]
set register_pins {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  if { [lsearch -exact $gate_names [get_full_name [get_cells -of_objects $pin]]] < 0 } {
    lappend register_pins $pin
  }
}
set register_taps [place_taps $register_pins $trunk_cell $tap_pitch clock_tap $row_y $sram_height $macro_columns $plan_dbu]
lappend taps {*}$register_taps

# Each line has drivers on the spine for its west and east halves, each for
# a sector of a few taps, and each line's drivers and gates hang on a spine
# buffer of their own at the middle of the spine, fed from the west pin.
set line_loads {}
foreach tap $register_taps {
  lassign $tap inst x y
  set side [expr { $x < $spine_x ? "west" : "east" }]
  dict lappend line_loads "[nearest_level $y $levels] $side" [list [get_pins [get_full_name $inst]/A] $x $y]
}
set spine_loads {}
dict for {key loads} $line_loads {
  lassign $key level side
  set x [expr { $side == "west" ? $spine_x - 10.0 : $spine_x + 10.0 }]
  set y [lindex $levels $level]
  foreach group [sectors $loads $x $y $drive_size] {
    set line [insert_buffer -buffer_cell $trunk_cell -load_pins $group -location [list $x $y] \
      -buffer_name clock_line -net_name clock_line]
    lappend trunk $line
    dict lappend spine_loads $level [list [get_pins [get_full_name $line]/A] $x $y]
  }
}
foreach gate $gates {
  lassign $gate name x y
  dict lappend spine_loads [nearest_level $y $levels] [list [get_pins $name/CLK] $x $y]
}
# A line more than a repeater's reach from the middle of the spine gets a
# repeater half way, which keeps the edges at the far end within the slew
# limit of the constraints.
set repeater_reach 1200.0
set root_loads {}
dict for {level loads} $spine_loads {
  set y [expr { $clock_channel_y - 30.0 + 10.0 * $level }]
  set level_y [lindex $levels $level]
  foreach group [sectors $loads $spine_x $y $drive_size] {
    if { abs($level_y - $y) > $repeater_reach } {
      set repeater [insert_buffer -buffer_cell $trunk_cell -load_pins $group \
        -location [list $spine_x [expr { ($level_y + $y) / 2.0 }]] -buffer_name clock_spine -net_name clock_spine]
      lappend trunk $repeater
      set group [list [get_pins [get_full_name $repeater]/A]]
    }
    set spine [insert_buffer -buffer_cell $trunk_cell -load_pins $group -location [list $spine_x $y] \
      -buffer_name clock_spine -net_name clock_spine]
    lappend trunk $spine
    lappend root_loads [get_pins [get_full_name $spine]/A]
  }
}
set root [insert_buffer -buffer_cell $trunk_cell -load_pins $root_loads \
  -location [list [expr { $core_llx + 10.0 }] $clock_channel_y] -buffer_name clock_root -net_name clock_root]
lappend trunk $root

# Repair would buffer the long trunk wires again and add a stage, so the
# trunk cells and the nets between them are held.
set held_cells [concat $trunk [lmap tap $taps { lindex $tap 0 }]]
set_dont_touch $held_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $trunk -filter "direction == output"]]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The tree builder grows each tap and builds aclk whole. The branches are
# evened out after the tree by flow/clock_balance.tcl, so the builder's own
# options (CTS_TOOL_ARGS) ask it for plain trees that spend no skew on paths.
set tree_nets [lmap tap $taps { get_full_name [get_nets -of_objects [get_pins [get_full_name [lindex $tap 0]]/X]] }]
lappend tree_nets aclk
set tool_args [expr { [info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {} }]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) {*}$tool_args]
puts "clock tree: [llength $register_taps] register taps, [expr { [llength $taps] - [llength $register_taps] }] gated taps, [llength $trunk] trunk cells"
