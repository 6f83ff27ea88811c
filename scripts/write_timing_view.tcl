set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS_$corner) {
  read_liberty $lib
}
read_db $::env(VIEW_DESIGN)
read_spef $::env(VIEW_SPEF_$corner)

# A driving cell at the inputs would count into every arc of the model, so
# the view is written from the hand-off constraints without it.
set source [open $::env(HANDOFF_SDC)]
set model_sdc [open $::env(VIEW_MODEL_SDC) w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $model_sdc $line
  }
}
close $source
close $model_sdc
read_sdc $::env(VIEW_MODEL_SDC)

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

write_timing_model -library_name cathode_readout_$corner $::env(VIEW_LIB)

# the library's comment carries the caveat of the SRAM view
set view [open $::env(VIEW_LIB)]
set text [read $view]
close $view
set note "SRAM paths rest on the typical SRAM view, derated by 10%, at every corner, and are estimates."
if {[regsub {comment : "[^"]*";} $text "comment : \"$note\";" text] != 1} {
  puts stderr "write_timing_view: no library comment in $::env(VIEW_LIB)"
  exit 1
}
set view [open $::env(VIEW_LIB) w]
puts -nonewline $view $text
close $view
