set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4]
source $::env(LAYOUT_DIR)/buffer_tree.tcl

# The core reset reaches about nine thousand flops across the die. Left to
# the repair of the floorplan and placement it became a chain of buffers and
# inverters that missed recovery by 2 ns (runs/placement_a.rst), so every net
# that reaches over a thousand reset pins through buffers and inverters loses
# them and gets a tree by location instead, as the scan enable does.
proc repeater_output { inst } {
  set name [[$inst getMaster] getName]
  if { [regexp {__(buf|clkbuf)_\d+$} $name] } {
    return [list [$inst findITerm X] 0]
  }
  if { [regexp {__(inv|clkinv)_\d+$} $name] } {
    return [list [$inst findITerm Y] 1]
  }
  return {}
}

# loads behind a net's repeaters, each with the parity of the inversions on
# its way, and the repeaters passed
proc loads_behind { net parity } {
  set loads {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set repeater [repeater_output [$iterm getInst]]
    if { $repeater eq {} } {
      lappend loads [list $iterm $parity]
      continue
    }
    lassign $repeater output inverts
    lappend repeaters [$iterm getInst]
    lassign [loads_behind [$output getNet] [expr { $parity ^ $inverts }]] more passed
    lappend loads {*}$more
    lappend repeaters {*}$passed
  }
  return [list $loads $repeaters]
}

set reset_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [repeater_output [$driver getInst]] ne {} } {
    continue
  }
  set resets 0
  foreach load [lindex [loads_behind $net 0] 0] {
    if { [[[lindex $load 0] getMTerm] getName] in {RESET_B SET_B} } {
      incr resets
    }
  }
  if { $resets > 1000 } {
    lappend reset_nets $net
  }
}
if { [llength $reset_nets] == 0 } {
  error "reset tree: no net reaches over a thousand reset pins"
}

set tree 0
foreach root $reset_nets {
  lassign [loads_behind $root 0] loads repeaters
  foreach inst $repeaters {
    set output [lindex [repeater_output $inst] 0]
    set net [$output getNet]
    odb::dbInst_destroy $inst
    if { $net != "NULL" && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }

  # loads that took the inverted reset hang on one inverter at the root
  set even {}
  set odd {}
  foreach load $loads {
    lassign $load iterm parity
    $iterm disconnect
    if { $parity } {
      lappend odd $iterm
    } else {
      lappend even $iterm
    }
  }
  foreach iterm $even {
    $iterm connect $root
  }
  set ::tree_prefix reset_tree_$tree
  set levels [build_tree $block $buffer_master $root $even $::env(RESET_TREE_FANOUT)]
  set odd_levels 0
  if { [llength $odd] > 0 } {
    set inverter [odb::dbInst_create $block $inverter_master "reset_tree_${tree}_inverter"]
    set inverted [odb::dbNet_create $block "reset_tree_${tree}_inverted"]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted
    $inverter setLocation {*}[centre $odd]
    $inverter setPlacementStatus PLACED
    foreach iterm $odd {
      $iterm connect $inverted
    }
    set ::tree_prefix reset_tree_${tree}_inverted
    set odd_levels [build_tree $block $buffer_master $inverted $odd $::env(RESET_TREE_FANOUT)]
  }
  puts "reset tree: [$root getName] drives [llength $even] pins behind $levels levels and\
    [llength $odd] inverted pins behind $odd_levels levels; [llength $repeaters] repeaters removed"
  incr tree
}
