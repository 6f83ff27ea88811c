module accept_queue (
  input  logic        clk,
  input  logic        rst_n,

  // accept pins
  input  logic        l1a_valid,
  input  logic [11:0] l1a_bx,
  input  logic [23:0] l1a_evn,

  // compare request to the history
  output logic        match_valid,
  output logic [11:0] match_bx,

  // match result from the history
  input  logic        match_done,
  input  logic [4:0]  match_group_mask,
  input  logic [4:0]  match_deadtime_mask,
  input  logic [9:0]  match_slot,

  // queue head to the frame builder
  output logic        head_valid,
  output logic [23:0] head_evn,
  output logic [11:0] head_bx,
  output logic [4:0]  head_group_mask,
  output logic [4:0]  head_deadtime_mask,
  output logic        head_lost,
  output logic [9:0]  head_slot,
  input  logic        head_pop,

  output logic [4:0]  queue_count,
  output logic        count_accept,
  output logic        count_dropped
);

  import crb_pkg::*;

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int FILL_BITS = $clog2(QUEUE_DEPTH + 1);

  // pin registers
  logic        pin_valid;
  logic [11:0] pin_bx;
  logic [23:0] pin_evn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_bx <= '0;
      pin_evn <= '0;
    end else begin
      pin_valid <= l1a_valid;
      pin_bx <= l1a_bx;
      pin_evn <= l1a_evn;
    end
  end

  // overflow decision
  logic pending_full;
  logic accept_taken;
  logic accept_dropped;
  logic head_taken;
  logic lost_pending;

  assign pending_full = queue_count >= 5'(QUEUE_DEPTH);
  assign accept_taken = pin_valid && !pending_full;
  assign accept_dropped = pin_valid && pending_full;
  assign head_taken = head_valid && head_pop;

  assign match_valid = accept_taken;
  assign match_bx = pin_bx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      lost_pending <= 1'b0;
      count_accept <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      if (accept_taken && !head_taken) begin
        queue_count <= queue_count + 1'b1;
      end else if (head_taken && !accept_taken) begin
        queue_count <= queue_count - 1'b1;
      end
      if (accept_dropped) begin
        lost_pending <= 1'b1;
      end else if (accept_taken) begin
        lost_pending <= 1'b0;
      end
      count_accept <= pin_valid;
      count_dropped <= accept_dropped;
    end
  end

  // accept fields in step with the history
  logic [23:0] compare_evn;
  logic [11:0] compare_bx;
  logic        compare_lost;
  logic [23:0] result_evn;
  logic [11:0] result_bx;
  logic        result_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_evn <= '0;
      compare_bx <= '0;
      compare_lost <= 1'b0;
      result_evn <= '0;
      result_bx <= '0;
      result_lost <= 1'b0;
    end else begin
      compare_evn <= pin_evn;
      compare_bx <= pin_bx;
      compare_lost <= lost_pending;
      result_evn <= compare_evn;
      result_bx <= compare_bx;
      result_lost <= compare_lost;
    end
  end

  // descriptor queue
  logic [23:0] queue_evn [QUEUE_DEPTH];
  logic [11:0] queue_bx [QUEUE_DEPTH];
  logic [4:0]  queue_group_mask [QUEUE_DEPTH];
  logic [4:0]  queue_deadtime_mask [QUEUE_DEPTH];
  logic        queue_lost [QUEUE_DEPTH];
  logic [9:0]  queue_slot [QUEUE_DEPTH];

  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [FILL_BITS-1:0]  fill;
  logic                  queue_empty;
  logic                  bypass_taken;
  logic                  push;
  logic                  pop;

  assign queue_empty = fill == '0;
  assign bypass_taken = queue_empty && match_done && head_pop;
  assign push = match_done && !bypass_taken;
  assign pop = !queue_empty && head_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_evn[i] <= '0;
        queue_bx[i] <= '0;
        queue_group_mask[i] <= '0;
        queue_deadtime_mask[i] <= '0;
        queue_lost[i] <= 1'b0;
        queue_slot[i] <= '0;
      end
    end else if (push) begin
      queue_evn[write_index] <= result_evn;
      queue_bx[write_index] <= result_bx;
      queue_group_mask[write_index] <= match_group_mask;
      queue_deadtime_mask[write_index] <= match_deadtime_mask;
      queue_lost[write_index] <= result_lost;
      queue_slot[write_index] <= match_slot;
    end
  end

  // head, bypassing an empty queue
  always_comb begin
    if (queue_empty) begin
      head_valid = match_done;
      head_evn = result_evn;
      head_bx = result_bx;
      head_group_mask = match_group_mask;
      head_deadtime_mask = match_deadtime_mask;
      head_lost = result_lost;
      head_slot = match_slot;
    end else begin
      head_valid = 1'b1;
      head_evn = queue_evn[read_index];
      head_bx = queue_bx[read_index];
      head_group_mask = queue_group_mask[read_index];
      head_deadtime_mask = queue_deadtime_mask[read_index];
      head_lost = queue_lost[read_index];
      head_slot = queue_slot[read_index];
    end
  end

endmodule
