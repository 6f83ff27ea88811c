read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# cells as they stand after the scan swap, macros apart
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  if { [regsub {__(e?df)} [$master getName] {__s\1} twin_name] } {
    set twin [$db findMaster $twin_name]
    if { $twin != "NULL" } {
      set master $twin
    }
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

# tap share of the row area, measured on a trial core
set site [[lindex [$db getLibs] 0] findSite unithd]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
initialize_floorplan -die_area {0 0 1000 1000} -core_area {10.12 10.88 989.9 989.52} -site unithd
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME)
set tap_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + [master_area [$inst getMaster]] }]
  }
}
set trial [$block getCoreArea]
set tap_share [expr { $tap_area / ([$trial dx] * [$trial dy] / $dbu / $dbu) }]

# core area for the start utilization, taps counted on the rows beside the macros
set target [expr { $::env(START_UTILIZATION) / 100.0 }]
set core_area [expr { ($cell_area + $macro_area * (1.0 - $tap_share)) / ($target - $tap_share) }]

# die of the given aspect around the core, snapped to sites and rows
set margin_x [expr { 22 * $site_width }]
set margin_y [expr { 4 * $row_height }]
set aspect $::env(DIE_ASPECT)
set b [expr { -(2.0 * $aspect * $margin_x + 2.0 * $margin_y) }]
set c [expr { 4.0 * $margin_x * $margin_y - $core_area }]
set die_width [expr { (-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect) }]
set sites [expr { round(($die_width - 2.0 * $margin_x) / $site_width) }]
set die_width [expr { $sites * $site_width + 2.0 * $margin_x }]
set die_height [expr { $aspect * $die_width }]
set rows [expr { int(($die_height - 2.0 * $margin_y) / $row_height) }]
set core_width [expr { $sites * $site_width }]
set core_height [expr { $rows * $row_height }]

# outline B gives up a tenth of the area left for cells, as a full-height east strip
set strip [expr { 0.1 * ($core_width * $core_height - $macro_area) / $core_height }]
set strip [expr { ceil($strip / $site_width) * $site_width }]

set utilization [expr { 100.0 * ($cell_area + $macro_area + $tap_share * ($core_width * $core_height - $macro_area)) / ($core_width * $core_height) }]
puts [format "cells %.0f um2, macros %.0f um2, tap share %.4f" $cell_area $macro_area $tap_share]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, east strip %.2f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $strip $utilization]

set out [open $::env(OUTLINE_FILE) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
puts $out [format "export EAST_STRIP = %.3f" $strip]
close $out
