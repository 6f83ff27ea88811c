module output_stage #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // word requests from the frame builder
  input  logic        header_push,
  input  logic [63:17] header_word,
  input  logic        read_issued,
  input  logic        trailer_push,
  input  logic [9:0]  trailer_masks,
  output logic        word_taken,

  // buffer reads
  input  logic [63:0] read_data,

  // serializer pins
  output logic [63:0] ser_data,
  output logic        ser_valid,
  output logic        ser_last,
  input  logic        ser_ready,

  output logic        count_frame
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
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

  // request registers, reads delayed to match the banks
  logic        read_arriving_next;
  logic        read_arriving;
  logic        trailer_pending;
  logic [9:0]  trailer_held;
  logic [31:0] trailer_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_arriving_next <= 1'b0;
      read_arriving <= 1'b0;
      trailer_pending <= 1'b0;
      trailer_held <= 10'd0;
    end else begin
      read_arriving_next <= read_issued;
      read_arriving <= read_arriving_next;
      trailer_pending <= trailer_push;
      if (trailer_push) begin
        trailer_held <= trailer_masks;
      end
    end
  end

  assign trailer_high = {22'h000000, trailer_held};

  // The crc works on a registered copy of each word, a cycle behind the fifo
  // write, so that the read bus from the far banks ends in flops.
  logic [31:0] crc;
  logic        crc_load;
  logic        crc_first;
  logic [63:0] crc_word;
  logic [31:0] crc_source;
  logic [31:0] crc64_next;
  logic [31:0] crc32_next;
  logic [31:0] trailer_crc;

  assign crc_source = crc_first ? 32'hFFFF_FFFF : crc;

  for (genvar i = 0; i < 32; i++) begin : crc_bit
    localparam logic [95:0] TERMS64 = crc64_terms(5'(i));
    localparam logic [63:0] TERMS32 = crc32_terms(5'(i));
    assign crc64_next[i] = ^({crc_source, crc_word} & TERMS64);
    assign crc32_next[i] = ^({crc, trailer_high} & TERMS32);
  end

  assign trailer_crc = ~crc32_next;

  // The header crosses the die from the frame builder, so it is registered
  // here first. It still enters the fifo a cycle ahead of the first data word.
  logic         header_arrived;
  logic [63:17] header_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_arrived <= 1'b0;
    end else begin
      header_arrived <= header_push;
    end
  end

  always_ff @(posedge clk) begin
    if (header_push) begin
      header_held <= header_word;
    end
  end

  // words into the fifo, exactly one source at a time
  logic        stage_valid;
  logic [64:0] stage_word;

  always_comb begin
    stage_valid = 1'b1;
    if (header_arrived) begin
      stage_word = {1'b0, header_held, 17'h00000};
    end else if (read_arriving) begin
      stage_word = {1'b0, read_data};
    end else if (trailer_pending) begin
      stage_word = {1'b1, trailer_high, trailer_crc};
    end else begin
      stage_valid = 1'b0;
      stage_word = {1'b0, read_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 32'hFFFF_FFFF;
      crc_load <= 1'b0;
      crc_first <= 1'b0;
    end else begin
      crc_load <= header_arrived || read_arriving;
      crc_first <= header_arrived;
      if (crc_load) begin
        crc <= crc64_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    crc_word <= stage_word[63:0];
  end

  // output fifo and port registers
  logic [64:0]             fifo [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] fifo_write_pointer;
  logic [POINTER_BITS-1:0] fifo_read_pointer;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic                    output_load;
  logic                    fifo_empty;
  logic                    fifo_pop;
  logic                    fifo_push;

  assign output_load = !ser_valid || ser_ready;
  assign fifo_empty = fifo_count == '0;
  assign fifo_pop = output_load && !fifo_empty;
  assign fifo_push = stage_valid && !(output_load && fifo_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ser_valid <= 1'b0;
      ser_last <= 1'b0;
      ser_data <= 64'd0;
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      word_taken <= 1'b0;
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
        fifo_write_pointer <= fifo_write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_BITS'(fifo_push) - COUNT_BITS'(fifo_pop);
      word_taken <= ser_valid && ser_ready;
      count_frame <= ser_valid && ser_ready && ser_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write_pointer] <= stage_word;
    end
  end

endmodule
