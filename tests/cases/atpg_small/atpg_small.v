module atpg_small (
  clk,
  rst_n,
  scan_en,
  test_mode,
  scan_in,
  scan_out,
  sel,
  data_a,
  data_b,
  load_en,
  din,
  spare_in,
  select_out,
  match_out,
  ready_out
);

  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input sel;
  input data_a;
  input data_b;
  input load_en;
  input [1:0] din;
  input spare_in;
  output select_out;
  output match_out;
  output ready_out;

  wire tie_high;
  wire tie_low;
  wire scan_head;
  wire \reset_sync.stages[0] ;
  wire \reset_sync.stages[1] ;
  wire core_rst_n;
  wire load_enable;
  wire gated_clk;
  wire select;
  wire select_q;
  wire din_sum;
  wire din_carry;
  wire sum_q;
  wire count_next;
  wire count_q;
  wire status_next;
  wire status_q;
  wire sel_n;
  wire pick_a_n;
  wire pick_b_n;
  wire pick_both_n;
  wire test_mode_n;
  wire freeze;
  wire spare_n;

  // reset synchronizer, bypassed in test mode
  sky130_fd_sc_hd__conb_1 tie_cell (
    .HI(tie_high),
    .LO(tie_low)
  );
  sky130_fd_sc_hd__sdfrtp_1 \reset_sync.stages[0]$_DFF_PN0_  (
    .D(tie_high),
    .SCD(load_enable),
    .SCE(scan_en),
    .CLK(clk),
    .RESET_B(rst_n),
    .Q(\reset_sync.stages[0] )
  );
  sky130_fd_sc_hd__sdfrtp_1 \reset_sync.stages[1]$_DFF_PN0_  (
    .D(\reset_sync.stages[0] ),
    .SCD(select_q),
    .SCE(scan_en),
    .CLK(clk),
    .RESET_B(rst_n),
    .Q(\reset_sync.stages[1] )
  );
  sky130_fd_sc_hd__mux2_1 reset_bypass (
    .A0(\reset_sync.stages[1] ),
    .A1(rst_n),
    .S(test_mode),
    .X(core_rst_n)
  );

  // scan ports
  sky130_fd_sc_hd__buf_1 scan_in_buffer (
    .A(scan_in[0]),
    .X(scan_head)
  );
  sky130_fd_sc_hd__buf_1 scan_out_buffer (
    .A(status_q),
    .X(scan_out[0])
  );

  // load enable and clock gate
  sky130_fd_sc_hd__sdfrtp_1 \load_enable$_DFF_PN0_  (
    .D(load_en),
    .SCD(scan_head),
    .SCE(scan_en),
    .CLK(clk),
    .RESET_B(core_rst_n),
    .Q(load_enable)
  );
  sky130_fd_sc_hd__sdlclkp_1 clock_gate (
    .GATE(load_enable),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(gated_clk)
  );

  // select as a sum of products, with the consensus term pick_both that holds
  // select steady while sel changes
  sky130_fd_sc_hd__inv_1 sel_inv (
    .A(sel),
    .Y(sel_n)
  );
  sky130_fd_sc_hd__nand2_1 pick_a (
    .A(sel),
    .B(data_a),
    .Y(pick_a_n)
  );
  sky130_fd_sc_hd__nand2_1 pick_b (
    .A(sel_n),
    .B(data_b),
    .Y(pick_b_n)
  );
  sky130_fd_sc_hd__nand2_1 pick_both (
    .A(data_a),
    .B(data_b),
    .Y(pick_both_n)
  );
  sky130_fd_sc_hd__nand3_1 pick_merge (
    .A(pick_a_n),
    .B(pick_b_n),
    .C(pick_both_n),
    .Y(select)
  );
  sky130_fd_sc_hd__buf_1 select_buffer (
    .A(select),
    .X(select_out)
  );

  // gated registers
  sky130_fd_sc_hd__sdfrtp_1 \select_q$_DFF_PN0_  (
    .D(select),
    .SCD(\reset_sync.stages[0] ),
    .SCE(scan_en),
    .CLK(gated_clk),
    .RESET_B(core_rst_n),
    .Q(select_q)
  );
  sky130_fd_sc_hd__ha_1 din_adder (
    .A(din[0]),
    .B(din[1]),
    .SUM(din_sum),
    .COUT(din_carry)
  );
  sky130_fd_sc_hd__sdfxtp_1 \sum_q$_DFF_P_  (
    .D(din_sum),
    .SCD(\reset_sync.stages[1] ),
    .SCE(scan_en),
    .CLK(gated_clk),
    .Q(sum_q)
  );
  sky130_fd_sc_hd__xor2_1 match_xor (
    .A(select_q),
    .B(sum_q),
    .X(match_out)
  );

  // free-running registers
  sky130_fd_sc_hd__o21ai_1 count_logic (
    .A1(din[1]),
    .A2(status_q),
    .B1(load_enable),
    .Y(count_next)
  );
  sky130_fd_sc_hd__sdfxtp_1 \count_q$_DFF_P_  (
    .D(count_next),
    .SCD(sum_q),
    .SCE(scan_en),
    .CLK(clk),
    .Q(count_q)
  );
  sky130_fd_sc_hd__inv_1 test_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );
  sky130_fd_sc_hd__and2_1 freeze_gate (
    .A(load_en),
    .B(test_mode_n),
    .X(freeze)
  );
  sky130_fd_sc_hd__nor3_1 status_logic (
    .A(freeze),
    .B(sum_q),
    .C(tie_low),
    .Y(status_next)
  );
  sky130_fd_sc_hd__sdfstp_1 \status_q$_DFF_PN1_  (
    .D(status_next),
    .SCD(count_q),
    .SCE(scan_en),
    .CLK(clk),
    .SET_B(core_rst_n),
    .Q(status_q)
  );
  sky130_fd_sc_hd__nand2_1 ready_nand (
    .A(count_q),
    .B(status_q),
    .Y(ready_out)
  );

  // spare inverter, output left open
  sky130_fd_sc_hd__inv_1 spare_inv (
    .A(spare_in),
    .Y(spare_n)
  );

endmodule
