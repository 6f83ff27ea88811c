# Trunk drivers of the clock whose net carries more than the limit (pF)
# share their loads with a twin beside them: the loads are cut in two at the
# median along the wider side of their spread, and the twin takes one half.
# A net must not take its cell's name, which a Verilog netlist can't hold.
set clock_twins 0

proc split_clock_drivers { limit { repeat_single 0 } } {
  global clock_twins
  set block [ord::get_db_block]
  set twins 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![regexp {^clock_(root|spine|line|gate_drive)} $name] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set load [get_property [get_nets [$output getName]] capacitance]
    if { $load <= $limit || ([llength $loads] < 2 && !$repeat_single) } {
      continue
    }

    # a single load far away gets a repeater halfway instead
    if { [llength $loads] == 1 } {
      set sink [lindex $loads 0]
      lassign [$sink getAvgXY] found sink_x sink_y
      lassign [$inst getLocation] driver_x driver_y
      set repeater [odb::dbInst_create $block [$inst getMaster] "clock_twin_$clock_twins"]
      set repeater_net [odb::dbNet_create $block "clock_split_$clock_twins"]
      $repeater_net setSigType [$output getSigType]
      $repeater setLocation [expr { ($driver_x + $sink_x) / 2 }] [expr { ($driver_y + $sink_y) / 2 }]
      $repeater setPlacementStatus PLACED
      set held_net [$output isDoNotTouch]
      $output setDoNotTouch 0
      [$repeater findITerm A] connect $output
      set sink_inst [$sink getInst]
      set held [$sink_inst isDoNotTouch]
      $sink_inst setDoNotTouch 0
      $sink disconnect
      $sink connect $repeater_net
      $sink_inst setDoNotTouch $held
      $output setDoNotTouch $held_net
      [$repeater findITerm X] connect $repeater_net
      $repeater setDoNotTouch 1
      $repeater_net setDoNotTouch 1
      puts [format "clock split: %s carried %.3f pF to one load, clock_twin_%d repeats it halfway" $name $load \
        $clock_twins]
      incr twins
      incr clock_twins
      continue
    }

    set places {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend places [list $iterm $x $y]
    }
    set xs [lmap place $places { lindex $place 1 }]
    set ys [lmap place $places { lindex $place 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set sorted [lsort -integer -index $axis $places]
    set moved [lrange $sorted [expr { [llength $sorted] / 2 }] end]

    set twin [odb::dbInst_create $block [$inst getMaster] "clock_twin_$clock_twins"]
    set twin_net [odb::dbNet_create $block "clock_split_$clock_twins"]
    $twin_net setSigType [$output getSigType]
    if { [$output getNonDefaultRule] != "NULL" } {
      $twin_net setNonDefaultRule [$output getNonDefaultRule]
    }
    $twin setLocation {*}[$inst getLocation]
    $twin setOrient [$inst getOrient]
    $twin setPlacementStatus PLACED
    set held_input [$input isDoNotTouch]
    $input setDoNotTouch 0
    [$twin findITerm A] connect $input
    $input setDoNotTouch $held_input
    [$twin findITerm X] connect $twin_net
    set held_net [$output isDoNotTouch]
    $output setDoNotTouch 0
    foreach place $moved {
      set iterm [lindex $place 0]
      set load_inst [$iterm getInst]
      set held [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $twin_net
      $load_inst setDoNotTouch $held
    }
    $output setDoNotTouch $held_net
    $twin setDoNotTouch 1
    $twin_net setDoNotTouch 1
    puts [format "clock split: %s carried %.3f pF on %d loads, %d go to clock_twin_%d" $name $load \
      [llength $loads] [llength $moved] $clock_twins]
    incr twins
    incr clock_twins
  }
  global_connect
  return $twins
}

# After routing, a trunk net that carries its one load over the slew limit
# (on the present parasitics) gets a repeater halfway. Returns the names of
# the nets that changed.
proc repeat_long_clock_nets { limit } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^clock_(root|spine|line|gate_drive|twin)} [$inst getName]] } {
      continue
    }
    set output [get_pins [$inst getName]/X]
    set net [get_nets -of_objects $output]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if { [llength $loads] != 1 } {
      continue
    }
    set slew [expr { max([get_property $loads slew_max_rise], [get_property $loads slew_max_fall]) }]
    if { $slew <= $limit } {
      continue
    }
    lassign [[sta::sta_to_db_pin $loads] getAvgXY] found sink_x sink_y
    lassign [[sta::sta_to_db_pin $output] getAvgXY] found driver_x driver_y
    set net_name [get_full_name $net]
    unset_dont_touch $net
    set load_cell [get_cells -of_objects $loads]
    unset_dont_touch $load_cell
    set repeater [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $loads \
      -location [list [expr { ($driver_x + $sink_x) / 2.0 / $dbu }] [expr { ($driver_y + $sink_y) / 2.0 / $dbu }]] \
      -buffer_name clock_repeat -net_name clock_repeat]
    set_dont_touch $load_cell
    set_dont_touch $net
    set_dont_touch $repeater
    set repeated_net [get_nets -of_objects [get_pins [get_full_name $repeater]/X]]
    set_dont_touch $repeated_net
    lappend changed $net_name [get_full_name $repeated_net]
    puts [format "clock repeat: %s reached its load at %.3f ns, %s halfway" [$inst getName] $slew \
      [get_full_name $repeater]]
  }
  return $changed
}
