# Every clock branch (a tap or aclk) that arrives early on average gets delay
# cells ahead of its driver until it is within the tolerance of the latest.

# cells and their delay at the slow corner ahead of one tap, as measured on
# the routed tree
set ::clock_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.91
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.46
  sky130_fd_sc_hd__clkbuf_1 0.25
}

proc clock_tree_sinks { net } {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [string match sky130_fd_sc_hd__clk*buf* $master] } {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend sinks {*}[clock_tree_sinks [get_nets -of_objects $output]]
    } elseif { ![string match sky130_fd_sc_hd__sdlclkp_* $master] } {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# {name, the pin ahead of which delay goes, sinks}; aclk's delay goes at its port
proc clock_branches { } {
  set branches {}
  foreach cell [get_cells -quiet {clock_tap* clock_gated_tap*}] {
    set name [get_full_name $cell]
    lappend branches [list $name [get_pins $name/A] \
      [clock_tree_sinks [get_nets -of_objects [get_pins $name/X]]]]
  }
  lappend branches [list aclk {} [clock_tree_sinks [get_nets aclk]]]
  return $branches
}

# Puts one delay cell ahead of the pin (or of all loads of aclk) beside it and
# returns the new cell. The trunk is held against repair, so it is freed for
# the insertion and held again.
proc insert_clock_delay { ahead cell } {
  if { $ahead == {} } {
    set loads [get_pins -of_objects [get_nets aclk] -filter "direction == input"]
  } else {
    set loads [list $ahead]
  }
  lassign [[sta::sta_to_db_pin [lindex $loads 0]] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set held_cells [get_cells -quiet -of_objects $loads -filter "full_name =~ clock_*"]
  set held_nets [get_nets -of_objects $loads]
  if { $held_cells != {} } {
    unset_dont_touch $held_cells
  }
  unset_dont_touch $held_nets
  set delay [insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
    -buffer_name clock_delay -net_name clock_delay]
  if { $held_cells != {} } {
    set_dont_touch $held_cells
  }
  set_dont_touch $held_nets
  set_dont_touch $delay
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $delay]/X]]
  return $delay
}

# With estimate, the wires are estimated again after each cell and the
# branch is measured afresh; without, the cells are chosen from the table,
# because extracted wires are not updated until the layout is routed again.
# Returns the new cells.
proc balance_clock_branches { tolerance estimate } {
  # every branch is measured before any cell goes in, because a changed net
  # loses its extracted wires
  set branches [clock_branches]
  set means {}
  foreach branch $branches {
    lappend means [mean_arrival [lindex $branch 2]]
  }
  set target [tcl::mathfunc::max {*}$means]
  puts [format "clock balance: latest branch at %.3f ns" $target]

  set added {}
  foreach branch $branches before $means {
    lassign $branch name ahead sinks
    set missing [expr { $target - $before }]
    set inserted 0
    while { $missing >= $tolerance } {
      set chosen ""
      foreach { cell delay } $::clock_delay_cells {
        if { $delay <= $missing + $tolerance / 2.0 } {
          set chosen $cell
          break
        }
      }
      if { $chosen == "" } {
        break
      }
      set delay_cell [insert_clock_delay $ahead $chosen]
      lappend added $delay_cell
      set ahead [get_pins [get_full_name $delay_cell]/A]
      incr inserted
      if { $estimate } {
        estimate_parasitics -placement
        set missing [expr { $target - [mean_arrival $sinks] }]
      } else {
        set missing [expr { $missing - [dict get $::clock_delay_cells $chosen] }]
      }
    }
    puts [format "clock balance: %-30s %5d sinks %7.3f ns, %d delay cells" $name [llength $sinks] $before $inserted]
  }
  return $added
}

# The delay cells just ahead of a branch's pin (or of aclk's loads), from
# the branch outwards.
proc branch_delay_cells { ahead } {
  set cells {}
  if { $ahead == {} } {
    set net [get_nets aclk]
    while { 1 } {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if { [llength $loads] != 1 } {
        break
      }
      set cell [get_cells -of_objects $loads]
      if { ![string match clock_delay* [get_full_name $cell]] } {
        break
      }
      set cells [linsert $cells 0 $cell]
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
    }
    return $cells
  }
  set pin $ahead
  while { 1 } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { $driver == {} } {
      break
    }
    set cell [get_cells -of_objects $driver]
    if { ![string match clock_delay* [get_full_name $cell]] } {
      break
    }
    lappend cells $cell
    set pin [get_pins [get_full_name $cell]/A]
  }
  return $cells
}

# Takes a branch's delay cells out and returns the net that now feeds it.
proc remove_clock_delays { cells } {
  set first [lindex $cells end]
  set last [lindex $cells 0]
  set feed [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $first]/A]]]
  set out [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $last]/X]]]
  set loads {}
  foreach iterm [$out getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  $feed setDoNotTouch 0
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        $net setDoNotTouch 0
      }
    }
  }
  set inner {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm X] getNet]
    lappend inner $net
    odb::dbInst_destroy $inst
  }
  set held {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend held $inst
    }
    $iterm disconnect
  }
  foreach net $inner {
    odb::dbNet_destroy $net
  }
  foreach iterm $loads {
    $iterm connect $feed
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  $feed setDoNotTouch 1
  return $feed
}

# After routing the branches are evened out afresh at the slow corner: each
# branch's own arrival is its mean less what its delay cells add, the
# latest of these is the target, and a branch whose cells are more than the
# tolerance away from what it needs gets its cells chosen anew from the
# table. Returns the new cells and the nets that lost or gained loads.
proc rebalance_clock_branches { tolerance } {
  set branches [clock_branches]
  set plans {}
  foreach branch $branches {
    lassign $branch name ahead sinks
    set mean [mean_arrival $sinks]
    set cells [branch_delay_cells $ahead]
    set added 0.0
    if { $cells != {} } {
      set into [get_pins [get_full_name [lindex $cells end]]/A]
      set out [get_pins [get_full_name [lindex $cells 0]]/X]
      set added [expr { [get_property $out arrival_max_rise] - [get_property $into arrival_max_rise] }]
    }
    lappend plans [list $name $ahead $cells $added [expr { $mean - $added }]]
  }
  set latest [lindex [lsort -real -decreasing -index 4 $plans] 0]
  set target [lindex $latest 4]
  puts [format "clock balance: latest branch without delay cells %s at %.3f ns" [lindex $latest 0] $target]

  set new_cells {}
  set changed_nets {}
  foreach plan $plans {
    lassign $plan name ahead cells added natural
    set needed [expr { $target - $natural }]
    if { abs($needed - $added) < $tolerance } {
      puts [format "clock balance: %-30s %7.3f ns own, %d delay cells kept" $name $natural [llength $cells]]
      continue
    }
    if { $cells != {} } {
      lappend changed_nets [remove_clock_delays $cells]
    }
    set missing $needed
    set inserted 0
    while { $missing >= $tolerance } {
      set chosen ""
      foreach { cell delay } $::clock_delay_cells {
        if { $delay <= $missing + $tolerance / 2.0 } {
          set chosen $cell
          break
        }
      }
      if { $chosen == "" } {
        break
      }
      set delay_cell [insert_clock_delay $ahead $chosen]
      lappend new_cells $delay_cell
      set ahead [get_pins [get_full_name $delay_cell]/A]
      set missing [expr { $missing - [dict get $::clock_delay_cells $chosen] }]
      incr inserted
    }
    puts [format "clock balance: %-30s %7.3f ns own, %d delay cells for %.3f ns" $name $natural $inserted $needed]
  }
  return [list $new_cells $changed_nets]
}

# Evens the branches out to a skew aim instead of to the latest branch: a
# branch gets only the delay that lifts its earliest sink to within the aim
# of the latest sink of the tree without delay cells. A cell may overshoot
# the need by up to the tolerance, since the smallest cell adds 0.25 ns. Each branch's own
# arrivals are its sinks' less what its delay cells add, and a branch whose
# cells are more than the tolerance away from what it needs gets them chosen
# anew from the table. Returns the new cells and the nets that lost or
# gained loads.
proc balance_to_skew_aim { tolerance aim } {
  set plans {}
  foreach branch [clock_branches] {
    lassign $branch name ahead sinks
    set arrivals [lmap pin $sinks { get_property $pin arrival_max_rise }]
    set cells [branch_delay_cells $ahead]
    set added 0.0
    if { $cells != {} } {
      set into [get_pins [get_full_name [lindex $cells end]]/A]
      set out [get_pins [get_full_name [lindex $cells 0]]/X]
      set added [expr { [get_property $out arrival_max_rise] - [get_property $into arrival_max_rise] }]
    }
    lappend plans [list $name $ahead $cells $added [expr { [tcl::mathfunc::min {*}$arrivals] - $added }] \
      [expr { [tcl::mathfunc::max {*}$arrivals] - $added }]]
  }
  set latest [lindex [lsort -real -decreasing -index 5 $plans] 0]
  set floor [expr { [lindex $latest 5] - $aim }]
  puts [format "clock balance: latest sink without delay cells in %s at %.3f ns, earliest sinks lifted to %.3f ns" \
    [lindex $latest 0] [lindex $latest 5] $floor]

  set new_cells {}
  set changed_nets {}
  foreach plan $plans {
    lassign $plan name ahead cells added earliest last
    set needed [expr { max(0.0, $floor - $earliest) }]
    if { abs($needed - $added) < $tolerance } {
      continue
    }
    if { $cells != {} } {
      lappend changed_nets [remove_clock_delays $cells]
    }
    set missing $needed
    set inserted 0
    while { $missing >= $tolerance } {
      set chosen ""
      foreach { cell delay } $::clock_delay_cells {
        if { $delay <= $missing + $tolerance } {
          set chosen $cell
          break
        }
      }
      if { $chosen == "" } {
        break
      }
      set delay_cell [insert_clock_delay $ahead $chosen]
      lappend new_cells $delay_cell
      set ahead [get_pins [get_full_name $delay_cell]/A]
      set missing [expr { $missing - [dict get $::clock_delay_cells $chosen] }]
      incr inserted
    }
    puts [format "clock balance: %-30s %7.3f to %7.3f ns own, %d delay cells for %.3f ns" $name $earliest $last \
      $inserted $needed]
  }
  return [list $new_cells $changed_nets]
}

# The taps and the tree builder's leaf buffers take the smallest size whose
# loads stay within the slew limit on the present parasitics. Returns the
# names of the nets whose pins moved with the new sizes.
proc size_clock_leaves { limit } {
  set db [ord::get_db]
  set sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
  set touched {}
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(clkbuf_leaf_|clock_tap|clock_gated_tap)} [$inst getName]] || $master != "sky130_fd_sc_hd__clkbuf_16" } {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] -filter "direction == input"]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set kept $master
    foreach size $sizes {
      $inst swapMaster [$db findMaster $size]
      set worst 0.0
      foreach pin $loads {
        set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      }
      if { $worst <= $limit } {
        set kept $size
        break
      }
    }
    $inst swapMaster [$db findMaster $kept]
    $inst setDoNotTouch $held
    dict incr counts $kept
    if { $kept != $master } {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
  }
  puts "clock leaves: $counts"
  return $touched
}
