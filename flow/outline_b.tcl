# Outline B from outline A's routed database: A's netlist, scan chains,
# clock tree and cell places in B's narrower outline, with A's timing and
# slew buffering planned again. Writes B's placed database and, after hold
# repair, the database that global routing starts from.
source $::env(SCRIPTS_DIR)/load.tcl
load_design a_route.odb a_route.sdc
if { [info exists ::env(ROUTER_SETTINGS)] } {
  source $::env(ROUTER_SETTINGS)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area { } {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" || [$master getType] == "CORE_SPACER" } {
      continue
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  return $area
}

proc report_stage { stage } {
  puts [format "outline b, %s: cells %.0f um2, setup %.3f ns, hold %.3f ns" $stage [cell_area] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# taps, antenna diodes and every wire go; the outline, taps and grid are made anew
set removed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_WELLTAP" || [$master getName] == "sky130_fd_sc_hd__diode_2" } {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if { [$net isSpecial] } {
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "outline b: $removed_cells taps and diodes, every wire and the supply pins of A removed"

# A's soft blockages served its global placement only, and would cut B's rows
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# B's outline: A's die and core less the east strip
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl
source $::env(IO_CONSTRAINTS)
source $::env(TAPCELL_TCL)
source $::env(PDN_TCL)
pdngen

# A's repairs after placement left a few cells in the strip: they are put
# at the new edge, and legalized with the rest
set core [$block getCoreArea]
set moved 0
set farthest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] || [$master isBlock] } {
    continue
  }
  set overhang [expr { [lindex [$inst getLocation] 0] + [$master getWidth] - [$core xMax] }]
  if { $overhang > 0 } {
    $inst setLocation [expr { [$core xMax] - [$master getWidth] }] [lindex [$inst getLocation] 1]
    set farthest [expr { max($farthest, $overhang) }]
    incr moved
  }
}
puts [format "outline b: %d cells of A stood in the strip, up to %.2f um deep" $moved [expr { double($farthest) / $dbu }]]

# clocks propagate through A's tree from here on
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement
report_stage "as taken from A"

# A's repeaters of slew, load and timing, planned on estimates that moved
# during A's global placement, are taken out. The clock tree, the scan enable
# and reset trees and the port buffers stay. A tree of repeaters leaves its
# loads on the driver's net, or on one inverter of it where it inverted them.
proc repeater_polarity { inst } {
  set name [[$inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__(buf|bufbuf|dlygate\w*|dlymetal\w*)_\d+$} $name] } {
    return 0
  }
  if { [regexp {^sky130_fd_sc_hd__(inv|bufinv)_\d+$} $name] } {
    return 1
  }
  return -1
}

proc planned_repeater { inst } {
  return [expr { ![$inst isDoNotTouch] && [repeater_polarity $inst] >= 0 \
    && [regexp {^(rebuffer|load_slew|max_length|split|wire|hold|antbuf|antload)\d} [$inst getName]] }]
}

proc signal_pin { inst output } {
  foreach iterm [$inst getITerms] {
    if { $output ? [$iterm isOutputSignal] : [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

set roots {}
foreach inst [$block getInsts] {
  if { ![planned_repeater $inst] } {
    continue
  }
  set net [[signal_pin $inst 0] getNet]
  set fed 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [planned_repeater [$iterm getInst]] } {
      set fed 1
    }
  }
  if { !$fed } {
    dict set roots [$net getName] $net
  }
}

# a port that a tree fed or drove keeps a buffer of its own
proc port_buffer { bterm net } {
  global block buffer_master port_buffers
  set buffer [odb::dbInst_create $block $buffer_master "outline_b_port_buffer_$port_buffers"]
  set output [odb::dbNet_create $block "outline_b_port_$port_buffers"]
  [signal_pin $buffer 0] connect $net
  [signal_pin $buffer 1] connect $output
  $bterm connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}

proc input_buffer { net } {
  global block buffer_master port_buffers
  set buffer [odb::dbInst_create $block $buffer_master "outline_b_port_buffer_$port_buffers"]
  set output [odb::dbNet_create $block "outline_b_port_$port_buffers"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [signal_pin $buffer 0] connect $net
  [signal_pin $buffer 1] connect $output
  set box [[lindex [$net getBTerms] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
  return $output
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set port_buffers 0
set inverter_master [$db findMaster sky130_fd_sc_hd__inv_1]
set removed 0
set inverters 0
foreach net [dict values $roots] {
  set loads [dict create 0 {} 1 {}]
  set repeaters {}
  set frontier [list [list $net 0]]
  while { [llength $frontier] > 0 } {
    lassign [lindex $frontier end] current parity
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [planned_repeater $inst] } {
        lappend repeaters $inst
        set output [signal_pin $inst 1]
        if { [$output getNet] != "NULL" } {
          lappend frontier [list [$output getNet] [expr { $parity ^ [repeater_polarity $inst] }]]
        }
      } elseif { $current != $net } {
        dict lappend loads $parity $iterm
      }
    }
    if { $current != $net } {
      foreach bterm [$current getBTerms] {
        dict lappend loads $parity $bterm
      }
    }
  }
  # an input port that fed the tree keeps a buffer of its own
  set feed $net
  if { [llength [$net getBTerms]] > 0 && [lsearch -exact [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1] < 0 } {
    set feed [input_buffer $net]
  }
  set inner {}
  foreach inst $repeaters {
    set output [[signal_pin $inst 1] getNet]
    if { $output != "NULL" } {
      lappend inner $output
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach pin [concat [dict get $loads 0] [dict get $loads 1]] {
    $pin disconnect
  }
  foreach inner_net $inner {
    odb::dbNet_destroy $inner_net
  }
  foreach pin [dict get $loads 0] {
    if { [$pin getTypeName] == "dbBTerm" } {
      port_buffer $pin $feed
    } else {
      $pin connect $feed
    }
  }
  if { [llength [dict get $loads 1]] > 0 } {
    set inverter [odb::dbInst_create $block $inverter_master "outline_b_inverter_$inverters"]
    set inverted [odb::dbNet_create $block "outline_b_inverted_$inverters"]
    [signal_pin $inverter 0] connect $feed
    [signal_pin $inverter 1] connect $inverted
    foreach pin [dict get $loads 1] {
      if { [$pin getTypeName] == "dbBTerm" } {
        port_buffer $pin $inverted
      } else {
        $pin connect $inverted
      }
    }
    set anchor [lindex [dict get $loads 1] 0]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set anchor $iterm
      }
    }
    if { [$anchor getTypeName] == "dbITerm" } {
      $inverter setLocation {*}[[$anchor getInst] getLocation]
    } else {
      set box [$anchor getBBox]
      $inverter setLocation [$box xMin] [$box yMin]
    }
    $inverter setPlacementStatus PLACED
    incr inverters
  }
}
global_connect
puts "outline b: $removed repeaters of [dict size $roots] trees removed, $inverters inverters kept for inverted loads,\
  $port_buffers ports given a buffer"

estimate_parasitics -placement
report_stage "without A's repeaters"

# slew and load, then setup, on B's estimates
repair_design_helper
estimate_parasitics -placement
report_stage "after repair of slew and load"
repair_timing_helper -setup
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "placed"
orfs_write_db $::env(RESULTS_DIR)/3_place.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_place.sdc

# hold, as after A's clock tree
repair_timing_helper -hold
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "hold repaired"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
