# Cuts that the cell library draws under a pin but leaves out of the pin's
# abstract (scripts/hidden_cuts.py lists them). The router does not see them,
# and a li1-met1 via that it drops beside one merges with it into an mcon
# longer than a cut may be. Nets with such a via are routed again with the
# hidden cuts of their pins blocked.
source $::env(HIDDEN_CUTS)

proc hidden_cut_index {} {
  set index {}
  foreach entry $::hidden_cuts {
    lassign $entry master pin x0 y0 x1 y1
    dict lappend index $master [list $pin $x0 $y0 $x1 $y1]
  }
  return $index
}

# net name -> list of {x0 y0 x1 y1 inst/pin}, placed
proc placed_hidden_cuts {block} {
  set index [hidden_cut_index]
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $::hidden_cuts_unread} {
      error "hidden cuts: [$inst getName] is a $name, whose layout was not read"
    }
    if {![dict exists $index $name]} continue
    set bb [$inst getBBox]
    set w [$master getWidth]
    set h [$master getHeight]
    set orient [$inst getOrient]
    foreach cut [dict get $index $name] {
      lassign $cut pin a b c d
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      switch -- $orient {
        R0 { }
        MX { lassign [list [expr {$h - $d}] [expr {$h - $b}]] b d }
        MY { lassign [list [expr {$w - $c}] [expr {$w - $a}]] a c }
        R180 {
          lassign [list [expr {$h - $d}] [expr {$h - $b}]] b d
          lassign [list [expr {$w - $c}] [expr {$w - $a}]] a c
        }
        default { error "hidden cuts: orientation $orient of [$inst getName] is not handled" }
      }
      dict lappend result [[$iterm getNet] getName] \
        [list [expr {[$bb xMin] + $a}] [expr {[$bb yMin] + $b}] [expr {[$bb xMin] + $c}] [expr {[$bb yMin] + $d}] \
           [$inst getName]/$pin]
    }
  }
  return $result
}

# router li1-met1 vias whose cut is nearer a hidden cut than the cut spacing,
# without lying exactly on it: {net inst/pin x y}
proc hidden_cut_conflicts {block} {
  set spacing 190
  set found {}
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  dict for {name cuts} [placed_hidden_cuts $block] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "li1"} continue
      set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach cut $cuts {
        lassign $cut x0 y0 x1 y1 pin
        set gx [expr {max($x0 - ($cx + 85), ($cx - 85) - $x1, 0)}]
        set gy [expr {max($y0 - ($cy + 85), ($cy - 85) - $y1, 0)}]
        set same [expr {$cx - 85 == $x0 && $cy - 85 == $y0 && $cx + 85 == $x1 && $cy + 85 == $y1}]
        if {$gx < $spacing && $gy < $spacing && !$same} {
          lappend found [list $name $pin [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
        }
      }
    }
  }
  return $found
}

proc repair_hidden_cuts {block drc_report} {
  set conflicts [hidden_cut_conflicts $block]
  puts "hidden cuts: [llength $conflicts] li1-met1 vias beside a cut that the pin's abstract leaves out"
  if {![llength $conflicts]} { return 0 }
  foreach c $conflicts { puts "hidden cuts:   $c" }
  set layer [[$block getTech] findLayer mcon]
  set cuts [placed_hidden_cuts $block]
  set nets {}
  foreach c $conflicts { dict set nets [lindex $c 0] 1 }
  global_route -start_incremental
  set blocks {}
  foreach name [dict keys $nets] {
    foreach cut [dict get $cuts $name] {
      lassign $cut x0 y0 x1 y1
      lappend blocks [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  foreach obs $blocks { odb::dbObstruction_destroy $obs }
  set left [hidden_cut_conflicts $block]
  if {[llength $left]} {
    foreach c $left { puts "hidden cuts:   left $c" }
    error "hidden cuts: [llength $left] vias still beside a hidden cut after routing [dict size $nets] nets again"
  }
  puts "hidden cuts: [dict size $nets] nets routed again, none left"
  return [dict size $nets]
}
