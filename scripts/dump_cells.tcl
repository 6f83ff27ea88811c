# instance, master, area and kind of every cell of one database
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(DUMP_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set kind [$master getType]
  if { [$master isBlock] } {
    set kind MACRO
  }
  puts $out [format "%s %s %.4f %s" [$inst getName] [$master getName] $area $kind]
}
close $out
