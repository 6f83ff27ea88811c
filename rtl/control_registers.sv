module control_registers (
  input  logic        aclk,
  input  logic        arst_n,
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite pins
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // configuration
  output logic [4:0]  cfg_group_enable,
  output logic [7:0]  cfg_window_before,
  output logic [7:0]  cfg_window_after,
  output logic [11:0] cfg_timeout,
  output logic [3:0]  cfg_quality_min,

  // status
  input  logic [4:0]  lane_recovery,
  input  logic [4:0]  queue_count,
  input  logic [14:0] slot_free,

  // counter increments
  input  logic        count_candidate,
  input  logic        count_ignored,
  input  logic [1:0]  count_refused,
  input  logic        count_accept,
  input  logic        count_dropped,
  input  logic        count_frame,
  input  logic [4:0]  count_lane_event,
  input  logic [4:0]  count_lane_dropped,
  input  logic [9:0]  count_lane_error
);

  import crb_pkg::*;

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID = 32'h4352_4231;
  localparam int COUNTERS = 6 + 3 * GROUPS;

  // AXI front on aclk
  logic        busy;
  logic        request;
  logic        core_in_reset;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        can_take;
  logic        write_taken;
  logic        read_taken;

  // core end on clk
  logic        armed;
  logic        acknowledge;
  logic        perform;
  logic        core_error;
  logic [31:0] core_read_data;

  // the core reset is sampled by one aclk flop. its release is synchronous to both clocks,
  // and its assertion only blocks new accesses, so a late sample is harmless.
  always_ff @(posedge aclk) begin
    core_in_reset <= !rst_n;
  end

  assign can_take = !busy
                 && !request
                 && !acknowledge
                 && !core_in_reset
                 && !s_axi_awready
                 && !s_axi_arready;

  assign write_taken = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_taken = s_axi_arready && s_axi_arvalid;

  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      busy <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;

      // address phase, write first
      if (can_take && s_axi_awvalid && s_axi_wvalid) begin
        s_axi_awready <= 1'b1;
        s_axi_wready <= 1'b1;
      end else if (can_take && s_axi_arvalid) begin
        s_axi_arready <= 1'b1;
      end

      if (write_taken || read_taken) begin
        busy <= 1'b1;
      end

      // response from the core, or an error while the core is in reset
      if ((write_taken || read_taken) && core_in_reset) begin
        s_axi_bvalid <= write_taken;
        s_axi_rvalid <= read_taken;
        s_axi_bresp <= SLVERR;
        s_axi_rresp <= SLVERR;
        s_axi_rdata <= 32'd0;
      end else if (request && core_in_reset) begin
        s_axi_bvalid <= access_write;
        s_axi_rvalid <= !access_write;
        s_axi_bresp <= SLVERR;
        s_axi_rresp <= SLVERR;
        s_axi_rdata <= 32'd0;
      end else if (request && acknowledge) begin
        s_axi_bvalid <= access_write;
        s_axi_rvalid <= !access_write;
        s_axi_bresp <= core_error ? SLVERR : OKAY;
        s_axi_rresp <= core_error ? SLVERR : OKAY;
        s_axi_rdata <= access_write ? 32'd0 : core_read_data;
      end

      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        busy <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  // both handshake flops reset synchronously, so they change only on their own clock edges
  // and the other domain samples them as a synchronous path.
  always_ff @(posedge aclk) begin
    if (!arst_n) begin
      request <= 1'b0;
    end else if ((write_taken || read_taken) && !core_in_reset) begin
      request <= 1'b1;
    end else if (request && (acknowledge || core_in_reset)) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (write_taken) begin
      access_write <= 1'b1;
      access_address <= s_axi_awaddr;
      access_data <= s_axi_wdata;
      access_strobe <= s_axi_wstrb;
    end else if (read_taken) begin
      access_write <= 1'b0;
      access_address <= s_axi_araddr;
    end
  end

  // a request is taken only after it was seen low once since the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign perform = armed && request && !acknowledge;

  // address decode
  logic        hit_id;
  logic        hit_control;
  logic        hit_window;
  logic        hit_timeout;
  logic        hit_quality;
  logic        hit_status;
  logic [COUNTERS-1:0] hit_counter;
  logic        mapped;
  logic [31:0] write_mask;

  assign hit_id = access_address == 12'h000;
  assign hit_control = access_address == 12'h004;
  assign hit_window = access_address == 12'h008;
  assign hit_timeout = access_address == 12'h00C;
  assign hit_quality = access_address == 12'h010;
  assign hit_status = access_address == 12'h014;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      hit_counter[i] = access_address == 12'(32'h020 + 4 * i);
    end
    for (int n = 0; n < GROUPS; n++) begin
      hit_counter[6 + n] = access_address == 12'(32'h040 + 4 * n);
      hit_counter[6 + GROUPS + n] = access_address == 12'(32'h060 + 4 * n);
      hit_counter[6 + 2 * GROUPS + n] = access_address == 12'(32'h080 + 4 * n);
    end
  end

  assign mapped = hit_id
               || hit_control
               || hit_window
               || hit_timeout
               || hit_quality
               || hit_status
               || (hit_counter != '0);

  assign write_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};

  // configuration registers
  logic [31:0] control_value;
  logic [31:0] window_value;
  logic [31:0] timeout_value;
  logic [31:0] quality_value;
  logic [31:0] status_value;

  assign control_value = {27'd0, cfg_group_enable};
  assign window_value = {8'd0, cfg_window_after, 8'd0, cfg_window_before};
  assign timeout_value = {20'd0, cfg_timeout};
  assign quality_value = {28'd0, cfg_quality_min};
  assign status_value = {1'b0, slot_free, 3'd0, queue_count, 3'd0, lane_recovery};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_group_enable <= 5'h1F;
      cfg_window_before <= 8'd2;
      cfg_window_after <= 8'd2;
      cfg_timeout <= 12'd400;
      cfg_quality_min <= 4'd0;
    end else if (perform && access_write) begin
      if (hit_control) begin
        cfg_group_enable <= 5'((control_value & ~write_mask) | (access_data & write_mask));
      end
      if (hit_window) begin
        cfg_window_before <= 8'((window_value & ~write_mask) | (access_data & write_mask));
        cfg_window_after <= 8'(((window_value & ~write_mask) | (access_data & write_mask)) >> 16);
      end
      if (hit_timeout) begin
        cfg_timeout <= 12'((timeout_value & ~write_mask) | (access_data & write_mask));
      end
      if (hit_quality) begin
        cfg_quality_min <= 4'((quality_value & ~write_mask) | (access_data & write_mask));
      end
    end
  end

  // counters
  logic [31:0] counter [COUNTERS];
  logic [1:0]  increment [COUNTERS];

  // The count pulses come from units across the die, so each is registered
  // here before its 32-bit increment.
  logic       candidate_seen;
  logic       ignored_seen;
  logic [1:0] refused_seen;
  logic       accept_seen;
  logic       dropped_seen;
  logic       frame_seen;
  logic [4:0] lane_event_seen;
  logic [4:0] lane_dropped_seen;
  logic [9:0] lane_error_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_seen <= 1'b0;
      ignored_seen <= 1'b0;
      refused_seen <= 2'd0;
      accept_seen <= 1'b0;
      dropped_seen <= 1'b0;
      frame_seen <= 1'b0;
      lane_event_seen <= 5'd0;
      lane_dropped_seen <= 5'd0;
      lane_error_seen <= 10'd0;
    end else begin
      candidate_seen <= count_candidate;
      ignored_seen <= count_ignored;
      refused_seen <= count_refused;
      accept_seen <= count_accept;
      dropped_seen <= count_dropped;
      frame_seen <= count_frame;
      lane_event_seen <= count_lane_event;
      lane_dropped_seen <= count_lane_dropped;
      lane_error_seen <= count_lane_error;
    end
  end

  always_comb begin
    increment[0] = {1'b0, candidate_seen};
    increment[1] = {1'b0, ignored_seen};
    increment[2] = refused_seen;
    increment[3] = {1'b0, accept_seen};
    increment[4] = {1'b0, dropped_seen};
    increment[5] = {1'b0, frame_seen};
    for (int n = 0; n < GROUPS; n++) begin
      increment[6 + n] = {1'b0, lane_event_seen[n]};
      increment[6 + GROUPS + n] = {1'b0, lane_dropped_seen[n]};
      increment[6 + 2 * GROUPS + n] = lane_error_seen[2 * n +: 2];
    end
  end

  // a write in the same cycle replaces the increment
  for (genvar i = 0; i < COUNTERS; i++) begin : counters
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else if (perform && access_write && hit_counter[i]) begin
        counter[i] <= (counter[i] & ~write_mask) | (access_data & write_mask);
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

  // read mux and response
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (hit_id) begin
      read_value = BLOCK_ID;
    end
    if (hit_control) begin
      read_value = control_value;
    end
    if (hit_window) begin
      read_value = window_value;
    end
    if (hit_timeout) begin
      read_value = timeout_value;
    end
    if (hit_quality) begin
      read_value = quality_value;
    end
    if (hit_status) begin
      read_value = status_value;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (hit_counter[i]) begin
        read_value = counter[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      core_error <= !mapped;
      core_read_data <= mapped ? read_value : 32'd0;
    end
  end

endmodule
