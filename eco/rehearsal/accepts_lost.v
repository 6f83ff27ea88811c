// STATUS[31] of the rehearsal patch, on the nets of the register file that
// it taps. perform_write is perform && access_write, and read_data_old is
// the D net of core_read_data[31] before the change.
module accepts_lost (
  input  clk,
  input  rst_n,
  input  dropped_seen,
  input  perform,
  input  perform_write,
  input  hit_status,
  input  access_strobe_3,
  input  access_data_31,
  input  read_data_old,
  output read_data_new
);

  reg accepts_lost;
  wire status_clear;

  // perform_write already holds perform, which is named as well so that the
  // clear shares the read's gate of perform and hit_status
  assign status_clear = perform & hit_status & perform_write & access_strobe_3 & access_data_31;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      accepts_lost <= 1'b0;
    else if (dropped_seen)
      accepts_lost <= 1'b1;
    else if (status_clear)
      accepts_lost <= 1'b0;
  end

  // a read of STATUS finds the old bit at 0, so an OR adds the flag
  assign read_data_new = read_data_old | (perform & hit_status & accepts_lost);

endmodule
