`timescale 1ns / 1ps

module pattern_tb;

  logic clk = 1'b0;
  logic aclk;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic [47:0] fe0_data = '0;
  logic [47:0] fe1_data = '0;
  logic [47:0] fe2_data = '0;
  logic [47:0] fe3_data = '0;
  logic [47:0] fe4_data = '0;
  logic fe0_valid = 1'b0;
  logic fe1_valid = 1'b0;
  logic fe2_valid = 1'b0;
  logic fe3_valid = 1'b0;
  logic fe4_valid = 1'b0;
  wire fe0_req, fe1_req, fe2_req, fe3_req, fe4_req;
  logic [31:0] tc_data = '0;
  logic tc_valid = 1'b0;
  logic [11:0] l1a_bx = '0;
  logic [23:0] l1a_evn = '0;
  logic l1a_valid = 1'b0;
  wire [63:0] ser_data;
  wire ser_valid, ser_last;
  logic ser_ready = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  // one tester clock drives both clock ports
  assign aclk = clk;

  cathode_readout dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe0_data      (fe0_data),
    .fe0_valid     (fe0_valid),
    .fe0_req       (fe0_req),
    .fe1_data      (fe1_data),
    .fe1_valid     (fe1_valid),
    .fe1_req       (fe1_req),
    .fe2_data      (fe2_data),
    .fe2_valid     (fe2_valid),
    .fe2_req       (fe2_req),
    .fe3_data      (fe3_data),
    .fe3_valid     (fe3_valid),
    .fe3_req       (fe3_req),
    .fe4_data      (fe4_data),
    .fe4_valid     (fe4_valid),
    .fe4_req       (fe4_req),
    .tc_data       (tc_data),
    .tc_valid      (tc_valid),
    .l1a_bx        (l1a_bx),
    .l1a_evn       (l1a_evn),
    .l1a_valid     (l1a_valid),
    .ser_data      (ser_data),
    .ser_valid     (ser_valid),
    .ser_last      (ser_last),
    .ser_ready     (ser_ready),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  `include "bench_sizes.svh"

  // a force follows its right-hand side, so both must be static
  logic fault_value;
  logic load_clock;
  logic [0:CELLS-1] parallel_load;

  `include "bench.svh"

`ifdef PARALLEL_LOAD
  localparam bit PARALLEL_BUILD = 1'b1;
`else
  localparam bit PARALLEL_BUILD = 1'b0;
`endif

  localparam int CHAIN = 0;
  localparam int CAPTURE = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_AXI = 3;
  localparam int RESET_BOTH = 4;

  logic [3:0] kinds [PATTERNS];
  logic [0:CELLS-1] loads [PATTERNS];
  logic [0:CELLS-1] unloads [PATTERNS];
  logic [0:INPUTS-1] forces [PATTERNS];
  logic [0:OUTPUTS-1] measures [PATTERNS];

  bit fault_mode;
  int fault_index = -1;
  int max_reports = 10;
  longint compared;
  longint masked;
  longint wrong;
  longint unknown;
  int reports;
  int detected_pattern = -1;
  int applied;

  localparam int AT_CELL = 0;
  localparam int AT_OUTPUT = 1;
  localparam int AT_SCAN_OUT = 2;
  localparam int AT_LOAD = 3;

  function automatic string cell_text(int index);
    for (int chain = CHAINS - 1; chain >= 0; chain--) begin
      if (index >= CHAIN_OFFSET[chain]) begin
        return $sformatf("cell %0d (chain %0d position %0d, %s)", index, chain, index - CHAIN_OFFSET[chain],
                         cell_name(index));
      end
    end
    return $sformatf("cell %0d", index);
  endfunction

  function automatic string place_text(int place, int index, int chain, int cycle);
    case (place)
      AT_OUTPUT: return $sformatf("output %s", output_name(index));
      AT_SCAN_OUT: return $sformatf("scan_out[%0d] shift %0d, %s", chain, cycle, cell_text(index));
      AT_LOAD: return $sformatf("parallel load of %s", cell_text(index));
      default: return cell_text(index);
    endcase
  endfunction

  // One expected bit against its observed value. An expected x is masked.
  function automatic void check_bit(logic expected, logic observed, int pattern, int place, int index,
                                    int chain = 0, int cycle = 0);
    if ($isunknown(expected)) begin
      masked++;
      return;
    end
    compared++;
    if ($isunknown(observed)) begin
      unknown++;
    end else if (observed !== expected) begin
      wrong++;
      if (detected_pattern < 0) begin
        detected_pattern = pattern;
      end
    end else begin
      return;
    end
    reports++;
    if (reports <= max_reports) begin
      $display("mismatch: pattern %0d %s: %b, expected %b", pattern, place_text(place, index, chain, cycle),
               observed, expected);
    end
  endfunction

  task automatic inject_fault();
    if (fault_index >= 0) begin
      force_fault(fault_index);
    end
  endtask

  // Shift cycle: scan_in at 0 ns, scan_out strobed at 15 ns, clock at 20 ns.
  // Loading pattern load_pattern and unloading unload_pattern, either may be -1.
  task automatic shift_chains(int load_pattern, int unload_pattern);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      clk = 1'b0;
      scan_en = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        int scan_cell;
        position = LONGEST - 1 - cycle;
        scan_cell = CHAIN_OFFSET[chain] + position;
        if (load_pattern >= 0 && position < CHAIN_LENGTH[chain]) begin
          scan_in[chain] = loads[load_pattern][scan_cell] ^ CELL_INVERT[scan_cell];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      #15;
      if (unload_pattern >= 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int position;
          int scan_cell;
          position = CHAIN_LENGTH[chain] - 1 - cycle;
          if (position >= 0) begin
            scan_cell = CHAIN_OFFSET[chain] + position;
            check_bit(unloads[unload_pattern][scan_cell] ^ CELL_INVERT[scan_cell] ^ CHAIN_OUTPUT_INVERT[chain],
                      scan_out[chain], unload_pattern, AT_SCAN_OUT, scan_cell, chain, cycle);
          end
        end
      end
      #5;
      clk = 1'b1;
      #20;
    end
  endtask

  // Parallel load: every scan cell's scan data, scan enable and clock pins are
  // forced for one clock pulse of their own and then released. The tester
  // clock stays low, so nothing else is clocked.
  task automatic load_cells(int pattern);
    logic [0:CELLS-1] loaded;
    clk = 1'b0;
    scan_en = 1'b1;
    parallel_load = loads[pattern];
    load_clock = 1'b0;
    force_scan_data();
    #20;
    load_clock = 1'b1;
    #10;
    release_scan_data();
    inject_fault();
    if (!fault_mode) begin
      loaded = cell_values();
    end
    if (!fault_mode && loaded !== loads[pattern]) begin
      longint counted;
      counted = compared;
      for (int scan_cell = 0; scan_cell < CELLS; scan_cell++) begin
        check_bit(loads[pattern][scan_cell], loaded[scan_cell], pattern, AT_LOAD, scan_cell);
      end
      compared = counted;
    end
    #10;
  endtask

  task automatic capture(int pattern);
    logic [0:OUTPUTS-1] observed;
    clk = 1'b0;
    scan_en = 1'b0;
    apply_inputs(forces[pattern]);
    if (kinds[pattern] == CAPTURE) begin
      #15;
      observed = observed_outputs();
      for (int index = 0; index < OUTPUTS; index++) begin
        check_bit(measures[pattern][index], observed[index], pattern, AT_OUTPUT, index);
      end
      #5;
      clk = 1'b1;
      #20;
    end else begin
      #10;
      rst_n = !(kinds[pattern] inside {RESET_CORE, RESET_BOTH});
      aresetn = !(kinds[pattern] inside {RESET_AXI, RESET_BOTH});
      #20;
      rst_n = 1'b1;
      aresetn = 1'b1;
      #10;
    end
  endtask

  // Bit by bit only where the whole vector shows a difference: x in the
  // expected values is masked, x in the observed ones is unknown.
  task automatic compare_cells(int pattern);
    logic [0:CELLS-1] observed;
    logic [0:CELLS-1] difference;
    int masks;
    observed = cell_values();
    difference = unloads[pattern] ^ observed;
    masks = $countbits(unloads[pattern], 'x, 'z);
    if ($countbits(difference, '1) == 0 && $countbits(difference, 'x, 'z) == masks) begin
      masked += masks;
      compared += CELLS - masks;
      return;
    end
    for (int scan_cell = 0; scan_cell < CELLS; scan_cell++) begin
      check_bit(unloads[pattern][scan_cell], observed[scan_cell], pattern, AT_CELL, scan_cell);
    end
  endtask

  task automatic finish_run();
    if (fault_mode) begin
      if (detected_pattern >= 0) begin
        $display("FAULT DETECTED %0d (%0d wrong, %0d unknown bits)", detected_pattern, wrong, unknown);
      end else begin
        $display("FAULT NOT DETECTED (%0d wrong, %0d unknown bits)", wrong, unknown);
      end
      $finish;
    end
    if (wrong == 0 && unknown == 0 && applied > 0) begin
      $display("PATTERNS PASS: %0d patterns, %0d bits compared, %0d masked", applied, compared, masked);
      $finish;
    end
    $display("PATTERNS FAIL: %0d wrong, %0d unknown", wrong, unknown);
    $fatal(1);
  endtask

  initial begin
    string data;
    string fault_cell;
    string pin;
    int serial_first;
    int serial_last;
    int select_first;
    int select_last;
    int skip_first;
    int skip_last;
    int run [$];
    bit serial [];
    bit chain_only;
    bit no_chain;
    int pending;

    if (!$value$plusargs("bench_data=%s", data)) begin
      $fatal(1, "PATTERNS FAIL: no +bench_data folder");
    end
    $readmemh({data, "/kinds.mem"}, kinds);
    $readmemb({data, "/loads.mem"}, loads);
    $readmemb({data, "/unloads.mem"}, unloads);
    $readmemb({data, "/forces.mem"}, forces);
    $readmemb({data, "/measures.mem"}, measures);
    if ($isunknown(kinds[PATTERNS-1]) || $isunknown(loads[PATTERNS-1]) || $isunknown(forces[PATTERNS-1])) begin
      $fatal(1, "PATTERNS FAIL: the pattern memories in %s are incomplete", data);
    end

    if (!$value$plusargs("serial_first=%d", serial_first)) serial_first = 0;
    if (!$value$plusargs("serial_last=%d", serial_last)) serial_last = 0;
    if (!$value$plusargs("select_first=%d", select_first)) select_first = PATTERNS;
    if (!$value$plusargs("select_last=%d", select_last)) select_last = 0;
    if (!$value$plusargs("skip_first=%d", skip_first)) skip_first = 0;
    if (!$value$plusargs("skip_last=%d", skip_last)) skip_last = 0;
    void'($value$plusargs("max_reports=%d", max_reports));

    fault_mode = $test$plusargs("fault_mode");
    if ($value$plusargs("fault_instance=%s", fault_cell)) begin
      int value;
      if (!$value$plusargs("fault_pin=%s", pin) || !$value$plusargs("fault_value=%d", value) || value > 1) begin
        $fatal(1, "FAULT: +fault_instance needs +fault_pin and +fault_value=0|1");
      end
      fault_index = fault_site(fault_cell, pin);
      if (fault_index < 0) begin
        $fatal(1, "FAULT: %s pin %s is no fault site of this build", fault_cell, pin);
      end
      fault_mode = 1'b1;
      fault_value = 1'(value);
      $display("fault: %s pin %s stuck at %0d", fault_cell, pin, value);
    end

    chain_only = $test$plusargs("chain_only");
    no_chain = $test$plusargs("no_chain");
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      if ((pattern < select_first || pattern >= PATTERNS - select_last) &&
          pattern >= skip_first && pattern < PATTERNS - skip_last &&
          !(chain_only && kinds[pattern] != CHAIN) && !(no_chain && kinds[pattern] == CHAIN)) begin
        run.push_back(pattern);
      end
    end
    serial = new[run.size()];

    foreach (run[index]) begin
      serial[index] = index < serial_first || index >= run.size() - serial_last ||
                      (fault_mode && kinds[run[index]] == CHAIN);
      if (!serial[index] && !PARALLEL_BUILD) begin
        $fatal(1, "PATTERNS FAIL: pattern %0d is to load in parallel, which this build cannot", run[index]);
      end
    end

    // In the chain run the fault appears once the first chain pattern is in, as
    // the fault simulator takes it: before that every cell holds an unknown
    // power-up value, which a stopped clock would keep for ever.
    if (!chain_only) begin
      inject_fault();
    end
    pending = -1;
    foreach (run[index]) begin
      int pattern;
      pattern = run[index];
      if (serial[index]) begin
        shift_chains(pattern, pending);
        if (chain_only && index == 0) begin
          inject_fault();
        end
      end else begin
        if (pending >= 0) begin
          shift_chains(-1, pending);
        end
        load_cells(pattern);
      end
      pending = -1;
      if (fault_mode && detected_pattern >= 0) begin
        finish_run();
      end
      if (kinds[pattern] != CHAIN) begin
        capture(pattern);
      end
      if (serial[index]) begin
        pending = pattern;
      end else begin
        compare_cells(pattern);
      end
      applied++;
      if (fault_mode && detected_pattern >= 0) begin
        finish_run();
      end
    end
    if (pending >= 0) begin
      shift_chains(-1, pending);
    end
    finish_run();
  end

endmodule
