module sram_512x32 (
  input  logic        clk0,
  input  logic        enable0,
  input  logic [8:0]  address0,
  input  logic [31:0] data0,
  input  logic        clk1,
  input  logic        enable1,
  input  logic [8:0]  address1,
  output logic [31:0] data1
);

  // port 0 only writes, so its read data is left open
  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0   (clk0),
    .csb0   (!enable0),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (address0),
    .din0   (data0),
    .dout0  (),
    .clk1   (clk1),
    .csb1   (!enable1),
    .addr1  (address1),
    .dout1  (data1)
  );

endmodule
