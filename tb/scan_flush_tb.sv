`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;

  logic shift_clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic fe0_req, fe1_req, fe2_req, fe3_req, fe4_req;
  logic [63:0] ser_data;
  logic ser_valid, ser_last;
  logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic [1:0] s_axi_bresp, s_axi_rresp;
  logic [31:0] s_axi_rdata;

  // shift mode: one tester clock on both clock ports, resets held inactive
  cathode_readout dut (
    .clk           (shift_clock),
    .rst_n         (1'b1),
    .fe0_data      ('0),
    .fe0_valid     (1'b0),
    .fe0_req       (fe0_req),
    .fe1_data      ('0),
    .fe1_valid     (1'b0),
    .fe1_req       (fe1_req),
    .fe2_data      ('0),
    .fe2_valid     (1'b0),
    .fe2_req       (fe2_req),
    .fe3_data      ('0),
    .fe3_valid     (1'b0),
    .fe3_req       (fe3_req),
    .fe4_data      ('0),
    .fe4_valid     (1'b0),
    .fe4_req       (fe4_req),
    .tc_data       ('0),
    .tc_valid      (1'b0),
    .l1a_bx        ('0),
    .l1a_evn       ('0),
    .l1a_valid     (1'b0),
    .ser_data      (ser_data),
    .ser_valid     (ser_valid),
    .ser_last      (ser_last),
    .ser_ready     (1'b0),
    .aclk          (shift_clock),
    .aresetn       (1'b1),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );

  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int shortest;
  int errors;
  int unknown;

  initial begin
    longest = 0;
    shortest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] <= 0) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        $fatal(1, "SCAN FAIL: no polarity for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      if (shortest == 0 || length[chain] < shortest) begin
        shortest = length[chain];
      end
    end
  end

  // Each cycle a random bit goes into every chain on the falling edge, and the
  // chain's output is read on the same edge. Once a chain has shifted its own
  // length, its output must repeat its input of exactly that many cycles ago.
  bit history [CHAINS][$];
  int cycle = 0;
  int total_cycles;

  initial begin
    errors = 0;
    unknown = 0;
    #1;
    total_cycles = 3 * longest + 64;
    repeat (total_cycles) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          bit expected;
          expected = history[chain][cycle - length[chain]] ^ invert[chain];
          if ($isunknown(scan_out[chain])) begin
            unknown++;
            if (unknown <= 10) begin
              $display("chain %0d: output unknown at cycle %0d", chain, cycle);
            end
          end else if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d: output %b at cycle %0d, expected %b", chain, scan_out[chain], cycle, expected);
            end
          end
        end
        history[chain].push_back(1'($urandom));
        scan_in[chain] = history[chain][cycle];
      end
      cycle++;
    end

    $display("scan shift: %0d cycles at %.1f ns, chains of %0d to %0d flops", total_cycles, SHIFT_PERIOD,
             shortest, longest);
    if (errors == 0 && unknown == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d wrong and %0d unknown bits at the scan outputs", errors, unknown);
    end
    $finish;
  end

endmodule
