proc single_input_buffer { inst } {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" } {
      incr inputs
    }
  }
  return [expr { $inputs == 1 && [$inst findITerm A] != "NULL" && [$inst findITerm X] != "NULL" }]
}

# Gathers every load of a net behind its single-input buffers, removes those
# buffers and returns the root net and the loads.
proc gather_loads { block root } {
  set sinks [$root getITerms]
  if { [llength $sinks] == 1 && [single_input_buffer [[lindex $sinks 0] getInst]] } {
    set root [[[[lindex $sinks 0] getInst] findITerm X] getNet]
  }
  set loads {}
  set stale {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [single_input_buffer [$iterm getInst]] } {
        lappend stale [$iterm getInst]
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach inst $stale {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if { $net != $root } {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $loads {
    if { [$iterm getNet] != $root } {
      $iterm disconnect
      $iterm connect $root
    }
  }
  return [list $root $loads [llength $stale]]
}

proc centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  set count [llength $iterms]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# Splits the loads into columns by x and each column into clusters by y, puts
# a buffer at each cluster's centre and returns the inputs of the new buffers.
proc buffer_level { block master root loads fanout level } {
  set clusters [expr { ([llength $loads] + $fanout - 1) / $fanout }]
  set columns [expr { int(ceil(sqrt($clusters))) }]
  set placed {}
  foreach iterm $loads {
    lappend placed [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  set placed [lsort -integer -index 1 $placed]
  set per_column [expr { ([llength $placed] + $columns - 1) / $columns }]
  set inputs {}
  for { set start 0 } { $start < [llength $placed] } { incr start $per_column } {
    set column [lsort -integer -index 2 [lrange $placed $start [expr { $start + $per_column - 1 }]]]
    for { set first 0 } { $first < [llength $column] } { incr first $fanout } {
      set cluster {}
      foreach entry [lrange $column $first [expr { $first + $fanout - 1 }]] {
        lappend cluster [lindex $entry 0]
      }
      set index [llength $inputs]
      set buffer [odb::dbInst_create $block $master "${::tree_prefix}_buffer_${level}_${index}"]
      set net [odb::dbNet_create $block "${::tree_prefix}_${level}_${index}"]
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation {*}[centre $cluster]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
    }
  }
  return $inputs
}


# Builds a tree of buffers of the given fanout under a net, each buffer at the
# centre of the loads it drives, and returns the number of levels.
proc build_tree { block master root loads fanout } {
  set level 0
  while { [llength $loads] > $fanout } {
    set loads [buffer_level $block $master $root $loads $fanout $level]
    puts "$::tree_prefix: level $level has [llength $loads] buffers"
    incr level
  }
  global_connect
  return $level
}
