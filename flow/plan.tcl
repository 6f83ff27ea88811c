set plan_block [ord::get_db_block]
set plan_dbu [$plan_block getDbUnitsPerMicron]

proc to_microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc on_grid { value step } {
  return [expr { round($value / $step) * $step }]
}

# core and die
set plan_die [$plan_block getDieArea]
set die_width [to_microns [$plan_die dx]]
set die_height [to_microns [$plan_die dy]]
set plan_core [$plan_block getCoreArea]
set core_llx [to_microns [$plan_core xMin]]
set core_lly [to_microns [$plan_core yMin]]
set core_urx [to_microns [$plan_core xMax]]
set core_ury [to_microns [$plan_core yMax]]
set core_mid_y [expr { ($core_lly + $core_ury) / 2.0 }]

# outline B keeps everything west of its east edge
set b_core_urx [expr { $core_urx - $::env(EAST_STRIP) }]

# macro field: two columns of five with the read spine between them, centred
# across outline B's core
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [to_microns [$sram getWidth]]
set sram_height [to_microns [$sram getHeight]]
set spine $::env(SPINE_WIDTH)
set field_width [expr { 2.0 * $sram_width + $spine }]
set low_x [on_grid [expr { ($core_llx + $b_core_urx - $field_width) / 2.0 }] 0.46]
set high_x [expr { $low_x + $sram_width + $spine }]
set spine_x [expr { $low_x + $sram_width + $spine / 2.0 }]

# Rows are centred so that the channel between groups 2 and 3 lies at mid
# height, where the clock enters. Each top edge then sits 0.8 um above a
# multiple of 6.9 um, the offset that routed cleanly beside these macros.
set row_pitch $::env(ROW_PITCH)
set channel_height [expr { $row_pitch - $sram_height }]
set row0_y [expr { $core_mid_y - 2.0 * $row_pitch - $sram_height - $channel_height / 2.0 }]
set row0_top [expr { 6.9 * round(($row0_y + $sram_height - 0.8) / 6.9) + 0.8 }]
set row0_y [expr { $row0_top - $sram_height }]
set row_y {}
for { set group 0 } { $group < 5 } { incr group } {
  lappend row_y [expr { $row0_y + $group * $row_pitch }]
}
set clock_channel_y [expr { [lindex $row_y 2] + $sram_height + $channel_height / 2.0 }]

# unit bands
# Each band is a box and the pattern of the instance names of its units. A
# bank's band is the lower half of the channel above its row, round the read
# pins, and a lane's is the west strip beside its row and half of each channel.
# The frame builder's sequencer stands in the north band beside the accept
# queue, whose head it pops without a register, and its output stage at the
# south pins, where ser_ready acts on it directly (place_a_bands_1 in
# runs/placement_a.rst).
set field_top [expr { [lindex $row_y 4] + $sram_height }]
set field_east [expr { $high_x + $sram_width }]
set west_band_edge [expr { $low_x - $::env(MACRO_HALO) }]
set unit_bands {}
dict set unit_bands north [list \
  [list $core_llx [expr { $field_top + $channel_height / 2.0 }] [expr { $field_east + $::env(MACRO_HALO) }] $core_ury] \
  {^(history|candidates|accepts|frames)\.}]
dict set unit_bands east [list \
  [list [expr { $field_east + $::env(MACRO_HALO) }] $row0_y $b_core_urx $core_ury] \
  {^registers\.}]
# The top's own cells are the OR of the five banks' read data, which belongs
# on the read spine between the columns.
dict set unit_bands spine [list \
  [list [expr { $spine_x - $spine / 2.0 + $::env(MACRO_HALO) }] $row0_y \
    [expr { $spine_x + $spine / 2.0 - $::env(MACRO_HALO) }] $field_top] \
  {^\\?_[0-9]+_$}]
dict set unit_bands south [list \
  [list $core_llx $core_lly $b_core_urx [expr { $row0_y - $::env(MACRO_HALO) }]] \
  {^outputs\.}]
for { set group 0 } { $group < 5 } { incr group } {
  set bottom [lindex $row_y $group]
  set top [expr { $bottom + $sram_height }]
  if { $group > 0 } {
    set bottom [expr { $bottom - $channel_height / 2.0 }]
  }
  dict set unit_bands lane_$group [list \
    [list $core_llx $bottom $west_band_edge [expr { $top + $channel_height / 2.0 }]] \
    "^\\\\?group\\\\?\\\[$group\\\\?\\\]\\.lane\\."]
  dict set unit_bands bank_$group [list \
    [list [expr { $spine_x - $spine / 2.0 - 560.0 }] [expr { $top + $::env(MACRO_HALO) }] \
      [expr { $spine_x + $spine / 2.0 + 560.0 }] [expr { $top + $channel_height / 2.0 }]] \
    "^\\\\?group\\\\?\\\[$group\\\\?\\\]\\.bank\\."]
}

# band of an instance name, or an empty string
proc unit_band { bands name } {
  foreach { band entry } $bands {
    if { [regexp [lindex $entry 1] $name] } {
      return $band
    }
  }
  return ""
}
