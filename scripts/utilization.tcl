# Utilization as sign-off counts it: standard cells with taps, fill and decap
# aside, and macros, over the core.
proc utilization { block } {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set type [$master getType]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { $type == "CORE_WELLTAP" } {
      set taps [expr { $taps + $area }]
    } elseif { $type != "CORE_SPACER" && ![string match *decap* [$master getName]] } {
      set cells [expr { $cells + $area }]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  return [dict create cells $cells taps $taps macros $macros core $core_area \
    percent [expr { 100.0 * ($cells + $taps + $macros) / $core_area }]]
}

if { [[ord::get_db] getChip] == "NULL" } {
  source [file join [file dirname [info script]] read_layout.tcl]
  set figures [utilization [ord::get_db_block]]
  puts [format "cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" \
    [dict get $figures cells] [dict get $figures taps] [dict get $figures macros] [dict get $figures core]]
  puts [format "utilization %.2f%%" [dict get $figures percent]]
}
