module cathode_readout #(
  parameter int HISTORY_DEPTH = 84
) (
  input  logic        clk,
  input  logic        rst_n,

  // front ends
  input  logic [47:0] fe0_data,
  input  logic        fe0_valid,
  output logic        fe0_req,

  input  logic [47:0] fe1_data,
  input  logic        fe1_valid,
  output logic        fe1_req,

  input  logic [47:0] fe2_data,
  input  logic        fe2_valid,
  output logic        fe2_req,

  input  logic [47:0] fe3_data,
  input  logic        fe3_valid,
  output logic        fe3_req,

  input  logic [47:0] fe4_data,
  input  logic        fe4_valid,
  output logic        fe4_req,

  // track candidates
  input  logic [31:0] tc_data,
  input  logic        tc_valid,

  // level-1 accepts
  input  logic [11:0] l1a_bx,
  input  logic [23:0] l1a_evn,
  input  logic        l1a_valid,

  // serializer
  output logic [63:0] ser_data,
  output logic        ser_valid,
  output logic        ser_last,
  input  logic        ser_ready,

  // register interface
  input  logic        aclk,
  input  logic        aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // test
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  import crb_pkg::*;

  localparam int OUTPUT_FIFO_DEPTH = 8;

  logic core_rst_n;
  logic axi_rst_n;

  logic [47:0] fe_data [GROUPS];
  logic [4:0]  fe_valid;
  logic [4:0]  fe_req;

  logic [4:0]  cfg_group_enable;
  logic [7:0]  cfg_window_before;
  logic [7:0]  cfg_window_after;
  logic [11:0] cfg_timeout;
  logic [3:0]  cfg_quality_min;

  logic [14:0] slot_grant;
  logic [14:0] slot_close;
  logic [14:0] slot_close_truncated;
  logic [14:0] slot_close_overlong;
  logic [14:0] slot_release;
  logic [14:0] slot_pin;
  logic [14:0] slot_unpin;
  logic [14:0] slot_filling;
  logic [14:0] slot_truncated;
  logic [14:0] slot_overlong;
  logic [14:0] slot_free;
  logic [4:0]  lane_recovery;

  logic        history_write;
  logic [11:0] history_bx;
  logic [4:0]  history_owned;
  logic [9:0]  history_slot;
  logic [4:0]  history_deadtime;

  logic        match_valid;
  logic [11:0] match_bx;
  logic        match_done;
  logic [4:0]  match_group_mask;
  logic [4:0]  match_deadtime_mask;
  logic [9:0]  match_slot;

  logic        head_valid;
  logic [23:0] head_evn;
  logic [11:0] head_bx;
  logic [4:0]  head_group_mask;
  logic [4:0]  head_deadtime_mask;
  logic        head_lost;
  logic [9:0]  head_slot;
  logic        head_pop;
  logic [4:0]  queue_count;

  logic [4:0]  read_select;
  logic [8:0]  read_address;
  logic [63:0] bank_data [GROUPS];
  logic [63:0] read_data;

  logic        header_push;
  logic [63:17] header_word;
  logic        read_issued;
  logic        trailer_push;
  logic [9:0]  trailer_masks;
  logic        word_taken;

  logic        count_candidate;
  logic        count_ignored;
  logic [1:0]  count_refused;
  logic        count_accept;
  logic        count_dropped;
  logic        count_frame;
  logic [4:0]  count_lane_event;
  logic [4:0]  count_lane_dropped;
  logic [9:0]  count_lane_error;

  // resets
  reset_sync core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync axi_reset (
    .clk       (aclk),
    .rst_in_n  (aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  // The synchronized core reset is handed to each unit through a stage of
  // its own, so that its release spreads from some twenty flops in one cycle
  // and from each of them over one unit in the next.
  logic candidates_rst_n;
  logic history_rst_n;
  logic accepts_rst_n;
  logic frames_rst_n;
  logic outputs_rst_n;
  logic registers_rst_n;

  reset_stage candidates_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (candidates_rst_n)
  );

  reset_stage history_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (history_rst_n)
  );

  reset_stage accepts_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (accepts_rst_n)
  );

  reset_stage frames_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (frames_rst_n)
  );

  reset_stage outputs_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (outputs_rst_n)
  );

  reset_stage registers_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (registers_rst_n)
  );

  // front-end ports
  assign fe_data[0] = fe0_data;
  assign fe_data[1] = fe1_data;
  assign fe_data[2] = fe2_data;
  assign fe_data[3] = fe3_data;
  assign fe_data[4] = fe4_data;
  assign fe_valid = {fe4_valid, fe3_valid, fe2_valid, fe1_valid, fe0_valid};
  assign fe0_req = fe_req[0];
  assign fe1_req = fe_req[1];
  assign fe2_req = fe_req[2];
  assign fe3_req = fe_req[3];
  assign fe4_req = fe_req[4];

  // lanes and buffer banks
  for (genvar g = 0; g < GROUPS; g++) begin : group

    logic        write_clk;
    logic        write_enable;
    logic [8:0]  write_address;
    logic [63:0] write_data;
    logic        lane_rst_n;
    logic        bank_rst_n;

    reset_stage lane_reset (
      .clk       (clk),
      .rst_in_n  (core_rst_n),
      .test_mode (test_mode),
      .rst_out_n (lane_rst_n)
    );

    reset_stage bank_reset (
      .clk       (clk),
      .rst_in_n  (core_rst_n),
      .test_mode (test_mode),
      .rst_out_n (bank_rst_n)
    );

    intake_lane lane (
      .clk                  (clk),
      .rst_n                (lane_rst_n),
      .scan_en              (scan_en),
      .fe_data              (fe_data[g]),
      .fe_valid             (fe_valid[g]),
      .fe_req               (fe_req[g]),
      .slot_grant           (slot_grant[3*g +: 3]),
      .slot_close           (slot_close[3*g +: 3]),
      .slot_close_truncated (slot_close_truncated[3*g +: 3]),
      .slot_close_overlong  (slot_close_overlong[3*g +: 3]),
      .recovery             (lane_recovery[g]),
      .write_clk            (write_clk),
      .write_enable         (write_enable),
      .write_address        (write_address),
      .write_data           (write_data),
      .count_event          (count_lane_event[g]),
      .count_dropped        (count_lane_dropped[g]),
      .count_error          (count_lane_error[2*g +: 2])
    );

    event_buffer bank (
      .clk           (clk),
      .rst_n         (bank_rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .write_clk     (write_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_select   (read_select[g]),
      .read_address  (read_address),
      .read_data     (bank_data[g])
    );

  end

  // read bus
  assign read_data = bank_data[0] | bank_data[1] | bank_data[2] | bank_data[3] | bank_data[4];

  // candidates and history
  candidate_loop candidates (
    .clk                  (clk),
    .rst_n                (candidates_rst_n),
    .tc_valid             (tc_valid),
    .tc_data              (tc_data),
    .cfg_group_enable     (cfg_group_enable),
    .cfg_quality_min      (cfg_quality_min),
    .lane_recovery        (lane_recovery),
    .history_release      (slot_release),
    .slot_close           (slot_close),
    .slot_close_truncated (slot_close_truncated),
    .slot_close_overlong  (slot_close_overlong),
    .slot_pin             (slot_pin),
    .slot_unpin           (slot_unpin),
    .slot_grant           (slot_grant),
    .history_write        (history_write),
    .history_bx           (history_bx),
    .history_owned        (history_owned),
    .history_slot         (history_slot),
    .history_deadtime     (history_deadtime),
    .slot_filling         (slot_filling),
    .slot_truncated       (slot_truncated),
    .slot_overlong        (slot_overlong),
    .slot_free            (slot_free),
    .count_candidate      (count_candidate),
    .count_ignored        (count_ignored),
    .count_refused        (count_refused)
  );

  track_history #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) history (
    .clk                 (clk),
    .rst_n               (history_rst_n),
    .cfg_timeout         (cfg_timeout),
    .cfg_window_before   (cfg_window_before),
    .cfg_window_after    (cfg_window_after),
    .write_valid         (history_write),
    .write_bx            (history_bx),
    .write_owned         (history_owned),
    .write_slot          (history_slot),
    .write_deadtime      (history_deadtime),
    .match_valid         (match_valid),
    .match_bx            (match_bx),
    .match_done          (match_done),
    .match_group_mask    (match_group_mask),
    .match_deadtime_mask (match_deadtime_mask),
    .match_slot          (match_slot),
    .slot_pin            (slot_pin),
    .slot_release        (slot_release)
  );

  // accepts and frames
  accept_queue accepts (
    .clk                 (clk),
    .rst_n               (accepts_rst_n),
    .l1a_valid           (l1a_valid),
    .l1a_bx              (l1a_bx),
    .l1a_evn             (l1a_evn),
    .match_valid         (match_valid),
    .match_bx            (match_bx),
    .match_done          (match_done),
    .match_group_mask    (match_group_mask),
    .match_deadtime_mask (match_deadtime_mask),
    .match_slot          (match_slot),
    .head_valid          (head_valid),
    .head_evn            (head_evn),
    .head_bx             (head_bx),
    .head_group_mask     (head_group_mask),
    .head_deadtime_mask  (head_deadtime_mask),
    .head_lost           (head_lost),
    .head_slot           (head_slot),
    .head_pop            (head_pop),
    .queue_count         (queue_count),
    .count_accept        (count_accept),
    .count_dropped       (count_dropped)
  );

  frame_builder #(
    .FIFO_DEPTH (OUTPUT_FIFO_DEPTH)
  ) frames (
    .clk                (clk),
    .rst_n              (frames_rst_n),
    .head_valid         (head_valid),
    .head_evn           (head_evn),
    .head_bx            (head_bx),
    .head_group_mask    (head_group_mask),
    .head_deadtime_mask (head_deadtime_mask),
    .head_lost          (head_lost),
    .head_slot          (head_slot),
    .head_pop           (head_pop),
    .slot_filling       (slot_filling),
    .slot_truncated     (slot_truncated),
    .slot_overlong      (slot_overlong),
    .slot_unpin         (slot_unpin),
    .read_select        (read_select),
    .read_address       (read_address),
    .header_push        (header_push),
    .header_word        (header_word),
    .read_issued        (read_issued),
    .trailer_push       (trailer_push),
    .trailer_masks      (trailer_masks),
    .word_taken         (word_taken)
  );

  output_stage #(
    .FIFO_DEPTH (OUTPUT_FIFO_DEPTH)
  ) outputs (
    .clk           (clk),
    .rst_n         (outputs_rst_n),
    .header_push   (header_push),
    .header_word   (header_word),
    .read_issued   (read_issued),
    .trailer_push  (trailer_push),
    .trailer_masks (trailer_masks),
    .word_taken    (word_taken),
    .read_data     (read_data),
    .ser_data      (ser_data),
    .ser_valid     (ser_valid),
    .ser_last      (ser_last),
    .ser_ready     (ser_ready),
    .count_frame   (count_frame)
  );

  // registers
  control_registers registers (
    .aclk                (aclk),
    .arst_n              (axi_rst_n),
    .clk                 (clk),
    .rst_n               (registers_rst_n),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .cfg_group_enable    (cfg_group_enable),
    .cfg_window_before   (cfg_window_before),
    .cfg_window_after    (cfg_window_after),
    .cfg_timeout         (cfg_timeout),
    .cfg_quality_min     (cfg_quality_min),
    .lane_recovery       (lane_recovery),
    .queue_count         (queue_count),
    .slot_free           (slot_free),
    .count_candidate     (count_candidate),
    .count_ignored       (count_ignored),
    .count_refused       (count_refused),
    .count_accept        (count_accept),
    .count_dropped       (count_dropped),
    .count_frame         (count_frame),
    .count_lane_event    (count_lane_event),
    .count_lane_dropped  (count_lane_dropped),
    .count_lane_error    (count_lane_error)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
