`timescale 1ns / 1ps

module reset_states_tb;

  localparam real CLK_PERIOD = 12.475;
  localparam real ACLK_PERIOD = 24.95;
  localparam int CORE_RESET_CYCLES = 2048;
  localparam int IDLE_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'h43524231;
  localparam logic [31:0] CONTROL_RESET = 32'h0000001F;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n;
  logic aresetn;

  logic fe0_req, fe1_req, fe2_req, fe3_req, fe4_req;
  logic [63:0] ser_data;
  logic ser_valid, ser_last;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [7:0] scan_out;

  // functional mode, every data input idle and known
  cathode_readout dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .ser_ready     (1'b1),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(ACLK_PERIOD / 2) aclk = ~aclk;
  end

  wire [16:0] control = {fe0_req, fe1_req, fe2_req, fe3_req, fe4_req, ser_valid, ser_last,
                         s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
                         s_axi_arready, s_axi_rresp, s_axi_rvalid};

  // control outputs, from the fourth edge of reset on
  int errors = 0;
  int checked = 0;
  bit watching = 1'b0;

  always @(negedge clk) begin
    if (watching) begin
      checked++;
      if ($isunknown(control)) begin
        errors++;
        if (errors <= 10) begin
          $display("%t: unknown control output: fe_req %b%b%b%b%b ser_valid %b ser_last %b awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b",
                   $time, fe0_req, fe1_req, fe2_req, fe3_req, fe4_req, ser_valid, ser_last,
                   s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rresp, s_axi_rvalid);
        end
      end
    end
  end

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected);
    int cycles;
    @(posedge aclk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    cycles = 0;
    do begin
      @(posedge aclk);
      cycles++;
    end while (!s_axi_arready && cycles < 100);
    s_axi_arvalid <= 1'b0;
    while (s_axi_rvalid !== 1'b1 && cycles < 200) begin
      @(posedge aclk);
      cycles++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      errors++;
      $display("read of 0x%03h: no response", address);
    end else if (s_axi_rresp !== 2'b00 || s_axi_rdata !== expected) begin
      errors++;
      $display("read of 0x%03h: response %b data %h, expected OKAY and %h", address, s_axi_rresp, s_axi_rdata, expected);
    end
    @(posedge aclk);
    s_axi_rready <= 1'b0;
  endtask

  // both resets from power-up, released apart and off the clock edges
  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (4) @(posedge clk);
    watching = 1'b1;
    repeat (20) @(posedge aclk);
    #1.7;
    aresetn = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #4.3;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    read_register(12'h000, ID_VALUE);
    read_register(12'h004, CONTROL_RESET);
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("reset states: %0d cycles checked", checked);
    if (errors == 0) begin
      $display("RESET STATES PASS");
    end else begin
      $error("RESET STATES FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
