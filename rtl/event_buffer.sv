module event_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // write port from the lane
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,

  // read port from the frame builder
  input  logic        read_select,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data
);

  logic        bank_clk;
  logic        select_delayed;
  logic        group_select;
  logic        macro_write;
  logic        macro_read;
  logic [63:0] macro_data;
  logic [63:0] read_register;

  // select pipeline on the free-running clock, so the select clears while the bank clock stops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_delayed <= 1'b0;
      group_select <= 1'b0;
    end else begin
      select_delayed <= read_select;
      group_select <= select_delayed;
    end
  end

  clock_gate bank_gate (
    .clk         (clk),
    .enable      (read_select | select_delayed),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  assign macro_write = write_enable & !test_mode;
  assign macro_read = read_select & !test_mode;

  // low half
  sram_512x32 low_half (
    .clk0     (write_clk),
    .enable0  (macro_write),
    .address0 (write_address),
    .data0    (write_data[31:0]),
    .clk1     (bank_clk),
    .enable1  (macro_read),
    .address1 (read_address),
    .data1    (macro_data[31:0])
  );

  // high half
  sram_512x32 high_half (
    .clk0     (write_clk),
    .enable0  (macro_write),
    .address0 (write_address),
    .data0    (write_data[63:32]),
    .clk1     (bank_clk),
    .enable1  (macro_read),
    .address1 (read_address),
    .data1    (macro_data[63:32])
  );

  // macro data is valid only after the falling edge, so it is registered at the pins
  always_ff @(posedge bank_clk) begin
    read_register <= macro_data;
  end

  assign read_data = read_register & {64{group_select}};

endmodule
