module intake_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // front-end pins
  input  logic [47:0] fe_data,
  input  logic        fe_valid,
  output logic        fe_req,

  // slots of this group
  input  logic [2:0]  slot_grant,
  output logic [2:0]  slot_close,
  output logic [2:0]  slot_close_truncated,
  output logic [2:0]  slot_close_overlong,
  output logic        recovery,

  // buffer write port, on the lane's gated clock
  output logic        write_clk,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,

  // counter increments
  output logic        count_event,
  output logic        count_dropped,
  output logic [1:0]  count_error
);

  import crb_pkg::*;

  typedef enum logic [1:0] {
    WAIT    = 2'd0,
    RECEIVE = 2'd1,
    GUARD   = 2'd2,
    DRAIN   = 2'd3
  } lane_state_t;

  // the first-word timer runs from the request or from the last word of the previous event,
  // whichever is later. each start point is loaded with its distance to the edge at which a
  // missing word is first certain, to keep the timeout from acting early.
  localparam int WAIT_LIMIT = FIRST_WORD_TIMEOUT + 2;
  localparam int WAIT_AFTER_EVENT = 2;

  logic        pin_valid;
  logic [47:0] pin_data;
  logic        lane_clk;
  logic        lane_enable;

  lane_state_t state;
  logic [1:0]  queue_slot [SLOTS];
  logic [1:0]  queue_count;
  logic [7:0]  word_count;
  logic [5:0]  idle_count;
  logic [10:0] timer;
  logic [47:0] hold;
  logic [8:0]  write_pointer;

  lane_state_t state_next;
  logic [1:0]  queue_slot_next [SLOTS];
  logic [1:0]  queue_count_next;
  logic [7:0]  word_count_next;
  logic [5:0]  idle_count_next;
  logic [10:0] timer_next;
  logic [47:0] hold_next;
  logic [8:0]  write_pointer_next;
  logic        write_enable_next;
  logic [63:0] write_data_next;
  logic        fe_req_next;
  logic [2:0]  close_next;
  logic [2:0]  close_truncated_next;
  logic [2:0]  close_overlong_next;
  logic        count_event_next;
  logic        count_dropped_next;
  logic [1:0]  count_error_next;

  logic        granted;
  logic [1:0]  grant_slot;
  logic        head_waiting;
  logic [1:0]  head_slot;
  logic [2:0]  queued_mask;
  logic [8:0]  head_base;
  logic        error_truncated;
  logic        error_overlong;
  logic        complete;
  logic        start_event;
  logic        last_word;
  logic        push;
  logic        active_after;
  logic [1:0]  queue_count_popped;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= fe_data;
  end

  // lane clock
  assign lane_enable = pin_valid
                     | granted
                     | (state != WAIT)
                     | (queue_count != 2'd0)
                     | fe_req
                     | write_enable
                     | (|slot_close)
                     | count_event
                     | count_dropped
                     | (|count_error);

  clock_gate lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  assign write_clk = lane_clk;

  // grant and queue head
  assign granted = |slot_grant;
  assign grant_slot = slot_grant[2] ? 2'd2 : (slot_grant[1] ? 2'd1 : 2'd0);
  assign head_waiting = queue_count != 2'd0;
  assign head_slot = queue_slot[0];

  always_comb begin
    queued_mask = 3'b000;
    for (int i = 0; i < SLOTS; i++) begin
      if (queue_count > 2'(i)) begin
        queued_mask[queue_slot[i]] = 1'b1;
      end
    end
  end

  always_comb begin
    case (head_slot)
      2'd1:    head_base = 9'd144;
      2'd2:    head_base = 9'd288;
      default: head_base = 9'd0;
    endcase
  end

  // event bounds
  assign start_event = (state == WAIT) && pin_valid && head_waiting;
  assign last_word = (state == RECEIVE) && pin_valid && (word_count == 8'(EVENT_WORDS - 1));
  assign complete = (state == GUARD) && !pin_valid && (idle_count == 6'(FE_EVENT_GAP - 1));
  assign error_overlong = (state == GUARD) && pin_valid;
  assign error_truncated = ((state == WAIT) && head_waiting && !pin_valid && (timer >= 11'(WAIT_LIMIT)))
                         || ((state == RECEIVE) && !pin_valid && (idle_count == 6'(EVENT_TIMEOUT)));

  assign queue_count_popped = complete ? queue_count - 2'd1 : queue_count;
  assign active_after = ((state == RECEIVE) || (state == GUARD)) && !complete;
  assign push = granted && (state != DRAIN) && !error_truncated && !error_overlong;

  // next state
  always_comb begin
    state_next = state;
    queue_slot_next = queue_slot;
    queue_count_next = queue_count;
    word_count_next = word_count;
    idle_count_next = idle_count;
    timer_next = (timer == 11'h7FF) ? timer : timer + 11'd1;
    hold_next = hold;
    write_pointer_next = write_pointer;
    write_enable_next = 1'b0;
    write_data_next = write_data;
    fe_req_next = 1'b0;
    close_next = 3'b000;
    close_truncated_next = 3'b000;
    close_overlong_next = 3'b000;
    count_event_next = 1'b0;
    count_dropped_next = 1'b0;
    count_error_next = 2'd0;

    // word intake and folding
    if (start_event) begin
      state_next = RECEIVE;
      word_count_next = 8'd1;
      idle_count_next = 6'd0;
      hold_next = pin_data;
      write_pointer_next = head_base;
    end else if ((state == RECEIVE) && pin_valid) begin
      word_count_next = word_count + 8'd1;
      idle_count_next = 6'd0;
      case (word_count[1:0])
        2'd1: begin
          write_data_next = {pin_data[15:0], hold};
          hold_next = {16'h0000, pin_data[47:16]};
        end
        2'd2: begin
          write_data_next = {pin_data[31:0], hold[31:0]};
          hold_next = {32'h0000_0000, pin_data[47:32]};
        end
        2'd3: begin
          write_data_next = {pin_data, hold[15:0]};
        end
        default: begin
          hold_next = pin_data;
        end
      endcase
      if (word_count[1:0] != 2'd0) begin
        write_enable_next = 1'b1;
        write_pointer_next = write_pointer + 9'd1;
      end
      if (last_word) begin
        state_next = GUARD;
        timer_next = 11'(WAIT_AFTER_EVENT);
      end
    end else if ((state == RECEIVE) || (state == GUARD)) begin
      idle_count_next = idle_count + 6'd1;
    end else if ((state == WAIT) && pin_valid) begin
      count_dropped_next = 1'b1;
    end

    // complete event
    if (complete) begin
      state_next = WAIT;
      close_next[head_slot] = 1'b1;
      count_event_next = 1'b1;
      queue_slot_next[0] = queue_slot[1];
      queue_slot_next[1] = queue_slot[2];
      queue_count_next = queue_count - 2'd1;
    end

    // grant: request, or closed at once while recovering
    if (push) begin
      fe_req_next = 1'b1;
      queue_slot_next[queue_count_popped] = grant_slot;
      queue_count_next = queue_count_popped + 2'd1;
      if (queue_count_popped == {1'b0, active_after}) begin
        timer_next = 11'd0;
      end
    end

    // errors close every slot of the lane
    if (error_truncated || error_overlong) begin
      state_next = DRAIN;
      timer_next = 11'd0;
      queue_count_next = 2'd0;
      close_next = queued_mask | slot_grant;
      close_truncated_next = queued_mask | slot_grant;
      if (error_overlong) begin
        close_truncated_next[head_slot] = 1'b0;
        close_overlong_next[head_slot] = 1'b1;
        count_dropped_next = 1'b1;
      end
      count_error_next = 2'(queue_count) + 2'(granted);
    end

    // recovery
    if (state == DRAIN) begin
      count_dropped_next = pin_valid;
      close_next = slot_grant;
      close_truncated_next = slot_grant;
      count_error_next = {1'b0, granted};
      if (timer == 11'(DRAIN_CYCLES - 1)) begin
        state_next = WAIT;
      end
    end
  end

  // lane registers
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      recovery <= 1'b0;
      queue_count <= 2'd0;
      for (int i = 0; i < SLOTS; i++) begin
        queue_slot[i] <= 2'd0;
      end
      word_count <= 8'd0;
      idle_count <= 6'd0;
      timer <= 11'd0;
      write_pointer <= 9'd0;
      write_enable <= 1'b0;
      fe_req <= 1'b0;
      slot_close <= 3'b000;
      slot_close_truncated <= 3'b000;
      slot_close_overlong <= 3'b000;
      count_event <= 1'b0;
      count_dropped <= 1'b0;
      count_error <= 2'd0;
    end else begin
      state <= state_next;
      recovery <= state_next == DRAIN;
      queue_count <= queue_count_next;
      queue_slot <= queue_slot_next;
      word_count <= word_count_next;
      idle_count <= idle_count_next;
      timer <= timer_next;
      write_pointer <= write_pointer_next;
      write_enable <= write_enable_next;
      fe_req <= fe_req_next;
      slot_close <= close_next;
      slot_close_truncated <= close_truncated_next;
      slot_close_overlong <= close_overlong_next;
      count_event <= count_event_next;
      count_dropped <= count_dropped_next;
      count_error <= count_error_next;
    end
  end

  // write data and address
  always_ff @(posedge lane_clk) begin
    hold <= hold_next;
    write_data <= write_data_next;
    if (write_enable_next) begin
      write_address <= write_pointer;
    end
  end

endmodule
