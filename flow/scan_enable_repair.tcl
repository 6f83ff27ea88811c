# The constraints hold scan_en constant, which hides its buffer tree from
# repair, so the tree is repaired with the shift enable free. It is then held,
# or timing repair would take its buffers out again. The port's own net is
# left free, so that this and later repair can buffer it.
proc scan_enable_tree { net } {
  set tree {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend tree $cell $output {*}[scan_enable_tree $output]
    }
  }
  return $tree
}

set scan_enable [get_nets -of_objects [get_ports scan_en]]
set tree [scan_enable_tree $scan_enable]
if { $tree != {} } {
  unset_dont_touch $tree
}
# the port's net was held since placement and reaches buffers across the die
unset_dont_touch $scan_enable
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_dont_touch [scan_enable_tree $scan_enable]

# the case analysis comes back with the constraints, read as after the tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
