set corner $::env(VIEW_CORNER)
set role $::env(VIEW_CHECK_ROLE)

# Both sessions take the constraints that the view was written from, without
# the driving cell, and with every port delay counted from the clock edge at
# the block's clock port, since the view has no register to refer to.
proc read_port_constraints {path keep_cell_derates} {
  set constraints [open $path]
  set text [read $constraints]
  close $constraints
  set local [open $::env(VIEW_CHECK_DIR)/$::env(VIEW_CHECK_ROLE).sdc w]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {!$keep_cell_derates && [regexp {^\s*set_timing_derate\M.*get_lib_cells} $line]} continue
    puts $local [regsub {\s-reference_pin\s+\[get_pins\s+(\{[^\}]*\}|\S+)\]} $line ""]
  }
  close $local
  read_sdc $::env(VIEW_CHECK_DIR)/$::env(VIEW_CHECK_ROLE).sdc
}

if {$role eq "flat"} {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty $lib
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design cathode_readout
  read_spef $::env(VIEW_SPEF_$corner)
  read_port_constraints $::env(HANDOFF_SDC) 1
} elseif {$role eq "view"} {
  # The view's delay arcs carry no derate, and the top derates them as it does
  # its own cells. Its setup and hold arcs hold the block's derated paths, and
  # the derates of library cells inside the block have nothing to match here.
  read_liberty $::env(VIEW_LIB)
  set netlist [open $::env(VIEW_NETLIST)]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    if {[regexp {^\s*(input|output|inout)\M.*;} $line]} {
      lappend declarations [string trim $line]
    }
  }
  close $netlist
  set names [lmap declaration $declarations { string trimright [lindex $declaration end] ";" }]
  set wrapper [open $::env(VIEW_CHECK_DIR)/view_top.v w]
  puts $wrapper "module view_top ([join $names ", "]);"
  foreach declaration $declarations {
    puts $wrapper "  $declaration"
  }
  puts $wrapper "  cathode_readout block ([join [lmap name $names { format ".%s(%s)" $name $name }] ", "]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(VIEW_CHECK_DIR)/view_top.v
  link_design view_top
  read_port_constraints $::env(HANDOFF_SDC) 0
} else {
  error "check_timing_view: role $role is neither flat nor view"
}

# the ports that carry a budget in the constraints
proc budgeted_ports {command} {
  set ports {}
  set constraints [open $::env(VIEW_CHECK_DIR)/$::env(VIEW_CHECK_ROLE).sdc]
  foreach line [split [read $constraints] "\n"] {
    if {[regexp "^\\s*$command\\M.*(\\\[(get_ports|all_inputs|all_outputs)\[^\\\]\]*\\\])\\s*\$" $line -> query]} {
      foreach port [eval [string range $query 1 end-1]] {
        dict set ports [get_full_name $port] 1
      }
    }
  }
  close $constraints
  return [lsort -dictionary [dict keys $ports]]
}

# worst slack of each budgeted port, by check
proc worst_slack {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.4f" [get_property [lindex $paths 0] slack]]
}

set slacks {}
foreach name [budgeted_ports set_input_delay] {
  dict set slacks "$name setup" [worst_slack max -from [get_ports $name]]
  dict set slacks "$name hold" [worst_slack min -from [get_ports $name]]
}
foreach name [budgeted_ports set_output_delay] {
  dict set slacks "$name output_max" [worst_slack max -to [get_ports $name]]
  dict set slacks "$name output_min" [worst_slack min -to [get_ports $name]]
}
set result [open $::env(VIEW_CHECK_DIR)/$role.tsv w]
dict for {key slack} $slacks {
  puts $result "[join $key \t]\t$slack"
}
close $result
if {$role eq "flat"} {
  exit 0
}

# The view passes where every budgeted port has the same worst slack as the
# flat layout, within the tolerance, for setup, hold and both output checks.
set tolerance $::env(VIEW_CHECK_TOLERANCE)
set flat {}
set rows [open $::env(VIEW_CHECK_DIR)/flat.tsv]
foreach line [split [string trim [read $rows]] "\n"] {
  if {[llength [split $line \t]] != 3} {
    puts "FAIL: unreadable line in flat.tsv: $line"
    exit 1
  }
  lassign [split $line \t] name check slack
  dict set flat "$name $check" $slack
}
close $rows

set failed 0
set worst {}
set unread {}
set report [open $::env(VIEW_CHECK_REPORT) w]
puts $report [format "%-20s %-11s %10s %10s %10s" port check flat view difference]
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $slacks]]]] {
  lassign $key name check
  set flat_slack [expr {[dict exists $flat $key] ? [dict get $flat $key] : "missing"}]
  set view_slack [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : "missing"}]
  # a budgeted input that nothing reads has no path in either
  if {$flat_slack eq "none" && $view_slack eq "none"} {
    lappend unread "$name $check"
    continue
  }
  if {![string is double -strict $flat_slack] || ![string is double -strict $view_slack]} {
    puts "FAIL: $name $check has no slack to compare (flat $flat_slack, view $view_slack)"
    set failed 1
    continue
  }
  set difference [expr {$view_slack - $flat_slack}]
  puts $report [format "%-20s %-11s %10.4f %10.4f %10.4f" $name $check $flat_slack $view_slack $difference]
  if {abs($difference) > $tolerance} {
    puts [format "FAIL: %s %s slack %.4f ns in the view against %.4f ns flat" $name $check $view_slack $flat_slack]
    set failed 1
  }
  if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 1])} {
    dict set worst $check [list $name $difference]
  }
  dict incr count $check
}
close $report

puts [format "%-11s %6s  %-20s %s" check ports "largest difference" ns]
dict for {check entry} $worst {
  puts [format "%-11s %6d  %-20s %+.4f" $check [dict get $count $check] {*}$entry]
}
if {[llength $unread]} {
  puts "no path in either: [join $unread {, }]"
}
if {[dict size $worst] != 4} {
  puts "FAIL: found [dict keys $worst], not setup, hold and both output checks"
  set failed 1
}
if {$failed} {
  puts "FAIL: $::env(VIEW_LIB) against the flat layout at $corner, tolerance $tolerance ns"
  exit 1
}
puts "PASS: $::env(VIEW_LIB) within $tolerance ns of the flat layout at $corner"
