source $::env(LAYOUT_DIR)/scan_enable_hold.tcl
source $::env(LAYOUT_DIR)/plan.tcl

# Every cell of a unit joins an inclusive region over its band for global
# placement. The regions go again after it (global_place_hook.tcl), so that
# repair, legalization and the later steps place their own buffers freely.
set block [ord::get_db_block]
set groups {}
foreach { band entry } $unit_bands {
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  lassign [lindex $entry 0] llx lly urx ury
  odb::dbBox_create $region [expr { round($llx * $plan_dbu) }] [expr { round($lly * $plan_dbu) }] \
    [expr { round($urx * $plan_dbu) }] [expr { round($ury * $plan_dbu) }]
  dict set groups $band [odb::dbGroup_create $region $band]
}

set free 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] } {
    continue
  }
  set band [unit_band $unit_bands [$inst getName]]
  if { $band == "" } {
    incr free
    continue
  }
  [dict get $groups $band] addInst $inst
}

foreach { band group } $groups {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $plan_dbu / $plan_dbu }]
  }
  lassign [lindex [dict get $unit_bands $band] 0] llx lly urx ury
  set room [expr { ($urx - $llx) * ($ury - $lly) }]
  puts [format "band %-7s %6d cells %9.0f um2 in %9.0f um2 (%4.1f%%)" $band \
    [llength [$group getInsts]] $area $room [expr { 100.0 * $area / $room }]]
}
puts "band none    $free cells"
