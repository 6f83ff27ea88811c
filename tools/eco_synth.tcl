lassign $argv source top out
file mkdir $out

read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# only the kinds of a spare cluster
set spare_cells {
  sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__a21oi_1
  sky130_fd_sc_hd__o21ai_1 sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__dfrtp_1
}
set barred {}
foreach cell [get_lib_cells *] {
  if {[lsearch -exact $spare_cells [get_name $cell]] < 0} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred
set_port_buffer -none

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $source
link_design
synthesize -goal area

write_netlist -noattr $out/$top.v
report_cell_usage -flat > $out/cells.rpt
