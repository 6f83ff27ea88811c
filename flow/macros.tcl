source $::env(LAYOUT_DIR)/plan.tcl

# Low halves stand in the west column as drawn and high halves in the east
# column mirrored, so that both read ports face the spine.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {group\\?\[(\d+)\\?\]\.bank\.(low|high)_half\.} $name -> group half] } {
    utl::error FLW 920 "macro $name belongs to no bank half"
  }
  if { $half == "low" } {
    place_macro -macro_name $name -location [list $low_x [lindex $row_y $group]] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $high_x [lindex $row_y $group]] -orientation MY -exact
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if { $placed != 10 } {
  utl::error FLW 921 "found $placed macros of $::env(SRAM_MASTER), expected 10"
}

# Soft blockages keep global placement out of the outer mouths of the
# channels, where wires into the channels crowd.
set mouth 40.0
for { set group 0 } { $group < 4 } { incr group } {
  set bottom [expr { [lindex $row_y $group] + $sram_height }]
  set top [lindex $row_y [expr { $group + 1 }]]
  foreach { left right } [list $low_x [expr { $low_x + $mouth }] \
                             [expr { $high_x + $sram_width - $mouth }] [expr { $high_x + $sram_width }]] {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
      [expr { round($left * $plan_dbu) }] [expr { round($bottom * $plan_dbu) }] \
      [expr { round($right * $plan_dbu) }] [expr { round($top * $plan_dbu) }]]
    $blockage setSoft
  }
}
