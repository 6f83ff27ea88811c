# Repeaters of slew, load and timing that the repairs planned are taken out.
# The clock tree, the scan enable and reset trees and the port buffers stay.
# A tree of repeaters leaves its loads on the driver's net, or on one
# inverter of it where it inverted them.

# Repairs also buffer with clock buffers and inverters, which count as
# repeaters where repeater_clock_cells is set.
set repeater_clock_cells 0

proc repeater_polarity { inst } {
  set name [[$inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__(buf|bufbuf|dlygate\w*|dlymetal\w*)_\d+$} $name] } {
    return 0
  }
  if { [regexp {^sky130_fd_sc_hd__(inv|bufinv)_\d+$} $name] } {
    return 1
  }
  if { $::repeater_clock_cells && [regexp {^sky130_fd_sc_hd__clkbuf_\d+$} $name] } {
    return 0
  }
  if { $::repeater_clock_cells && [regexp {^sky130_fd_sc_hd__clkinv_\d+$} $name] } {
    return 1
  }
  return -1
}

# names that the repairs give their repeaters; release 1.1 adds the
# inverters that outline B kept for inverted loads
set repeater_names {^(rebuffer|load_slew|max_length|split|wire|hold|antbuf|antload)\d}

proc planned_repeater { inst } {
  return [expr { ![$inst isDoNotTouch] && [repeater_polarity $inst] >= 0 \
    && [regexp $::repeater_names [$inst getName]] }]
}

proc signal_pin { inst output } {
  foreach iterm [$inst getITerms] {
    if { $output ? [$iterm isOutputSignal] : [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# a port that a tree fed or drove keeps a buffer of its own
proc port_buffer { bterm net } {
  global block buffer_master port_buffers repeater_prefix
  set buffer [odb::dbInst_create $block $buffer_master "${repeater_prefix}_port_buffer_$port_buffers"]
  set output [odb::dbNet_create $block "${repeater_prefix}_port_$port_buffers"]
  [signal_pin $buffer 0] connect $net
  [signal_pin $buffer 1] connect $output
  $bterm connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}

proc input_buffer { net } {
  global block buffer_master port_buffers repeater_prefix
  set buffer [odb::dbInst_create $block $buffer_master "${repeater_prefix}_port_buffer_$port_buffers"]
  set output [odb::dbNet_create $block "${repeater_prefix}_port_$port_buffers"]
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

# New cells and nets take the prefix; returns the repeaters removed, the
# trees, the inverters kept and the ports given a buffer.
proc remove_planned_repeaters { prefix } {
  global block buffer_master port_buffers repeater_prefix
  set repeater_prefix $prefix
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

  set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set port_buffers 0
  set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1]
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
      set inverter [odb::dbInst_create $block $inverter_master "${repeater_prefix}_inverter_$inverters"]
      set inverted [odb::dbNet_create $block "${repeater_prefix}_inverted_$inverters"]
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
  return [list $removed [dict size $roots] $inverters $port_buffers]
}
