if { [file extension $::env(VIEW_DESIGN)] == ".def" } {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(VIEW_DESIGN)
} else {
  read_db $::env(VIEW_DESIGN)
}

# Cut resistances are the kit's typical figures (its r+c models), since the
# technology LEF gives none and the extraction would otherwise take them as zero.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
