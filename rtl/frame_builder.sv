module frame_builder (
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
  input  logic [63:0] read_data,

  // serializer pins
  output logic [63:0] ser_data,
  output logic        ser_valid,
  output logic        ser_last,
  input  logic        ser_ready,

  output logic        count_frame
);

  import crb_pkg::*;

  localparam int FIFO_DEPTH = 8;
  localparam int CAPACITY = FIFO_DEPTH + 1;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;

  // serial crc, evaluated at elaboration only
  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [63:0] data, input int width);
    logic [31:0] remainder;
    remainder = crc;
    for (int k = width - 1; k >= 0; k--) begin
      if (remainder[31] ^ data[k]) begin
        remainder = {remainder[30:0], 1'b0} ^ CRC_POLY;
      end else begin
        remainder = {remainder[30:0], 1'b0};
      end
    end
    return remainder;
  endfunction

  // state and data bits that feed one bit of the parallel update
  function automatic logic [95:0] crc64_terms(input logic [4:0] bit_index);
    logic [95:0] terms;
    logic [95:0] unit;
    logic [31:0] result;
    for (int j = 0; j < 96; j++) begin
      unit = 96'd1 << j;
      result = crc_serial(unit[95:64], unit[63:0], 64);
      terms[j] = result[bit_index];
    end
    return terms;
  endfunction

  function automatic logic [63:0] crc32_terms(input logic [4:0] bit_index);
    logic [63:0] terms;
    logic [63:0] unit;
    logic [31:0] result;
    for (int j = 0; j < 64; j++) begin
      unit = 64'd1 << j;
      result = crc_serial(unit[63:32], {32'h0000_0000, unit[31:0]}, 32);
      terms[j] = result[bit_index];
    end
    return terms;
  endfunction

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
  logic [63:17] header_word;
  logic        header_crc_pending;
  logic [31:0] crc;
  logic        read_issued;
  logic        read_arriving_next;
  logic        read_arriving;
  logic [3:0]  reserved;
  logic        taken_delayed;

  // output fifo
  logic [64:0] fifo [FIFO_DEPTH];
  logic [2:0]  fifo_write_pointer;
  logic [2:0]  fifo_read_pointer;
  logic [3:0]  fifo_count;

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
  logic        trailer_push;
  logic [63:0] header;
  logic [31:0] trailer_high;
  logic [31:0] trailer_crc;
  logic [31:0] crc_source;
  logic [63:0] crc_data;
  logic [31:0] crc64_next;
  logic [31:0] crc32_next;
  logic        stage_valid;
  logic [64:0] stage_word;
  logic        output_load;
  logic        fifo_empty;
  logic        fifo_pop;
  logic        fifo_push;

  // descriptor pop
  assign pop = head_valid && !frame_active && (reserved <= 4'(CAPACITY - 2));
  assign head_pop = pop;

  assign header = {head_evn, head_bx, head_group_mask, head_deadtime_mask, head_lost, 17'h00000};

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

  // one read a cycle while the stage has room for every word in flight
  assign issue = effective_reading
              && !slot_state(slot_filling, effective_slot_index)
              && (pop || (reserved <= 4'(CAPACITY - 1)));

  assign trailer_push = frame_active
                     && !reading
                     && !read_issued
                     && !read_arriving_next
                     && !read_arriving
                     && !header_crc_pending
                     && (reserved <= 4'(CAPACITY - 1));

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
      read_arriving_next <= 1'b0;
      read_arriving <= 1'b0;
      slot_unpin <= 15'd0;
    end else begin
      if (pop) begin
        frame_active <= 1'b1;
        truncated_mask <= 5'b00000;
        overlong_mask <= 5'b00000;
      end else if (trailer_push) begin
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
      read_arriving_next <= read_issued;
      read_arriving <= read_arriving_next;
    end
  end

  // crc update networks
  assign crc_source = header_crc_pending ? 32'hFFFF_FFFF : crc;
  assign crc_data = header_crc_pending ? {header_word, 17'h00000} : read_data;
  assign trailer_high = {22'h000000, overlong_mask, truncated_mask};

  for (genvar i = 0; i < 32; i++) begin : crc_bit
    localparam logic [95:0] TERMS64 = crc64_terms(5'(i));
    localparam logic [63:0] TERMS32 = crc32_terms(5'(i));
    assign crc64_next[i] = ^({crc_source, crc_data} & TERMS64);
    assign crc32_next[i] = ^({crc, trailer_high} & TERMS32);
  end

  assign trailer_crc = ~crc32_next;

  // header copy and running crc
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_crc_pending <= 1'b0;
      crc <= 32'hFFFF_FFFF;
    end else begin
      header_crc_pending <= pop;
      if (header_crc_pending || read_arriving) begin
        crc <= crc64_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      header_word <= header[63:17];
    end
  end

  // words into the output stage, exactly one source at a time
  always_comb begin
    stage_valid = 1'b1;
    if (pop) begin
      stage_word = {1'b0, header};
    end else if (read_arriving) begin
      stage_word = {1'b0, read_data};
    end else if (trailer_push) begin
      stage_word = {1'b1, trailer_high, trailer_crc};
    end else begin
      stage_valid = 1'b0;
      stage_word = {1'b0, read_data};
    end
  end

  // space reserved in the fifo and output register, returned a cycle after each take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
      taken_delayed <= 1'b0;
    end else begin
      reserved <= reserved + 4'(pop) + 4'(issue) + 4'(trailer_push) - 4'(taken_delayed);
      taken_delayed <= ser_valid & ser_ready;
    end
  end

  // output stage
  assign output_load = !ser_valid || ser_ready;
  assign fifo_empty = fifo_count == 4'd0;
  assign fifo_pop = output_load && !fifo_empty;
  assign fifo_push = stage_valid && !(output_load && fifo_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ser_valid <= 1'b0;
      ser_last <= 1'b0;
      ser_data <= 64'd0;
      fifo_write_pointer <= 3'd0;
      fifo_read_pointer <= 3'd0;
      fifo_count <= 4'd0;
      count_frame <= 1'b0;
    end else begin
      if (output_load) begin
        if (!fifo_empty) begin
          ser_valid <= 1'b1;
          ser_last <= fifo[fifo_read_pointer][64];
          ser_data <= fifo[fifo_read_pointer][63:0];
        end else begin
          ser_valid <= stage_valid;
          ser_last <= stage_valid && stage_word[64];
          ser_data <= stage_word[63:0];
        end
      end
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
      count_frame <= ser_valid && ser_ready && ser_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write_pointer] <= stage_word;
    end
  end

endmodule
