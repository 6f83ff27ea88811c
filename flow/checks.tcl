# Reads the constraints again with every object query watched, and fails on
# a query that matches nothing, as a typo or a renamed register gives.
proc note_empty_query { command code result operation } {
  if { $code == 0 && [llength $result] == 0 && [string first -quiet $command] < 0 } {
    lappend ::unmatched_queries $command
  }
}

proc check_constraints_match { sdc } {
  set ::unmatched_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    trace add execution ::sta::$query leave note_empty_query
  }
  set failed [catch { read_sdc $sdc } message]
  foreach query $queries {
    trace remove execution ::sta::$query leave note_empty_query
  }
  if { $failed } {
    utl::error FLW 930 "constraints $sdc do not read: $message"
  }
  foreach query $::unmatched_queries {
    puts "matches nothing: $query"
  }
  if { [llength $::unmatched_queries] > 0 } {
    utl::error FLW 931 "[llength $::unmatched_queries] queries in $sdc match nothing"
  }
  puts "constraints: every query of [file tail $sdc] matches"
}

proc check_macros_legal { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isPlaced] } {
      lappend faults "$name is not placed"
      continue
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if { $x % $grid != 0 || $y % $grid != 0 } {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  foreach fault $faults {
    puts $fault
  }
  if { [llength $faults] > 0 } {
    utl::error FLW 932 "[llength $faults] macro placement faults"
  }
  puts "macros: [llength $macros] placed legally"
}

proc check_supplies_connected { args } {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach pin [lrange $open 0 9] {
    puts "unconnected supply pin $pin"
  }
  if { [llength $open] > 0 } {
    utl::error FLW 933 "[llength $open] supply pins are unconnected"
  }
  foreach net [$block getNets] {
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      check_power_grid -net [$net getName] {*}$args
    }
  }
  puts "supplies: every supply pin is connected and each grid is whole"
}

proc check_endpoints_constrained { } {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set log [sta::redirect_string_end]
  if { [regexp {unconstrained endpoint} $log] } {
    puts $log
    utl::error FLW 934 "the constraints leave endpoints unconstrained"
  }
  puts "endpoints: every endpoint is constrained"
}
