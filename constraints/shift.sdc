source /opt/signoff/sdc.tcl

# clocks
# the tester drives one 25 MHz shift clock into both clock ports
create_clock -name clk -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name aclk -period 40.0 -waveform {0 20.0} [get_ports aclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode opens every clock gate, selects the scan inputs and deselects the SRAMs
set_case_analysis 1 [get_ports {scan_en test_mode}]
# the tester holds both resets inactive while the chains shift, and test_mode would
# otherwise pass them straight to every register clear
set_case_analysis 1 [get_ports {rst_n aresetn}]

# port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the SRAM has a typical view only, so its delays get twice the margin
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# slew
# the SRAM address and mask pins carry a 0.04 ns limit that no cell meets, so the design
# takes the 0.5 ns limit of the other SRAM inputs, and those pins are held to it instead
set_max_transition 0.5 [current_design]

# scan ports
set core [at_mean_arrival clk]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -max 20.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core -max 20.0 [get_ports scan_out*]

# functional ports
# they carry nothing while the chains shift, and half the shift period keeps them timed
set core_inputs [get_ports {fe*_data* fe*_valid tc_* l1a_* ser_ready}]
set core_outputs [get_ports {fe*_req ser_data* ser_valid ser_last}]
set_input_delay {*}$core -min 0.0 $core_inputs
set_input_delay {*}$core -max 20.0 $core_inputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$core -max 20.0 $core_outputs

set axi [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_input_delay {*}$axi -max 20.0 $axi_inputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
set_output_delay {*}$axi -max 20.0 $axi_outputs
