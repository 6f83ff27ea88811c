set corner $::env(CAPTURE_CORNER)
set netlist $::env(CAPTURE_NETLIST)
set spef $::env(CAPTURE_SPEF)
set constraints $::env(CAPTURE_SDC)
set reports $::env(CAPTURE_REPORTS)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# what a command prints, which fails the run if the command fails
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  if {$status} {
    puts $output
    fail "[lindex $command 0]: $message"
  }
  return $output
}

# libraries
set kit $::env(PDK_ROOT)/sky130A/libs.ref
switch -- $corner {
  slow { set cells $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib }
  fast { set cells $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib }
  default { fail "corner $corner is neither slow nor fast" }
}
# the SRAM has a typical view only, which the constraints derate twice as much
set sram $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

foreach input [list $cells $sram $netlist $spef $constraints] {
  if {![file isfile $input]} {
    fail "$input is missing"
  }
}
file mkdir $reports
foreach report {summary setup hold check_setup} {
  file delete $reports/$report.rpt
}

# design
read_liberty $cells
read_liberty $sram
set output [captured [list read_verilog $netlist]]
append output [captured {link_design cathode_readout}]
if {[string trim $output] ne ""} {
  puts $output
  fail "$netlist does not link against the kit's cells and the SRAM"
}

# parasitics
# The netlist has no antenna diodes, which the SPEF lists on their nets, so
# their pins are skipped and only the diodes' own capacitance is lost.
set skipped 0
foreach line [split [captured [list read_spef $spef]] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {(instance|net) ANTENNA_[0-9]+(:DIODE)? not found} $line]} {
    incr skipped
    continue
  }
  puts $line
  fail "$spef does not belong to $netlist"
}

set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  puts $annotation
  fail "$spef leaves nets partly unannotated"
}
# only open outputs and unused inputs may be left without parasitics
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    fail "unannotated driver $name is not in the netlist"
  }
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      fail "$spef has no parasitics for the loaded net of $name"
    }
  }
  $connected finish
}

# constraints
set ::clock_tree_built 1
set output [captured [list read_sdc $constraints]]
puts -nonewline $output
if {[regexp -line {^(Warning|Error)} $output]} {
  fail "$constraints has lines that match nothing or were not read"
}
set_propagated_clock [all_clocks]

# Only the spare cells, whose inputs are tied and whose flops are on no chain,
# may leave endpoints unconstrained; any other line of check_setup fails.
set output [captured {check_setup -verbose}]
set unconstrained 0
set spare 0
set section ""
set problems {}
foreach line [split $output "\n"] {
  if {[string trim $line] eq ""} continue
  if {![string is space [string index $line 0]]} {
    set section $line
    if {![string match "*unconstrained endpoint*" $line]} {
      lappend problems $line
    }
    continue
  }
  if {[string match "*unconstrained endpoint*" $section]} {
    incr unconstrained
    if {[string match "spare_*" [string trim $line]]} {
      incr spare
      continue
    }
  }
  lappend problems "  [string trim $line]"
}
set check_report [open $reports/check_setup.rpt w]
puts $check_report "unconstrained endpoints: $unconstrained, of which on spare cells: $spare"
puts $check_report $output
close $check_report

# every endpoint, with its worst path
set roles {setup hold recovery removal {output setup} {output hold}}
foreach role $roles {
  dict set worst $role {}
  dict set count $role 0
  dict set violated $role 0
}
set reset_starts {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set role [$end check_role]
    if {![dict exists $count $role]} {
      fail "endpoint [get_full_name [$end pin]] has a $role check, which this script does not judge"
    }
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    dict incr count $role
    if {$slack < 0} {
      dict incr violated $role
    }
    set held [dict get $worst $role]
    if {$held eq "" || $slack < [lindex $held 0]} {
      dict set worst $role [list $slack [get_full_name [$end pin]] $start]
    }
    if {$role eq "recovery"} {
      dict incr reset_starts $start
    }
  }
}

# paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/hold.rpt

# summary
set summary [open $reports/summary.rpt w]
set lines [list "capture timing, corner $corner" "netlist $netlist" "parasitics $spef ($skipped antenna diode entries skipped)" \
  "constraints $constraints" ""]
lappend lines [format "%-13s %9s %9s %10s  %s" check endpoints negative "worst ns" "endpoint (startpoint)"]
foreach role $roles {
  set held [dict get $worst $role]
  if {$held eq ""} {
    lappend lines [format "%-13s %9d %9s %10s  %s" $role 0 - - "no path"]
    continue
  }
  lassign $held slack pin start
  lappend lines [format "%-13s %9d %9d %10.3f  %s (%s)" $role [dict get $count $role] [dict get $violated $role] $slack $pin $start]
}
lappend lines "" "recovery checks by startpoint: $reset_starts"
lappend lines "unconstrained endpoints: $unconstrained, of which on spare cells: $spare"
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary

# verdict
foreach report {summary setup hold check_setup} {
  if {![file isfile $reports/$report.rpt] || [file size $reports/$report.rpt] == 0} {
    fail "report $reports/$report.rpt is missing"
  }
}
if {[llength $problems]} {
  puts [join $problems "\n"]
  fail "check_setup found unconstrained or unclocked logic"
}
foreach role $roles {
  if {[dict get $worst $role] eq ""} {
    fail "no $role check was timed"
  }
  if {[dict get $violated $role]} {
    fail "[dict get $violated $role] endpoints have negative $role slack"
  }
}
# With test_mode high every register clear must come straight from a reset
# port, past the synchronizers and stages.
foreach start [dict keys $reset_starts] {
  if {$start ni {rst_n aresetn}} {
    fail "register clears are reached from $start, not only from rst_n and aresetn"
  }
}
puts "PASS: capture timing at the $corner corner"
