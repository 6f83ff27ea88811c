# Trunk drivers of the clock whose net carries more than the limit (pF)
# share their loads with a twin beside them: the loads are cut in two at the
# median along the wider side of their spread, and the twin takes one half.
# A net must not take its cell's name, which a Verilog netlist can't hold.
set clock_twins 0

proc split_clock_drivers { limit } {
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
    if { [llength $loads] < 2 || $load <= $limit } {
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
