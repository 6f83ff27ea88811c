# clocks
# the tester pulses both clock ports once per 40 ns cycle, high from 20 to 40 ns
create_clock -name clk -period 40.0 -waveform {20.0 40.0} [get_ports clk]
create_clock -name aclk -period 40.0 -waveform {20.0 40.0} [get_ports aclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode bypasses the reset synchronizers and stages and deselects the SRAMs
set_case_analysis 1 [get_ports test_mode]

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

# Every port delay counts from the tester's clock at the clock port, not from a
# register, since the tester applies and strobes against its own edge.

# scan ports
# scan_en is low for this cycle alone, so its fall before the capture edge and
# its rise before the next shift edge are timed like any other input
set_input_delay -clock clk -min 20.0 [get_ports {scan_in* scan_en}]
set_input_delay -clock clk -max 20.0 [get_ports {scan_in* scan_en}]
set_output_delay -clock clk -min 5.0 [get_ports scan_out*]
set_output_delay -clock clk -max 5.0 [get_ports scan_out*]

# functional ports
# inputs change at 0 ns, 20 ns after the last shift edge and before the capture
# edge, and outputs are strobed at 15 ns, 5 ns before the capture edge
set core_inputs [get_ports {fe*_data* fe*_valid tc_* l1a_* ser_ready}]
set core_outputs [get_ports {fe*_req ser_data* ser_valid ser_last}]
set_input_delay -clock clk -min 20.0 $core_inputs
set_input_delay -clock clk -max 20.0 $core_inputs
set_output_delay -clock clk -min 5.0 $core_outputs
set_output_delay -clock clk -max 5.0 $core_outputs

set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay -clock aclk -min 20.0 $axi_inputs
set_input_delay -clock aclk -max 20.0 $axi_inputs
set_output_delay -clock aclk -min 5.0 $axi_outputs
set_output_delay -clock aclk -max 5.0 $axi_outputs

# resets
# With test_mode high, rst_n and aresetn reach every register clear directly.
# They stay high in a clocked capture. A reset pattern pulls them low from 10 to
# 30 ns of a cycle without a clock pulse, and the next shift edge follows the
# release by 30 ns. The release is placed 10 ns after the missing edge at 20 ns,
# so recovery is checked against the next edge exactly, and removal against the
# missing edge, 40 ns later than the last real one. The assertion is placed
# there too, 20 ns late, which only leaves its clearing less time to settle.
set_input_delay -clock clk -min 10.0 [get_ports rst_n]
set_input_delay -clock clk -max 10.0 [get_ports rst_n]
set_input_delay -clock aclk -min 10.0 [get_ports aresetn]
set_input_delay -clock aclk -max 10.0 [get_ports aresetn]
