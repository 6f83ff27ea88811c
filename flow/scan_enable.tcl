set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set fanout $::env(SCAN_ENABLE_FANOUT)

# The enable was kept from buffering through global placement. Should a port
# buffer or other buffers stand on it all the same, they are taken out and
# every enable pin hangs on one net again.
unset_dont_touch [get_nets scan_en]
proc single_input_buffer { inst } {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" } {
      incr inputs
    }
  }
  return [expr { $inputs == 1 && [$inst findITerm A] != "NULL" && [$inst findITerm X] != "NULL" }]
}

set root [[$block findBTerm scan_en] getNet]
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
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_${index}"]
      set net [odb::dbNet_create $block "scan_enable_${level}_${index}"]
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

set load_count [llength $loads]
set level 0
while { [llength $loads] > $fanout } {
  set loads [buffer_level $block $buffer_master $root $loads $fanout $level]
  puts "scan enable: level $level has [llength $loads] buffers"
  incr level
}
global_connect
set_dont_touch [get_cells scan_enable_buffer_*]
puts "scan enable: $load_count pins behind $level levels of buffers, [llength $stale] earlier buffers removed"
