module frame_builder #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // descriptor queue head
  input  logic        head_valid,
  input  logic [23:0] head_evn,
  input  logic [11:0] head_bx,
  input  logic [4:0]  head_group_mask,
  input  logic [4:0]  head_deadtime_mask,
  input  logic        head_lost,
  input  logic [9:0]  head_slot,
  output logic        head_pop,

  // slot state
  input  logic [14:0] slot_filling,
  input  logic [14:0] slot_truncated,
  input  logic [14:0] slot_overlong,
  output logic [14:0] slot_unpin,

  // buffer reads
  output logic [4:0]  read_select,
  output logic [8:0]  read_address,

  // word requests to the output stage
  output logic        header_push,
  output logic [63:17] header_word,
  output logic        read_issued,
  output logic        trailer_push,
  output logic [9:0]  trailer_masks,
  input  logic        word_taken
);

  import crb_pkg::*;

  localparam int CAPACITY = FIFO_DEPTH + 1;
  localparam int RESERVED_BITS = $clog2(CAPACITY + 1);

  function automatic logic [8:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd1:    return 9'd144;
      2'd2:    return 9'd288;
      default: return 9'd0;
    endcase
  endfunction

  function automatic logic [1:0] slot_of_group(input logic [9:0] slots, input logic [2:0] group_index);
    case (group_index)
      3'd1:    return slots[3:2];
      3'd2:    return slots[5:4];
      3'd3:    return slots[7:6];
      3'd4:    return slots[9:8];
      default: return slots[1:0];
    endcase
  endfunction

  function automatic logic slot_state(input logic [14:0] state, input logic [3:0] slot_index);
    logic [15:0] padded;
    padded = {1'b0, state};
    return padded[slot_index];
  endfunction

  function automatic logic [2:0] lowest_group(input logic [4:0] mask);
    lowest_group = 3'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (mask[g]) begin
        lowest_group = 3'(g);
      end
    end
  endfunction

  // frame state
  logic        frame_active;
  logic        reading;
  logic [2:0]  current_group;
  logic [1:0]  current_slot;
  logic [4:0]  pending_groups;
  logic [9:0]  frame_slot;
  logic [7:0]  read_index;
  logic [8:0]  read_pointer;
  logic [4:0]  truncated_mask;
  logic [4:0]  overlong_mask;
  logic        read_issued_before;
  logic        popped;
  logic        popped_before;
  logic [RESERVED_BITS-1:0] reserved;
  logic        taken_seen;

  logic        pop;
  logic        effective_reading;
  logic [2:0]  effective_group;
  logic [1:0]  effective_slot;
  logic [4:0]  effective_pending;
  logic [9:0]  effective_frame_slot;
  logic [7:0]  effective_index;
  logic [8:0]  effective_pointer;
  logic [3:0]  effective_slot_index;
  logic [2:0]  next_group;
  logic [1:0]  next_slot;
  logic        issue;
  logic        last_of_slot;
  logic        trailer_request;

  // No pop in the cycle after a trailer request. A trailer enters the fifo two
  // cycles after its request and a header two cycles after its pop, so a pop
  // that soon could meet the trailer.
  assign pop = head_valid
            && !frame_active
            && !trailer_push
            && (reserved <= RESERVED_BITS'(CAPACITY - 2));
  assign head_pop = pop;

  // current group, taken from the head in the pop cycle
  always_comb begin
    if (pop) begin
      effective_reading = head_group_mask != 5'b00000;
      effective_group = lowest_group(head_group_mask);
      effective_frame_slot = head_slot;
      effective_slot = slot_of_group(head_slot, effective_group);
      effective_pending = head_group_mask & ~(5'b00001 << effective_group);
      effective_index = 8'd0;
      effective_pointer = slot_base(effective_slot);
    end else begin
      effective_reading = reading;
      effective_group = current_group;
      effective_frame_slot = frame_slot;
      effective_slot = current_slot;
      effective_pending = pending_groups;
      effective_index = read_index;
      effective_pointer = read_pointer;
    end
  end

  assign effective_slot_index = 4'(3 * effective_group) + 4'(effective_slot);
  assign next_group = lowest_group(effective_pending);
  assign next_slot = slot_of_group(effective_frame_slot, next_group);
  assign last_of_slot = effective_index == 8'(SLOT_WORDS - 1);

  // one read a cycle while the output stage has room for every word in flight
  assign issue = effective_reading
              && !slot_state(slot_filling, effective_slot_index)
              && (pop || (reserved <= RESERVED_BITS'(CAPACITY - 1)));

  // The trailer is requested three cycles after the last read or the pop at
  // the earliest, because the output stage folds each word into its crc a
  // cycle after the word enters the fifo, and the trailer word must take the
  // finished crc. The pop matters in a frame without groups.
  assign trailer_request = frame_active
                        && !reading
                        && !read_issued
                        && !read_issued_before
                        && !popped
                        && !popped_before
                        && (reserved <= RESERVED_BITS'(CAPACITY - 1));

  assign trailer_masks = {overlong_mask, truncated_mask};

  // read addressing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      reading <= 1'b0;
      current_group <= 3'd0;
      current_slot <= 2'd0;
      pending_groups <= 5'b00000;
      frame_slot <= 10'd0;
      read_index <= 8'd0;
      read_pointer <= 9'd0;
      truncated_mask <= 5'b00000;
      overlong_mask <= 5'b00000;
      read_select <= 5'b00000;
      read_address <= 9'd0;
      read_issued <= 1'b0;
      read_issued_before <= 1'b0;
      popped <= 1'b0;
      popped_before <= 1'b0;
      header_push <= 1'b0;
      trailer_push <= 1'b0;
      slot_unpin <= 15'd0;
    end else begin
      if (pop) begin
        frame_active <= 1'b1;
        truncated_mask <= 5'b00000;
        overlong_mask <= 5'b00000;
      end else if (trailer_request) begin
        frame_active <= 1'b0;
      end

      reading <= effective_reading;
      current_group <= effective_group;
      current_slot <= effective_slot;
      pending_groups <= effective_pending;
      frame_slot <= effective_frame_slot;
      read_index <= effective_index;
      read_pointer <= effective_pointer;
      read_select <= 5'b00000;
      slot_unpin <= 15'd0;

      if (issue) begin
        read_select <= 5'b00001 << effective_group;
        read_address <= effective_pointer;
        // a frame's first read comes in its pop cycle, before the cleared masks are seen
        if (effective_index == 8'd0) begin
          truncated_mask <= (pop ? 5'b00000 : truncated_mask)
                          | (5'(slot_state(slot_truncated, effective_slot_index)) << effective_group);
          overlong_mask <= (pop ? 5'b00000 : overlong_mask)
                         | (5'(slot_state(slot_overlong, effective_slot_index)) << effective_group);
        end
        if (last_of_slot) begin
          slot_unpin <= 15'd1 << effective_slot_index;
          if (effective_pending == 5'b00000) begin
            reading <= 1'b0;
          end
          current_group <= next_group;
          current_slot <= next_slot;
          pending_groups <= effective_pending & ~(5'b00001 << next_group);
          read_index <= 8'd0;
          read_pointer <= slot_base(next_slot);
        end else begin
          read_index <= effective_index + 8'd1;
          read_pointer <= effective_pointer + 9'd1;
        end
      end

      read_issued <= issue;
      read_issued_before <= read_issued;
      popped <= pop;
      popped_before <= popped;
      header_push <= pop;
      trailer_push <= trailer_request;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      header_word <= {head_evn, head_bx, head_group_mask, head_deadtime_mask, head_lost};
    end
  end

  // Space is reserved in the output fifo and port register for every requested
  // word, and returned two cycles after the take, through a register at each end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      taken_seen <= 1'b0;
    end else begin
      reserved <= reserved
                + RESERVED_BITS'(pop)
                + RESERVED_BITS'(issue)
                + RESERVED_BITS'(trailer_request)
                - RESERVED_BITS'(taken_seen);
      taken_seen <= word_taken;
    end
  end

endmodule
