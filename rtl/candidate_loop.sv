module candidate_loop (
  input  logic        clk,
  input  logic        rst_n,

  // candidate pins
  input  logic        tc_valid,
  input  logic [31:0] tc_data,

  // configuration
  input  logic [4:0]  cfg_group_enable,
  input  logic [3:0]  cfg_quality_min,

  // slot events
  input  logic [4:0]  lane_recovery,
  input  logic [14:0] history_release,
  input  logic [14:0] slot_close,
  input  logic [14:0] slot_close_truncated,
  input  logic [14:0] slot_close_overlong,
  input  logic [14:0] slot_pin,
  input  logic [14:0] slot_unpin,

  // grants and history write
  output logic [14:0] slot_grant,
  output logic        history_write,
  output logic [11:0] history_bx,
  output logic [4:0]  history_owned,
  output logic [9:0]  history_slot,
  output logic [4:0]  history_deadtime,

  // slot state for the frame builder and status
  output logic [14:0] slot_filling,
  output logic [14:0] slot_truncated,
  output logic [14:0] slot_overlong,
  output logic [14:0] slot_free,

  // counter increments
  output logic        count_candidate,
  output logic        count_ignored,
  output logic [1:0]  count_refused
);

  import crb_pkg::*;

  // pin registers
  logic        pin_valid;
  logic [28:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_data <= '0;
    end else begin
      pin_valid <= tc_valid;
      pin_data <= tc_data[31:3];
    end
  end

  // bits 2:0 carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] unused_data;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_data = tc_data[2:0];

  // decode
  logic [11:0] pin_bx;
  logic [8:0]  key;
  logic [3:0]  pattern;
  logic [3:0]  quality;

  assign pin_bx = pin_data[28:17];
  assign key = pin_data[16:8];
  assign pattern = pin_data[7:4];
  assign quality = pin_data[3:0];

  logic [3:0] half_width;

  always_comb begin
    case (pattern)
      4'd0:    half_width = 4'd0;
      4'd1:    half_width = 4'd1;
      4'd2:    half_width = 4'd1;
      4'd3:    half_width = 4'd2;
      4'd4:    half_width = 4'd2;
      4'd5:    half_width = 4'd3;
      4'd6:    half_width = 4'd3;
      4'd7:    half_width = 4'd4;
      4'd8:    half_width = 4'd4;
      4'd9:    half_width = 4'd5;
      4'd10:   half_width = 4'd5;
      4'd11:   half_width = 4'd6;
      4'd12:   half_width = 4'd6;
      4'd13:   half_width = 4'd8;
      4'd14:   half_width = 4'd10;
      default: half_width = 4'd12;
    endcase
  end

  logic [2:0] key_group;
  logic [8:0] group_base;

  always_comb begin
    if (key < 9'd96) begin
      key_group = 3'd0;
      group_base = 9'd0;
    end else if (key < 9'd192) begin
      key_group = 3'd1;
      group_base = 9'd96;
    end else if (key < 9'd288) begin
      key_group = 3'd2;
      group_base = 9'd192;
    end else if (key < 9'd384) begin
      key_group = 3'd3;
      group_base = 9'd288;
    end else begin
      key_group = 3'd4;
      group_base = 9'd384;
    end
  end

  logic [6:0] key_offset;
  logic       below_group;
  logic       above_group;
  logic [4:0] selected;
  logic [4:0] requested;
  logic       key_in_range;
  logic       quality_pass;
  logic       candidate_taken;

  assign key_offset = 7'(key - group_base);
  assign below_group = {3'd0, half_width} > key_offset;
  assign above_group = ({3'd0, half_width} + key_offset) > 7'd95;

  always_comb begin
    selected = '0;
    selected[key_group] = 1'b1;
    if (below_group && key_group != 3'd0) begin
      selected[key_group - 3'd1] = 1'b1;
    end
    if (above_group && key_group != 3'd4) begin
      selected[key_group + 3'd1] = 1'b1;
    end
  end

  assign requested = selected & cfg_group_enable;
  assign key_in_range = key < 9'd480;
  assign quality_pass = quality >= cfg_quality_min;
  assign candidate_taken = key_in_range && quality_pass && (requested != '0);

  // decode registers
  logic        decode_valid;
  logic [11:0] decode_bx;
  logic [4:0]  decode_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_bx <= '0;
      decode_request <= '0;
      count_ignored <= 1'b0;
    end else begin
      decode_valid <= pin_valid && candidate_taken;
      decode_bx <= pin_bx;
      decode_request <= requested;
      count_ignored <= pin_valid && !candidate_taken;
    end
  end

  logic [4:0] recovery;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recovery <= '0;
    end else begin
      recovery <= lane_recovery;
    end
  end

  // grant or refuse
  logic [SLOT_COUNT-1:0] grant;
  logic [GROUPS-1:0]     granted;
  logic [GROUPS-1:0]     refused;
  logic [2*GROUPS-1:0]   grant_index;

  always_comb begin
    grant = '0;
    granted = '0;
    refused = '0;
    grant_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (decode_valid && decode_request[g]) begin
        if (recovery[g] || slot_free[3*g +: 3] == 3'b000) begin
          refused[g] = 1'b1;
        end else if (slot_free[3*g]) begin
          grant[3*g] = 1'b1;
          granted[g] = 1'b1;
          grant_index[2*g +: 2] = 2'd0;
        end else if (slot_free[3*g+1]) begin
          grant[3*g+1] = 1'b1;
          granted[g] = 1'b1;
          grant_index[2*g +: 2] = 2'd1;
        end else begin
          grant[3*g+2] = 1'b1;
          granted[g] = 1'b1;
          grant_index[2*g +: 2] = 2'd2;
        end
      end
    end
  end

  logic [1:0] refusals;

  always_comb begin
    refusals = '0;
    for (int g = 0; g < GROUPS; g++) begin
      refusals = refusals + {1'b0, refused[g]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_grant <= '0;
      history_write <= 1'b0;
      history_bx <= '0;
      history_owned <= '0;
      history_slot <= '0;
      history_deadtime <= '0;
      count_candidate <= 1'b0;
      count_refused <= '0;
    end else begin
      slot_grant <= grant;
      history_write <= decode_valid;
      history_bx <= decode_bx;
      history_owned <= granted;
      history_slot <= grant_index;
      history_deadtime <= refused;
      count_candidate <= decode_valid;
      count_refused <= refusals;
    end
  end

  // slot events, each one register behind its source
  logic [SLOT_COUNT-1:0] release_seen;
  logic [SLOT_COUNT-1:0] close_seen;
  logic [SLOT_COUNT-1:0] truncated_seen;
  logic [SLOT_COUNT-1:0] overlong_seen;
  logic [SLOT_COUNT-1:0] unpin_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_seen <= '0;
      close_seen <= '0;
      truncated_seen <= '0;
      overlong_seen <= '0;
      unpin_seen <= '0;
    end else begin
      release_seen <= history_release;
      close_seen <= slot_close;
      truncated_seen <= slot_close & slot_close_truncated;
      overlong_seen <= slot_close & slot_close_overlong;
      unpin_seen <= slot_unpin;
    end
  end

  // slot states
  logic [SLOT_COUNT-1:0] owned;
  logic [4:0]            use_count [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] owned_next;
  logic [SLOT_COUNT-1:0] filling_next;
  logic [SLOT_COUNT-1:0] truncated_next;
  logic [SLOT_COUNT-1:0] overlong_next;
  logic [4:0]            use_next [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] free_next;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      owned_next[s] = (owned[s] && !release_seen[s]) || grant[s];
      filling_next[s] = (slot_filling[s] && !close_seen[s]) || grant[s];
      truncated_next[s] = (slot_truncated[s] || truncated_seen[s]) && !grant[s];
      overlong_next[s] = (slot_overlong[s] || overlong_seen[s]) && !grant[s];
      if (slot_pin[s] && !unpin_seen[s]) begin
        use_next[s] = use_count[s] + 5'd1;
      end else if (unpin_seen[s] && !slot_pin[s]) begin
        use_next[s] = use_count[s] - 5'd1;
      end else begin
        use_next[s] = use_count[s];
      end
      free_next[s] = !owned_next[s] && !filling_next[s] && use_next[s] == 5'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= '0;
      slot_filling <= '0;
      slot_truncated <= '0;
      slot_overlong <= '0;
      slot_free <= '1;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        use_count[s] <= '0;
      end
    end else begin
      owned <= owned_next;
      slot_filling <= filling_next;
      slot_truncated <= truncated_next;
      slot_overlong <= overlong_next;
      slot_free <= free_next;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        use_count[s] <= use_next[s];
      end
    end
  end

endmodule
