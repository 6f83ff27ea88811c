module track_history #(
  parameter int HISTORY_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] cfg_timeout,
  input  logic [7:0]  cfg_window_before,
  input  logic [7:0]  cfg_window_after,

  // entry write from the candidate loop
  input  logic        write_valid,
  input  logic [11:0] write_bx,
  input  logic [4:0]  write_owned,
  input  logic [9:0]  write_slot,
  input  logic [4:0]  write_deadtime,

  // accept in its compare cycle
  input  logic        match_valid,
  input  logic [11:0] match_bx,

  // descriptor register, valid the cycle after the hit vector
  output logic        match_done,
  output logic [4:0]  match_group_mask,
  output logic [4:0]  match_deadtime_mask,
  output logic [9:0]  match_slot,
  output logic [14:0] slot_pin,

  // owner releases, the cycle after an entry leaves
  output logic [14:0] slot_release
);

  import crb_pkg::*;

  // one spare place, so that a write never lands on an entry that the
  // registered hit vector still points at
  localparam int PLACES = HISTORY_DEPTH + 1;
  localparam int PLACE_BITS = $clog2(PLACES);
  localparam int COUNT_BITS = $clog2(HISTORY_DEPTH + 1);
  localparam logic [PLACE_BITS-1:0] LAST_PLACE = PLACE_BITS'(PLACES - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(HISTORY_DEPTH);

  // entry storage
  logic [11:0] entry_bx [PLACES];
  logic [12:0] entry_stamp [PLACES];
  logic [4:0]  entry_owned [PLACES];
  logic [9:0]  entry_slot [PLACES];
  logic [4:0]  entry_deadtime [PLACES];
  logic [PLACES-1:0] live;

  logic [PLACE_BITS-1:0] head;
  logic [PLACE_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic [12:0]           now;

  // tail entry copy
  logic [12:0] tail_stamp;
  logic [4:0]  tail_owned;
  logic [9:0]  tail_slot;

  // expiry and eviction
  logic [12:0] tail_age;
  logic        tail_live;
  logic        expire;
  logic        evict;
  logic        leave;

  assign tail_live = count != '0;
  assign tail_age = now - tail_stamp;
  assign expire = tail_live && tail_age >= {1'b0, cfg_timeout};
  assign evict = write_valid && count == FULL_COUNT;
  assign leave = expire || evict;

  logic [PLACE_BITS-1:0] head_next;
  logic [PLACE_BITS-1:0] tail_after;
  logic [COUNT_BITS-1:0] count_next;

  assign head_next = head == LAST_PLACE ? '0 : head + 1'b1;
  assign tail_after = tail == LAST_PLACE ? '0 : tail + 1'b1;

  always_comb begin
    count_next = count;
    if (write_valid && !leave) begin
      count_next = count + 1'b1;
    end else if (leave && !write_valid) begin
      count_next = count - 1'b1;
    end
  end

  // entry behind the tail
  logic [12:0] after_stamp;
  logic [4:0]  after_owned;
  logic [9:0]  after_slot;

  always_comb begin
    after_stamp = '0;
    after_owned = '0;
    after_slot = '0;
    for (int p = 0; p < PLACES; p++) begin
      if (tail_after == PLACE_BITS'(p)) begin
        after_stamp = entry_stamp[p];
        after_owned = entry_owned[p];
        after_slot = entry_slot[p];
      end
    end
  end

  // the next tail copy comes from the write when the history holds
  // nothing else after this edge
  logic new_tail_written;

  assign new_tail_written = write_valid && count_next == COUNT_BITS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      now <= '0;
      live <= '0;
      tail_stamp <= '0;
      tail_owned <= '0;
      tail_slot <= '0;
    end else begin
      now <= now + 1'b1;
      count <= count_next;
      if (write_valid) begin
        head <= head_next;
        live[head] <= 1'b1;
      end
      if (leave) begin
        tail <= tail_after;
        live[tail] <= 1'b0;
      end
      if (new_tail_written) begin
        tail_stamp <= now;
        tail_owned <= write_owned;
        tail_slot <= write_slot;
      end else if (leave) begin
        tail_stamp <= after_stamp;
        tail_owned <= after_owned;
        tail_slot <= after_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PLACES; p++) begin
        entry_bx[p] <= '0;
        entry_stamp[p] <= '0;
        entry_owned[p] <= '0;
        entry_slot[p] <= '0;
        entry_deadtime[p] <= '0;
      end
    end else if (write_valid) begin
      entry_bx[head] <= write_bx;
      entry_stamp[head] <= now;
      entry_owned[head] <= write_owned;
      entry_slot[head] <= write_slot;
      entry_deadtime[head] <= write_deadtime;
    end
  end

  // owner releases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_release <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < SLOTS; k++) begin
          slot_release[SLOTS*g+k] <= leave && tail_owned[g] && tail_slot[2*g +: 2] == 2'(k);
        end
      end
    end
  end

  // window compare
  // An entry hits when its distance from the accept, entry_bx - match_bx
  // modulo 4096, is at most WINDOW_AFTER or at least 4096 - WINDOW_BEFORE.
  // This equals the window of the interface, since the window is shorter
  // than 4096, and it leaves one subtraction per entry in the compare cycle.
  logic [11:0] before_limit;
  logic        before_open;
  logic [PLACES-1:0] hit;
  logic [PLACES-1:0] at_or_after_tail;

  assign before_limit = 12'd0 - {4'd0, cfg_window_before};
  assign before_open = cfg_window_before != 8'd0;

  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      logic [11:0] distance;
      distance = entry_bx[p] - match_bx;
      hit[p] = live[p] && (distance <= {4'd0, cfg_window_after} || (before_open && distance >= before_limit));
      at_or_after_tail[p] = PLACE_BITS'(p) >= tail;
    end
  end

  logic              hit_valid;
  logic [PLACES-1:0] hit_vector;
  logic [PLACES-1:0] hit_older;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_vector <= '0;
      hit_older <= '0;
    end else begin
      hit_valid <= match_valid;
      hit_vector <= match_valid ? hit : '0;
      hit_older <= at_or_after_tail;
    end
  end

  // oldest hit per group
  // The first-one pick is built in blocks of eight places, so that its
  // depth grows with the logarithm of the depth and not linearly.
  localparam int BLOCK = 8;
  localparam int BLOCKS = (PLACES + BLOCK - 1) / BLOCK;

  function automatic logic [PLACES-1:0] first_one(logic [PLACES-1:0] vector);
    logic [BLOCKS-1:0] block_any;
    logic [BLOCKS-1:0] block_before;
    logic [PLACES-1:0] local_before;
    for (int b = 0; b < BLOCKS; b++) begin
      block_any[b] = 1'b0;
      for (int i = 0; i < BLOCK; i++) begin
        if (b * BLOCK + i < PLACES) begin
          block_any[b] = block_any[b] | vector[b * BLOCK + i];
        end
      end
    end
    for (int b = 0; b < BLOCKS; b++) begin
      block_before[b] = 1'b0;
      for (int c = 0; c < b; c++) begin
        block_before[b] = block_before[b] | block_any[c];
      end
    end
    for (int p = 0; p < PLACES; p++) begin
      local_before[p] = 1'b0;
      for (int q = (p / BLOCK) * BLOCK; q < p; q++) begin
        local_before[p] = local_before[p] | vector[q];
      end
      first_one[p] = vector[p] && !local_before[p] && !block_before[p / BLOCK];
    end
  endfunction

  logic [4:0] group_found;
  logic [9:0] group_slot;
  logic [4:0] deadtime_found;

  always_comb begin
    group_found = '0;
    group_slot = '0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [PLACES-1:0] owners;
      logic [PLACES-1:0] pick;
      logic [PLACES-1:0] pick_older;
      logic [1:0]        slot_any;
      logic [1:0]        slot_older;
      for (int p = 0; p < PLACES; p++) begin
        owners[p] = hit_vector[p] && entry_owned[p][g];
      end
      pick = first_one(owners);
      pick_older = first_one(owners & hit_older);
      slot_any = '0;
      slot_older = '0;
      for (int p = 0; p < PLACES; p++) begin
        slot_any = slot_any | (pick[p] ? entry_slot[p][2*g +: 2] : 2'd0);
        slot_older = slot_older | (pick_older[p] ? entry_slot[p][2*g +: 2] : 2'd0);
      end
      group_found[g] = owners != '0;
      group_slot[2*g +: 2] = (owners & hit_older) != '0 ? slot_older : slot_any;
    end
  end

  always_comb begin
    deadtime_found = '0;
    for (int p = 0; p < PLACES; p++) begin
      deadtime_found = deadtime_found | (hit_vector[p] ? entry_deadtime[p] : 5'd0);
    end
  end

  // descriptor register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_done <= 1'b0;
      match_group_mask <= '0;
      match_deadtime_mask <= '0;
      match_slot <= '0;
    end else begin
      match_done <= hit_valid;
      match_group_mask <= group_found;
      match_deadtime_mask <= deadtime_found;
      match_slot <= group_slot;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_pin[SLOTS*g+k] = match_done && match_group_mask[g] && match_slot[2*g +: 2] == 2'(k);
      end
    end
  end

endmodule
