read_db $::env(VIEW_DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set abstract $::env(VIEW_LEF).abstract
write_abstract_lef -bloat_occupied_layers $abstract
set input [open $abstract]
set text [read $input]
close $input

# pin shapes by layer, in database units
set pin_shapes {}
set layer ""
set in_pin 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*PIN\s} $line]} {
    set in_pin 1
  } elseif {[regexp {^\s*END\s} $line] && $in_pin && ![regexp {^\s*END\s*$} $line]} {
    set in_pin 0
  } elseif {[regexp {^\s*OBS\M} $line]} {
    set in_pin 0
  }
  if {!$in_pin} continue
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend pin_shapes $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
  }
}

# The die minus the holes, as rectangles: slabs between the holes' edges,
# with slabs of the same extent joined.
proc remaining_rects {box holes} {
  lassign $box left bottom right top
  set edges [list $bottom $top]
  foreach hole $holes {
    lappend edges [expr {max($bottom, min($top, [lindex $hole 1]))}] [expr {max($bottom, min($top, [lindex $hole 3]))}]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set covered {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$y0 < $high && $y1 > $low} {
        lappend covered [list [expr {max($left, $x0)}] [expr {min($right, $x1)}]]
      }
    }
    set free {}
    set x $left
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend free [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $right} {
      lappend free [list $x $right]
    }
    set next {}
    foreach span $free {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $top]
  }
  return $rects
}

# Every layer that the block draws on is closed over the whole die, but for
# a clearance of one track pitch round each pin shape, so that the top can
# reach its pins and routes nothing else through the block. On met5 only the
# supply straps stay open.
set tool_obstruction [string range $text [string first "  OBS\n" $text] end]
set obstructed {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "CUT" || [regexp "LAYER $name ;" $tool_obstruction]} {
    lappend obstructed $name
  }
}
set obstruction "  OBS\n"
foreach name $obstructed {
  set layer [$tech findLayer $name]
  set clearance [expr {[$layer getType] eq "ROUTING" ? [$layer getPitch] : 0}]
  set holes {}
  if {[dict exists $pin_shapes $name]} {
    foreach shape [dict get $pin_shapes $name] {
      lassign $shape x0 y0 x1 y1
      lappend holes [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
    }
  }
  append obstruction "    LAYER $name ;\n"
  foreach rect [remaining_rects $die_box $holes] {
    append obstruction "      RECT [join [lmap value $rect { format %.3f [expr {double($value) / $units}] }] " "] ;\n"
  }
}

set start [string first "  OBS\n" $text]
set end [string first "  END\nEND [$block getName]" $text]
if {$start < 0 || $end < 0} {
  puts stderr "write_abstract: no obstruction section in $abstract"
  exit 1
}
set output [open $::env(VIEW_LEF) w]
puts -nonewline $output [string range $text 0 [expr {$start - 1}]]
puts -nonewline $output $obstruction
puts -nonewline $output [string range $text $end end]
close $output
file delete $abstract
puts "write_abstract: [dict size $pin_shapes] pin layers, obstructions on [join $obstructed { }]"
