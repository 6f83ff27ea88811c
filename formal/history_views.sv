// Two views of the history with the same names inside, one of the RTL and
// one of the mutant, for a structural equivalence proof. Each view also
// shows the slot fields masked by their owned bits, which is the part of
// entry_slot and tail_slot that the outputs can read.
module history_gold_view #(
  parameter int HISTORY_DEPTH = 84
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] cfg_timeout,
  input  logic [7:0]  cfg_window_before,
  input  logic [7:0]  cfg_window_after,
  input  logic        write_valid,
  input  logic [11:0] write_bx,
  input  logic [4:0]  write_owned,
  input  logic [9:0]  write_slot,
  input  logic [4:0]  write_deadtime,
  input  logic        match_valid,
  input  logic [11:0] match_bx,
  output logic        match_done,
  output logic [4:0]  match_group_mask,
  output logic [4:0]  match_deadtime_mask,
  output logic [9:0]  match_slot,
  output logic [14:0] slot_pin,
  output logic [14:0] slot_release
);

  track_history #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) history (.*);

  (* keep *) logic [9:0] owned_slot [HISTORY_DEPTH+1];
  (* keep *) logic [9:0] owned_tail_slot;

  for (genvar p = 0; p <= HISTORY_DEPTH; p++) begin : place
    for (genvar g = 0; g < 5; g++) begin : group
      assign owned_slot[p][2*g +: 2] = history.entry_slot[p][2*g +: 2] & {2{history.entry_owned[p][g]}};
    end
  end

  for (genvar g = 0; g < 5; g++) begin : tail_group
    assign owned_tail_slot[2*g +: 2] = history.tail_slot[2*g +: 2] & {2{history.tail_owned[g]}};
  end

endmodule

module history_gate_view #(
  parameter int HISTORY_DEPTH = 84
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] cfg_timeout,
  input  logic [7:0]  cfg_window_before,
  input  logic [7:0]  cfg_window_after,
  input  logic        write_valid,
  input  logic [11:0] write_bx,
  input  logic [4:0]  write_owned,
  input  logic [9:0]  write_slot,
  input  logic [4:0]  write_deadtime,
  input  logic        match_valid,
  input  logic [11:0] match_bx,
  output logic        match_done,
  output logic [4:0]  match_group_mask,
  output logic [4:0]  match_deadtime_mask,
  output logic [9:0]  match_slot,
  output logic [14:0] slot_pin,
  output logic [14:0] slot_release
);

  track_history_mutant #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) history (.*);

  (* keep *) logic [9:0] owned_slot [HISTORY_DEPTH+1];
  (* keep *) logic [9:0] owned_tail_slot;

  for (genvar p = 0; p <= HISTORY_DEPTH; p++) begin : place
    for (genvar g = 0; g < 5; g++) begin : group
      assign owned_slot[p][2*g +: 2] = history.entry_slot[p][2*g +: 2] & {2{history.entry_owned[p][g]}};
    end
  end

  for (genvar g = 0; g < 5; g++) begin : tail_group
    assign owned_tail_slot[2*g +: 2] = history.tail_slot[2*g +: 2] & {2{history.tail_owned[g]}};
  end

endmodule
