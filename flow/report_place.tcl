source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup is worst at the slow corner and hold at the fast one, so the summary
# over both corners gives each.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -corner slow -path_delay max -format end -group_path_count 40 >> $report
foreach group {clk aclk asynchronous} {
  report_checks -corner slow -path_delay max -path_group $group -group_path_count 5 \
    -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $report
}
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

# units against their bands, and cells in the strip that outline B gives up
source $::env(LAYOUT_DIR)/plan.tcl
set inside {}
set members {}
set strip_cells 0
set cells 0
foreach inst [$plan_block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  incr cells
  lassign [$inst getLocation] x y
  set x [expr { double($x) / $plan_dbu + [$master getWidth] / 2.0 / $plan_dbu }]
  set y [expr { double($y) / $plan_dbu + [$master getHeight] / 2.0 / $plan_dbu }]
  if { $x > $b_core_urx } {
    incr strip_cells
  }
  set band [unit_band $unit_bands [$inst getName]]
  if { $band == "" } {
    continue
  }
  dict incr members $band
  lassign [lindex [dict get $unit_bands $band] 0] llx lly urx ury
  if { $x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury } {
    dict incr inside $band
  }
}
set bands [open $::env(REPORTS_DIR)/3_place_bands.rpt w]
foreach { band count } $members {
  set held [expr { [dict exists $inside $band] ? [dict get $inside $band] : 0 }]
  puts $bands [format "band %-7s %6d of %6d cells inside (%5.1f%%)" $band $held $count [expr { 100.0 * $held / $count }]]
}
puts $bands [format "east strip of outline B: %d of %d cells" $strip_cells $cells]
close $bands
puts [exec cat $::env(REPORTS_DIR)/3_place_bands.rpt]
