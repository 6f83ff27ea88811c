source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] utilization.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}

proc miss { text } {
  global misses
  lappend misses $text
  puts "MISS $text"
}

proc microns { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set strip_edge [expr { [microns [$core xMax]] - $::env(EAST_STRIP) }]

# outline: A at its aspect, B as A without the east strip
set outline_die [lrange $::env(DIE_AREA) 2 3]
if { abs([microns [$die dx]] - [lindex $outline_die 0]) > 0.001 || abs([microns [$die dy]] - [lindex $outline_die 1]) > 0.001 } {
  miss [format "die is %.3f x %.3f um, not %s x %s" [microns [$die dx]] [microns [$die dy]] {*}$outline_die]
}
set aspect [expr { double([$die dy]) / [$die dx] }]
if { $::env(OUTLINE) == "a" && abs($aspect - $::env(DIE_ASPECT)) > 0.001 } {
  miss [format "die is %.4f times as high as wide, not %s" $aspect $::env(DIE_ASPECT)]
}

# utilization with taps, at the start and as placed
set figures [utilization $block]
set placed [dict get $figures percent]
set flow_cells 0.0
foreach inst [$block getInsts] {
  if { [regexp {^(scan_enable_buffer|input|output|rebuffer|split|wire|place|clone|max_length|hold)\d*} [$inst getName]] } {
    set master [$inst getMaster]
    set flow_cells [expr { $flow_cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
set start [expr { $placed - 100.0 * $flow_cells / [dict get $figures core] }]
puts [format "utilization %.2f%% as placed, %.2f%% without the cells that the flow added" $placed $start]
# release 1.1 keeps the floorplan of its release 1.0 start, checked there
set recovered [expr { [info exists ::env(LAYOUT_BASE)] && $::env(LAYOUT_BASE) != "" }]
if { $::env(OUTLINE) == "a" && !$recovered && abs($start - $::env(START_UTILIZATION)) > 0.5 } {
  miss [format "start utilization %.2f%% is not %s%%" $start $::env(START_UTILIZATION)]
}
if { $placed > $::env(UTILIZATION_LIMIT) } {
  miss [format "utilization %.2f%% is over %s%%" $placed $::env(UTILIZATION_LIMIT)]
}

# macros: columns, orientation, rows, top edges, and none in the east strip
set rows {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![regexp {group\\?\[(\d+)\\?\]\.bank\.(low|high)_half\.} $name -> group half] } {
    miss "macro $name belongs to no bank half"
    continue
  }
  set orient [$inst getOrient]
  if { $half == "low" && $orient != "R0" } {
    miss "low half $name is $orient, not R0"
  }
  if { $half == "high" && $orient != "MY" } {
    miss "high half $name is $orient, not MY"
  }
  dict set rows $group $half [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if { [microns [$box xMax]] > $strip_edge } {
    miss [format "macro $name reaches %.2f um into the east strip" [expr { [microns [$box xMax]] - $strip_edge }]]
  }
  set phase [expr { fmod([microns [$box yMax]], 6.9) }]
  if { abs($phase - 0.8) > 0.05 } {
    miss [format "macro $name has its top edge %.3f um above the 6.9 um grid, not 0.8" $phase]
  }
}
set previous_y -1
for { set group 0 } { $group < 5 } { incr group } {
  if { ![dict exists $rows $group low] || ![dict exists $rows $group high] } {
    miss "group $group lacks a macro"
    continue
  }
  lassign [dict get $rows $group low] low_llx low_lly low_urx
  lassign [dict get $rows $group high] high_llx high_lly
  if { $low_lly != $high_lly } {
    miss "group $group halves stand at different heights"
  }
  if { $high_llx <= $low_urx } {
    miss "group $group high half is not east of its low half"
  }
  if { $low_lly <= $previous_y } {
    miss "group $group does not stand north of group [expr { $group - 1 }]"
  }
  set previous_y $low_lly
}

# pins: side and layer by name, north and south inside outline B
proc expected_side { name } {
  foreach { pattern side layer } {
    fe* west met3  clk west met3  rst_n west met3
    tc_* north met2  l1a_* north met2
    ser_* south met2  scan_* south met2  test_mode south met2
    s_axi_* east met3  aclk east met3  aresetn east met3
  } {
    if { [string match $pattern $name] } {
      return [list $side $layer]
    }
  }
  return {}
}

set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] == "POWER" || [[$bterm getNet] getSigType] == "GROUND" } {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if { [[$shape getTechLayer] getName] != $::env(TOP_SUPPLY_LAYER) } {
          miss "supply pin $name has a shape on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set expected [expected_side $name]
  if { $expected == {} } {
    miss "port $name has no side in the plan"
    continue
  }
  lassign $expected side layer
  set bpin [lindex [$bterm getBPins] 0]
  set shape [lindex [$bpin getBoxes] 0]
  set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
  set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
  if { [$shape xMin] <= [$die xMin] } {
    set found west
  } elseif { [$shape xMax] >= [$die xMax] } {
    set found east
  } elseif { [$shape yMin] <= [$die yMin] } {
    set found south
  } else {
    set found north
  }
  if { $found != $side } {
    miss "port $name is on the $found edge, not $side"
  }
  if { [[$shape getTechLayer] getName] != $layer } {
    miss "port $name is on [[$shape getTechLayer] getName], not $layer"
  }
  if { ($side == "north" || $side == "south") && [microns $x] > $strip_edge } {
    miss "port $name lies east of outline B's edge"
  }
  if { [regexp {^fe(\d)_} $name -> group] && [dict exists $rows $group low] } {
    lassign [dict get $rows $group low] llx lly urx ury
    if { [microns $y] < $lly || [microns $y] > $ury } {
      miss "port $name is not beside the row of group $group"
    }
  }
  incr pins
}
puts "pins: $pins signal ports checked"

# routing layers
if { $::env(MIN_ROUTING_LAYER) != "met1" || $::env(MAX_ROUTING_LAYER) != "met4" } {
  miss "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not met1 to met4"
}

# scan chains, traced from each scan input through flops and buffers
proc load_of { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

# The next link of a chain is a scan data pin or the scan output, reached on
# the net itself or through buffers and inverters that repair put in.
proc next_link { net out depth } {
  if { $net == "NULL" || $depth > 16 } {
    return ""
  }
  if { [lsearch -exact [$net getBTerms] $out] >= 0 } {
    return out
  }
  foreach iterm [load_of $net] {
    if { [[$iterm getMTerm] getName] == "SCD" } {
      return $iterm
    }
  }
  foreach iterm [load_of $net] {
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if { $output == "NULL" && [regexp {__(clk|buf)?inv_} [[$inst getMaster] getName]] } {
      set output [$inst findITerm Y]
    }
    if { [[$iterm getMTerm] getName] == "A" && $output != "NULL" } {
      set found [next_link [$output getNet] $out [expr { $depth + 1 }]]
      if { $found != "" } {
        return $found
      }
    }
  }
  return ""
}

set stitched {}
set lengths {}
set instances [llength [$block getInsts]]
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if { $in == "NULL" || $out == "NULL" } {
    miss "scan chain $chain has no ports"
    continue
  }
  set link [next_link [$in getNet] $out 0]
  set length 0
  set last ""
  while { $link != "" && $link != "out" && $length <= $instances } {
    set last [$link getInst]
    dict set stitched [$last getName] 1
    incr length
    set link [next_link [[$last findITerm Q] getNet] $out 0]
  }
  if { $link != "out" } {
    miss "scan chain $chain breaks after $length flops"
    continue
  }
  if { $last == "" } {
    miss "scan chain $chain holds no flop"
    continue
  }
  foreach iterm [[[$last findITerm D] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]] } {
      miss "scan chain $chain ends on [$last getName], whose data input is constant"
    }
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" } {
    incr scan_flops
    if { ![dict exists $stitched [$inst getName]] } {
      miss "scan flop [$inst getName] is on no chain"
    }
  }
}
if { [llength $lengths] == $::env(SCAN_CHAINS) } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if { $longest - $shortest > 1 } {
    miss "scan chains are $shortest to $longest flops long"
  }
}
puts "scan: [llength $lengths] chains of [join $lengths { }] flops, $scan_flops scan flops"

if { [llength $misses] > 0 } {
  puts "check_floorplan: [llength $misses] misses"
  exit 1
}
puts "check_floorplan: the layout keeps to the floorplan and scan targets"
