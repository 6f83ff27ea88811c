# Reads CLOCK_REPORT_DESIGN (.odb, or .def with the LEFs) with the libraries
# of CLOCK_REPORT_CORNER (slow by default, or fast), and CLOCK_REPORT_SPEF
# where given, else estimates the wires.
set insertion_limit 3.5
if { [info exists ::env(CLOCK_INSERTION_TARGET)] && $::env(CLOCK_INSERTION_TARGET) != "" } {
  set insertion_limit $::env(CLOCK_INSERTION_TARGET)
}
set skew_limit 0.6

set corner slow
if { [info exists ::env(CLOCK_REPORT_CORNER)] && $::env(CLOCK_REPORT_CORNER) != "" } {
  set corner $::env(CLOCK_REPORT_CORNER)
}
switch -- $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  default {
    puts "FAIL: corner $corner is neither slow nor fast"
    exit 1
  }
}

set platform $::env(PLATFORM_DIR)
set design $::env(CLOCK_REPORT_DESIGN)
foreach lib $libs {
  read_liberty $lib
}
if { [file extension $design] == ".def" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if { [info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) != "" } {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# The targets describe the tree itself, so the variation derates of the
# constraints are taken off before the arrivals are read.
unset_timing_derate

proc latency { pin } {
  return [get_property $pin arrival_max_rise]
}

proc spread { pins } {
  set times [lmap pin $pins { latency $pin }]
  set total [tcl::mathop::+ {*}$times]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr { $total / [llength $times] }]]
}

proc report_group { name pins } {
  lassign [spread $pins] count low high mean
  puts [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f" $name $count $low $high $mean [expr { $high - $low }]]
  return [list $low $high]
}

set failed {}
puts "corner $corner"
puts [format "%-22s %6s %8s %8s %8s %8s" group pins min max mean skew]
foreach clock {clk aclk} {
  set sinks [all_registers -clock $clock -clock_pins]
  if { [llength $sinks] == 0 } {
    lappend failed "$clock reaches no register"
    continue
  }
  set macros {}
  set registers {}
  foreach pin $sinks {
    if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if { [llength $registers] > 0 } {
    report_group "$clock registers" $registers
  }
  if { [llength $macros] > 0 } {
    report_group "$clock macro pins" $macros
  }
  lassign [report_group "$clock all" $sinks] low high
  if { $high > $insertion_limit } {
    lappend failed [format "%s insertion delay %.3f ns over %.2f ns" $clock $high $insertion_limit]
  }
  if { $high - $low > $skew_limit } {
    lappend failed [format "%s skew %.3f ns over %.1f ns" $clock [expr { $high - $low }] $skew_limit]
  }
  set clock_sinks($clock) $registers
}

# registers that exchange data between the two clocks
proc crossing_clock_pins { from to } {
  set found {}
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      set cell [get_cells -of_objects $pin]
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
        lappend found [get_full_name $clock_pin]
      }
    }
  }
  return $found
}

set crossing {}
foreach name [concat [crossing_clock_pins aclk clk] [crossing_clock_pins clk aclk]] {
  dict set crossing $name 1
}
set crossing_axi {}
set crossing_core {}
foreach pin $clock_sinks(aclk) {
  if { [dict exists $crossing [get_full_name $pin]] } {
    lappend crossing_axi $pin
  }
}
foreach pin $clock_sinks(clk) {
  if { [dict exists $crossing [get_full_name $pin]] } {
    lappend crossing_core $pin
  }
}
if { [llength $crossing_axi] == 0 || [llength $crossing_core] == 0 } {
  lappend failed "no registers found that cross between aclk and clk"
} else {
  lassign [report_group "crossing aclk" $crossing_axi] axi_low axi_high
  lassign [report_group "crossing clk" $crossing_core] core_low core_high
  set crossing_skew [expr { max($axi_high, $core_high) - min($axi_low, $core_low) }]
  puts [format "crossing skew %.3f ns" $crossing_skew]
  if { $crossing_skew > $skew_limit } {
    lappend failed [format "skew between the crossing registers %.3f ns over %.1f ns" $crossing_skew $skew_limit]
  }
}

# slowest edges at the sinks, for reference
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_slew [expr { max($worst_slew, [get_property $pin slew_max_rise]) }]
}
puts [format "largest clock slew at a sink %.3f ns" $worst_slew]

foreach fault $failed {
  puts "FAIL: $fault"
}
if { [llength $failed] > 0 } {
  exit 1
}
puts "clock tree within $insertion_limit ns insertion and $skew_limit ns skew at the $corner corner"
exit 0
