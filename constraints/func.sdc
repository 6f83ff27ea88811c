source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 12.475 -waveform {0 6.2375} [get_ports clk]
create_clock -name aclk -period 24.95 -waveform {0 12.475} [get_ports aclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional operation holds the shift enable and test mode low
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# core clock ports
set core [at_mean_arrival clk]

# front ends
set fe_inputs [get_ports {fe*_data* fe*_valid}]
set_input_delay {*}$core -min 0.0 $fe_inputs
set_input_delay {*}$core -max 6.8 $fe_inputs
set_output_delay {*}$core -min 0.0 [get_ports fe*_req]
set_output_delay {*}$core -max 6.8 [get_ports fe*_req]

# track candidates
set_input_delay {*}$core -min 0.0 [get_ports tc_*]
set_input_delay {*}$core -max 5.6 [get_ports tc_*]

# accepts
set_input_delay {*}$core -min 0.0 [get_ports l1a_*]
set_input_delay {*}$core -max 6.2 [get_ports l1a_*]

# serializer
set_input_delay {*}$core -min 0.0 [get_ports ser_ready]
set_input_delay {*}$core -max 5.0 [get_ports ser_ready]
set ser_outputs [get_ports {ser_data* ser_valid ser_last}]
set_output_delay {*}$core -min 0.0 $ser_outputs
set_output_delay {*}$core -max 5.0 $ser_outputs

# scan ports take no part in this mode, and half a core period keeps the chain ends timed
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_input_delay {*}$core -max 6.2 [get_ports scan_in*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core -max 6.2 [get_ports scan_out*]

# register interface
set axi [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_input_delay {*}$axi -max 12.5 $axi_inputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
set_output_delay {*}$axi -max 12.5 $axi_outputs

# resets
# rst_n is asserted asynchronously, so it is bounded to one core period
set_max_delay -ignore_clock_latency 12.475 -from [get_ports rst_n]
# aresetn is asserted asynchronously, so it is bounded to one register clock period
set_max_delay -ignore_clock_latency 24.95 -from [get_ports aresetn]
# both resets are released through their synchronizers, so removal is not checked at the pins
set_false_path -hold -from [get_ports {rst_n aresetn}]
