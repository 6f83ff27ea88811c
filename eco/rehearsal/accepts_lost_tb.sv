`timescale 1ns/1ps

module accepts_lost_tb;

  localparam real PERIOD_NS = 12.475;
  localparam int RST_MIN_CYCLES = 2048;
  localparam int ARST_MIN_CYCLES = 4;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int SWEEP_MARGIN = 5;
  localparam int MIN_CHECKS = 1000;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] WINDOW = 12'h008;
  localparam logic [11:0] HISTORY_TIMEOUT = 12'h00C;
  localparam logic [11:0] QUALITY_MIN = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] ACCEPTS = 12'h02C;
  localparam logic [11:0] ACCEPTS_DROPPED = 12'h030;
  localparam logic [31:0] BLOCK_ID = 32'h4352_4231;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic arst_n = 1'b0;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  logic [4:0]  cfg_group_enable;
  logic [7:0]  cfg_window_before;
  logic [7:0]  cfg_window_after;
  logic [11:0] cfg_timeout;
  logic [3:0]  cfg_quality_min;

  logic [4:0]  lane_recovery = '0;
  logic [4:0]  queue_count = '0;
  logic [14:0] slot_free = '0;
  logic        count_dropped = 1'b0;

  control_registers dut (
    .aclk(aclk),
    .arst_n(arst_n),
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .cfg_group_enable(cfg_group_enable),
    .cfg_window_before(cfg_window_before),
    .cfg_window_after(cfg_window_after),
    .cfg_timeout(cfg_timeout),
    .cfg_quality_min(cfg_quality_min),
    .lane_recovery(lane_recovery),
    .queue_count(queue_count),
    .slot_free(slot_free),
    .count_candidate(1'b0),
    .count_ignored(1'b0),
    .count_refused(2'b00),
    .count_accept(1'b0),
    .count_dropped(count_dropped),
    .count_frame(1'b0),
    .count_lane_event(5'd0),
    .count_lane_dropped(5'd0),
    .count_lane_error(10'd0)
  );

  // clocks, aclk rising with every second clk edge
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      aclk = !aclk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // status inputs change every cycle
  always @(negedge clk) begin
    lane_recovery <= 5'($urandom);
    queue_count <= 5'($urandom);
    slot_free <= 15'($urandom);
  end

  // results
  int checks = 0;
  int mismatches = 0;

  function automatic void check(string what, logic [31:0] seen, logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      mismatches++;
      $display("mismatch at %0t: %s is 0x%08h, expected 0x%08h", $realtime, what, seen, expected);
    end
  endfunction

  // the access in flight, as issued on the bus
  logic        issued_write = 1'b0;
  logic [11:0] issued_address = '0;
  logic [31:0] issued_data = '0;
  logic [3:0]  issued_strobe = '0;
  int          performs = 0;
  logic [31:0] expected_rdata = '0;

  // reference model
  logic        dropped_seen_model = 1'b0;
  logic        flag_model = 1'b0;
  logic [31:0] dropped_model = '0;
  int          clears = 0;
  int          boundary_hits = 0;

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] address);
    case (address)
      ID: return BLOCK_ID;
      STATUS: return {flag_model, slot_free, 3'b000, queue_count, 3'b000, lane_recovery};
      ACCEPTS_DROPPED: return dropped_model;
      default: return 32'd0;
    endcase
  endfunction

  always @(posedge clk or negedge rst_n) begin
    logic performed;
    logic clear;
    if (!rst_n) begin
      dropped_seen_model <= 1'b0;
      flag_model <= 1'b0;
      dropped_model <= '0;
    end else begin
      if (dut.perform !== 1'b0 && dut.perform !== 1'b1) begin
        check("perform", 32'(dut.perform), 32'd0);
      end
      performed = dut.perform === 1'b1;
      clear = performed
           && issued_write
           && issued_address == STATUS
           && issued_strobe[3]
           && issued_data[31];

      if (performed) begin
        performs++;
        check("access direction at perform", 32'(dut.access_write), 32'(issued_write));
        if (!issued_write) begin
          expected_rdata = model_read(issued_address);
        end
      end
      if (clear) begin
        clears++;
        if (dropped_seen_model) begin
          boundary_hits++;
        end
      end

      dropped_seen_model <= count_dropped;

      // a drop in the cycle of a clear wins
      if (dropped_seen_model) begin
        flag_model <= 1'b1;
      end else if (clear) begin
        flag_model <= 1'b0;
      end

      // a write replaces the increment
      if (performed && issued_write && issued_address == ACCEPTS_DROPPED) begin
        dropped_model <= (dropped_model & ~strobe_mask(issued_strobe)) | (issued_data & strobe_mask(issued_strobe));
      end else begin
        dropped_model <= dropped_model + 32'(dropped_seen_model);
      end
    end
  end

  // bus driver. inputs change and outputs are sampled half a clk cycle after an aclk edge.
  logic [31:0] last_rdata;

  task automatic tick();
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic access(input bit write,
                        input logic [11:0] address,
                        input logic [31:0] data,
                        input logic [3:0] strobe,
                        input logic [1:0] expected_response,
                        input bit reset_at_handshake,
                        output int cycles);
    int limit;
    int start;
    logic [1:0] response;
    logic [31:0] rdata;
    string name;

    tick();
    start = cycle;
    issued_write = write;
    issued_address = address;
    issued_data = data;
    issued_strobe = strobe;
    performs = 0;
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end

    // address phase
    limit = HANDSHAKE_LIMIT;
    while (!(write ? s_axi_awready : s_axi_arready) && limit > 0) begin
      tick();
      limit--;
    end
    check($sformatf("ready for 0x%03h", address), 32'(limit > 0), 32'd1);
    if (write) begin
      check("wready with awready", 32'(s_axi_wready), 32'(s_axi_awready));
    end

    // the core reset falls before the edge that takes the access
    if (reset_at_handshake) begin
      rst_n = 1'b0;
    end
    tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;

    // response, taken at the next aclk edge
    limit = HANDSHAKE_LIMIT;
    while (!(write ? s_axi_bvalid : s_axi_rvalid) && limit > 0) begin
      tick();
      limit--;
    end
    check($sformatf("response for 0x%03h", address), 32'(limit > 0), 32'd1);
    response = write ? s_axi_bresp : s_axi_rresp;
    rdata = s_axi_rdata;
    @(posedge aclk);
    cycles = cycle - start;

    name = write ? $sformatf("write 0x%03h", address) : $sformatf("read 0x%03h", address);
    check({name, " response"}, 32'(response), 32'(expected_response));
    check({name, " performed"}, 32'(performs), reset_at_handshake ? 32'd0 : 32'd1);
    if (!write) begin
      last_rdata = rdata;
      if (reset_at_handshake) begin
        check({name, " data"}, rdata, 32'd0);
      end else if (address == STATUS) begin
        check("STATUS[31] ACCEPTS_LOST", 32'(rdata[31]), 32'(expected_rdata[31]));
        check("STATUS[30:0]", 32'(rdata[30:0]), 32'(expected_rdata[30:0]));
      end else begin
        check({name, " data"}, rdata, expected_rdata);
      end
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected_response);
    int cycles;
    access(1'b1, address, data, strobe, expected_response, 1'b0, cycles);
  endtask

  task automatic read_register(logic [11:0] address, logic [1:0] expected_response);
    int cycles;
    access(1'b0, address, 32'd0, 4'd0, expected_response, 1'b0, cycles);
  endtask

  // expected_flag below 0 leaves the flag to the model alone
  task automatic read_status(int expected_flag);
    read_register(STATUS, OKAY);
    if (expected_flag >= 0) begin
      check("ACCEPTS_LOST against the scenario", 32'(last_rdata[31]), 32'(expected_flag));
    end
  endtask

  task automatic drop_pulse();
    @(negedge clk);
    count_dropped = 1'b1;
    @(negedge clk);
    count_dropped = 1'b0;
  endtask

  task automatic set_flag();
    drop_pulse();
    repeat (3) @(negedge clk);
    read_status(1);
  endtask

  task automatic core_reset_hold(int cycles);
    fork
      repeat (cycles) @(negedge clk);
      begin
        repeat (5) @(negedge clk);
        drop_pulse();
        repeat (cycles / 2) @(negedge clk);
        drop_pulse();
        repeat (cycles / 2 - 20) @(negedge clk);
        drop_pulse();
      end
    join
    rst_n = 1'b1;
  endtask

  initial begin
    int cycles;
    int write_cycles;
    int sweep_points;
    int sweep_hits;
    string pattern;

    $timeformat(-9, 3, " ns", 0);

    // power-up reset
    repeat (8) tick();
    arst_n = 1'b1;
    repeat (2) tick();
    rst_n = 1'b1;
    repeat (4) tick();

    // after reset
    read_status(0);
    read_status(0);
    read_register(ID, OKAY);
    read_register(ACCEPTS_DROPPED, OKAY);
    check("ACCEPTS_DROPPED after reset", last_rdata, 32'd0);

    // a drop sets the flag and counts
    set_flag();
    read_register(ACCEPTS_DROPPED, OKAY);
    check("ACCEPTS_DROPPED after one drop", last_rdata, 32'd1);
    read_status(1);
    read_status(1);

    // writes elsewhere leave it set
    write_register(ID, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_status(1);
    write_register(CONTROL, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_register(CONTROL, 32'h0000_001F, 4'hF, OKAY);
    read_status(1);
    write_register(WINDOW, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_register(WINDOW, 32'h0002_0002, 4'hF, OKAY);
    read_status(1);
    write_register(HISTORY_TIMEOUT, 32'h8000_0190, 4'hF, OKAY);
    write_register(QUALITY_MIN, 32'h8000_0000, 4'hF, OKAY);
    read_status(1);
    write_register(ACCEPTS, 32'h8000_0000, 4'b1000, OKAY);
    read_status(1);
    write_register(ACCEPTS_DROPPED, 32'h8000_0007, 4'b1001, OKAY);
    read_status(1);
    read_register(ACCEPTS_DROPPED, OKAY);
    check("ACCEPTS_DROPPED after a strobed write", last_rdata, 32'h8000_0007);
    write_register(ACCEPTS_DROPPED, 32'h0000_0000, 4'hF, OKAY);

    // unmapped neighbours of STATUS
    write_register(12'h015, 32'hFFFF_FFFF, 4'hF, SLVERR);
    read_status(1);
    write_register(12'h016, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_register(12'h018, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_register(12'h01C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    read_status(1);
    write_register(12'h814, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_register(12'h414, 32'hFFFF_FFFF, 4'hF, SLVERR);
    read_status(1);
    read_register(12'h018, SLVERR);
    read_status(1);

    // the register interface reset alone leaves the flag
    tick();
    arst_n = 1'b0;
    repeat (ARST_MIN_CYCLES) tick();
    arst_n = 1'b1;
    repeat (2) tick();
    read_status(1);

    // clear needs wdata[31] and wstrb[3]
    write_register(STATUS, 32'h8000_0000, 4'b0111, OKAY);
    read_status(1);
    write_register(STATUS, 32'hFFFF_FFFF, 4'b0111, OKAY);
    read_status(1);
    write_register(STATUS, 32'h8000_0000, 4'b0000, OKAY);
    read_status(1);
    write_register(STATUS, 32'h7FFF_FFFF, 4'b1000, OKAY);
    read_status(1);
    write_register(STATUS, 32'h7FFF_FFFF, 4'hF, OKAY);
    read_status(1);
    write_register(STATUS, 32'h8000_0000, 4'b1000, OKAY);
    read_status(0);
    read_status(0);
    write_register(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_status(0);
    set_flag();
    write_register(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_status(0);
    set_flag();
    write_register(STATUS, 32'h8000_0000, 4'b1001, OKAY);
    read_status(0);

    // drop against clear, swept over the write at both aclk phases
    set_flag();
    access(1'b1, STATUS, 32'h8000_0000, 4'b1000, OKAY, 1'b0, write_cycles);
    read_status(0);
    sweep_points = 0;
    sweep_hits = boundary_hits;
    for (int phase = 0; phase < 2; phase++) begin
      pattern = "";
      for (int offset = 0; offset <= 2 * SWEEP_MARGIN + write_cycles + 2; offset++) begin
        set_flag();
        @(posedge aclk);
        if (phase == 1) begin
          @(posedge clk);
        end
        fork
          begin
            repeat (offset) @(negedge clk);
            drop_pulse();
          end
          begin
            repeat (SWEEP_MARGIN) @(negedge clk);
            access(1'b1, STATUS, 32'h8000_0000, 4'b1000, OKAY, 1'b0, cycles);
          end
        join
        repeat (4) @(negedge clk);
        read_status(-1);
        pattern = {pattern, last_rdata[31] ? "1" : "0"};
        sweep_points++;
      end
      $display("sweep phase %0d, flag after each offset: %s", phase, pattern);
    end
    sweep_hits = boundary_hits - sweep_hits;
    read_register(ACCEPTS_DROPPED, OKAY);

    // core reset during a read, drops while in reset
    set_flag();
    access(1'b0, STATUS, 32'd0, 4'd0, SLVERR, 1'b1, cycles);
    core_reset_hold(RST_MIN_CYCLES);
    read_status(0);
    read_register(ACCEPTS_DROPPED, OKAY);
    check("ACCEPTS_DROPPED after core reset", last_rdata, 32'd0);

    // core reset during a write that would not clear
    set_flag();
    access(1'b1, STATUS, 32'h0000_0000, 4'hF, SLVERR, 1'b1, cycles);
    core_reset_hold(RST_MIN_CYCLES);
    read_status(0);
    set_flag();
    read_status(1);

    // verdict
    if (sweep_hits == 0) begin
      mismatches++;
      $display("no sweep point had a drop in the cycle of the clear");
    end
    if (checks < MIN_CHECKS) begin
      mismatches++;
      $display("only %0d checks, fewer than %0d", checks, MIN_CHECKS);
    end
    $display("checks %0d, clears %0d, sweep points %0d, drop in the cycle of the clear at %0d",
             checks, clears, sweep_points, sweep_hits);
    if (mismatches == 0) begin
      $display("FLAGTB PASS");
    end else begin
      $display("FLAGTB FAIL: %0d mismatches", mismatches);
      $fatal(1, "ACCEPTS_LOST testbench failed");
    end
    $finish;
  end

  initial begin
    #(200_000 * PERIOD_NS);
    $display("FLAGTB FAIL: %0d mismatches", mismatches + 1);
    $fatal(1, "ACCEPTS_LOST testbench timed out");
  end

endmodule
