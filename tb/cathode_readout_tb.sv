`timescale 1ns/1ps

module cathode_readout_tb;
  import crb_model::*;

  real period_ns = 12.475;
  string test_name = "normal";
  int seed = 1;

  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 0;
  logic aresetn = 0;
  bit aphase = 0;

  logic [47:0] fe_data [GROUPS];
  logic [GROUPS-1:0] fe_valid = '0;
  logic [GROUPS-1:0] fe_req;
  logic [31:0] tc_data = '0;
  logic tc_valid = 0;
  logic [11:0] l1a_bx = '0;
  logic [23:0] l1a_evn = '0;
  logic l1a_valid = 0;
  logic [63:0] ser_data;
  logic ser_valid;
  logic ser_last;
  logic ser_ready = 1;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_en = 0;
  logic test_mode = 0;

  cathode_readout dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe0_data(fe_data[0]),
    .fe0_valid(fe_valid[0]),
    .fe0_req(fe_req[0]),
    .fe1_data(fe_data[1]),
    .fe1_valid(fe_valid[1]),
    .fe1_req(fe_req[1]),
    .fe2_data(fe_data[2]),
    .fe2_valid(fe_valid[2]),
    .fe2_req(fe_req[2]),
    .fe3_data(fe_data[3]),
    .fe3_valid(fe_valid[3]),
    .fe3_req(fe_req[3]),
    .fe4_data(fe_data[4]),
    .fe4_valid(fe_valid[4]),
    .fe4_req(fe_req[4]),
    .tc_data(tc_data),
    .tc_valid(tc_valid),
    .l1a_bx(l1a_bx),
    .l1a_evn(l1a_evn),
    .l1a_valid(l1a_valid),
    .ser_data(ser_data),
    .ser_valid(ser_valid),
    .ser_last(ser_last),
    .ser_ready(ser_ready),
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // clocks, aclk rising with every second clk edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      aclk = !aphase;
      aphase = !aphase;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  int cycle = 0;
  int acycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;
  always @(posedge aclk)
    acycle <= acycle + 1;

  // random numbers
  bit [63:0] rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int urange(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(rand32() % 32'(hi - lo + 1));
  endfunction

  function automatic bit chance(int permille);
    return int'(rand32() % 1000) < permille;
  endfunction

  crb_reference model = new();

  // reset state seen by the bench
  int core_take_from = NEVER;
  int core_reset_at = -NEVER;
  int axi_take_from = NEVER;
  bit judged = 0;

  function automatic bit core_active(int k);
    return rst_n === 1'b1 && k >= core_take_from;
  endfunction

  // front-end boards
  localparam int FE_NORMAL = 0;
  localparam int FE_SHORT = 1;
  localparam int FE_LONG = 2;
  localparam int FE_SILENT = 3;
  localparam int FE_PAUSE = 4;
  localparam int FE_LATE = 5;

  request_fifo fe_queue [GROUPS];
  int fe_state [GROUPS];
  int fe_next [GROUPS];
  int fe_seq [GROUPS];
  int fe_cur_seq [GROUPS];
  int fe_cur_kind [GROUPS];
  int fe_cur_count [GROUPS];
  int fe_index [GROUPS];
  int fe_total [GROUPS];
  int fe_budget [GROUPS];
  int fe_prev_end [GROUPS];
  int fe_stray [GROUPS];
  int fe_stray_index [GROUPS];
  int fe_word_now [GROUPS];
  int fe_word_next [GROUPS];
  int fe_start_max = 100;
  int fe_gap_permille = 60;
  int fe_budget_max = 48;

  function automatic bit fe_idle(int g);
    return fe_state[g] == 0 && fe_queue[g].size() == 0 && fe_stray[g] == 0;
  endfunction

  function automatic int fe_step(int g, int k);
    int t = k + 1;
    int word = -1;
    if (fe_req[g] === 1'b1 && core_active(k)) begin
      fe_request r = new();
      int kind;
      int count;
      r.edge_seen = k + 1;
      r.seq = fe_seq[g]++;
      r.kind = FE_NORMAL;
      r.count = 0;
      if (fe_queue[g].take_plan(kind, count)) begin
        r.kind = kind;
        r.count = count;
      end
      fe_queue[g].push(r);
      if (model.trace)
        $display("trace edge %0d: front end %0d request seq %0d kind %0d", k, g, r.seq, r.kind);
    end
    if (fe_state[g] == 3 && t >= fe_next[g])
      fe_state[g] = 0;
    if (fe_state[g] == 0) begin
      if (fe_stray[g] > 0 && fe_queue[g].size() == 0) begin
        fe_stray[g]--;
        return 8191 * 256 + (fe_stray_index[g]++ % 256);
      end
      if (fe_queue[g].size() > 0) begin
        fe_request head = fe_queue[g].first();
        int reference = max2(head.edge_seen, fe_prev_end[g]);
        if (head.kind == FE_SILENT) begin
          void'(fe_queue[g].pop());
          fe_state[g] = 3;
          fe_next[g] = reference + 300;
        end else if (head.kind == FE_LATE) begin
          // first word exactly count cycles after the later of request and previous event end
          fe_next[g] = max2(reference + head.count, fe_prev_end[g] + FE_EVENT_GAP + 1);
          fe_state[g] = 1;
        end else begin
          int earliest = max2(head.edge_seen + 1, fe_prev_end[g] + FE_EVENT_GAP + 1);
          int latest = max2(earliest, reference + fe_start_max);
          fe_next[g] = urange(earliest, latest);
          fe_state[g] = 1;
        end
      end
    end
    if ((fe_state[g] == 1 || fe_state[g] == 2) && t >= fe_next[g]) begin
      int gap;
      if (fe_state[g] == 1) begin
        fe_request head = fe_queue[g].pop();
        fe_cur_seq[g] = head.seq;
        fe_cur_kind[g] = head.kind;
        fe_cur_count[g] = head.count;
        fe_total[g] = (head.kind == FE_SHORT) ? head.count : (head.kind == FE_LONG) ? EVENT_WORDS + head.count : EVENT_WORDS;
        fe_index[g] = 0;
        if (model.trace)
          $display("trace edge %0d: front end %0d starts seq %0d", t, g, fe_cur_seq[g]);
        fe_budget[g] = (head.kind == FE_PAUSE) ? 0 : fe_budget_max;
        fe_state[g] = 2;
      end
      word = fe_cur_seq[g] * 256 + fe_index[g];
      fe_index[g]++;
      if (fe_index[g] == fe_total[g]) begin
        fe_prev_end[g] = t;
        if (fe_cur_kind[g] == FE_SHORT) begin
          fe_state[g] = 3;
          fe_next[g] = t + 80;
        end else begin
          fe_state[g] = 0;
        end
      end else begin
        gap = 0;
        if (fe_cur_kind[g] == FE_PAUSE && fe_index[g] == EVENT_WORDS / 2)
          gap = fe_cur_count[g];
        else if (fe_budget[g] > 0 && chance(fe_gap_permille) && !(fe_cur_kind[g] == FE_LONG && fe_index[g] >= EVENT_WORDS - 2))
          gap = urange(1, min2(FE_GAP_MAX, fe_budget[g]));
        fe_budget[g] -= gap;
        fe_next[g] = t + 1 + gap;
      end
    end
    return word;
  endfunction

  // candidate and accept traffic
  int cand_permille = 0;
  int two_group_percent = 30;
  bit [4:0] cand_groups = 5'h1F;
  bit [4:0] blocked_groups = 5'h00;
  int quality_low = 8;
  int accept_permille = 0;
  int latency_min = 40;
  int latency_max = 300;
  int bx_offset = 0;
  bit [31:0] cand_directed [$];
  bit cand_directed_force [$];
  bit [11:0] accept_directed [$];
  bit accept_waiting = 0;
  bit [11:0] accept_waiting_bx;
  bit [23:0] next_evn = 24'h000100;
  bit ring_valid [4];
  bit [11:0] ring_bx [4];
  int recent_edge [$];
  bit [11:0] recent_bx [$];
  int last_accept_edge = -NEVER;
  int latency_evn = -1;
  int latency_accept_edge;
  bit [23:0] last_accept_evn;
  bit [23:0] accept_evn_at [$];
  bit timed_watch = 0;
  int timed_accept_edge [$];
  bit [11:0] timed_accept_bx [$];

  function automatic bit [11:0] bx_now(int t);
    return 12'((t / 2) + bx_offset);
  endfunction

  function automatic bit [31:0] make_candidate(int g, bit two, bit [11:0] bx, int quality);
    int key;
    int pattern;
    if (two && g < 4 && (g == 0 || rand32() % 2 == 0)) begin
      key = 96 * g + 95 - urange(0, 3);
      pattern = 15;
    end else if (two && g > 0) begin
      key = 96 * g + urange(0, 3);
      pattern = 15;
    end else begin
      key = 96 * g + urange(20, 75);
      pattern = urange(0, 15);
    end
    return {bx, 9'(key), 4'(pattern), 4'(quality), 3'(rand32())};
  endfunction

  function automatic bit candidate_safe(bit [31:0] data, int t);
    bit [4:0] selected = select_groups(data[19:11], data[10:7]) & model.group_enable;
    if (data[19:11] >= 480)
      return 1;
    if (selected & blocked_groups)
      return 0;
    for (int g = 0; g < GROUPS; g++)
      if (selected[g] && model.lane_unsafe(g, t))
        return 0;
    if (accept_waiting && model.in_window(data[31:20], accept_waiting_bx))
      return 0;
    return 1;
  endfunction

  function automatic void traffic_step(int k);
    int t = k + 1;
    bit send = 0;
    bit [31:0] data = {rand32()};
    bit [11:0] abx;
    bit accept_now = 0;
    if (cand_directed.size() > 0) begin
      data = cand_directed[0];
      if (cand_directed_force[0] || candidate_safe(data, t)) begin
        void'(cand_directed.pop_front());
        void'(cand_directed_force.pop_front());
        send = 1;
      end
    end else if (cand_permille > 0 && chance(cand_permille)) begin
      int g;
      bit two;
      bit [11:0] bx;
      int quality;
      do
        g = urange(0, 4);
      while (!cand_groups[g]);
      two = urange(0, 99) < two_group_percent;
      bx = bx_now(t) - 12'(urange(0, 2));
      quality = urange(quality_low, 15);
      data = make_candidate(g, two, bx, quality);
      send = candidate_safe(data, t);
    end
    tc_valid <= send;
    tc_data <= data;
    ring_valid[t % 4] = send;
    ring_bx[t % 4] = data[31:20];
    if (send && core_active(t)) begin
      model.candidate(t, data);
      recent_edge.push_back(t);
      recent_bx.push_back(data[31:20]);
      while (recent_edge.size() > 0 && recent_edge[0] < t - 2000) begin
        void'(recent_edge.pop_front());
        void'(recent_bx.pop_front());
      end
    end

    if (timed_accept_edge.size() > 0 && timed_accept_edge[0] <= t) begin
      if (accept_waiting || timed_accept_edge[0] < t)
        mismatch($sformatf("bench: accept for edge %0d not sent", timed_accept_edge[0]));
      accept_waiting = 1;
      accept_waiting_bx = timed_accept_bx.pop_front();
      void'(timed_accept_edge.pop_front());
    end
    if (!accept_waiting) begin
      if (accept_directed.size() > 0) begin
        accept_waiting = 1;
        accept_waiting_bx = accept_directed.pop_front();
      end else if (accept_permille > 0 && chance(accept_permille)) begin
        accept_waiting = 1;
        accept_waiting_bx = random_accept_bx(t);
      end
    end
    abx = accept_waiting_bx;
    if (accept_waiting) begin
      accept_now = 1;
      for (int back = 1; back <= 2; back++)
        if (ring_valid[(t - back) % 4] && model.in_window(ring_bx[(t - back) % 4], abx))
          accept_now = 0;
    end
    l1a_valid <= accept_now;
    l1a_bx <= accept_now ? abx : 12'(rand32());
    l1a_evn <= accept_now ? next_evn : 24'(rand32());
    if (accept_now) begin
      if (core_active(t))
        model.accept(t, abx, next_evn);
      last_accept_edge = t;
      if (int'(next_evn) == latency_evn)
        latency_accept_edge = t;
      last_accept_evn = next_evn;
      if (timed_watch)
        accept_evn_at.push_back(next_evn);
      next_evn = next_evn + 24'(urange(1, 3));
      accept_waiting = 0;
    end
  endfunction

  // accept bx: mostly a candidate seen latency_min to latency_max cycles ago
  function automatic bit [11:0] random_accept_bx(int t);
    int choices [$];
    foreach (recent_edge[i])
      if (recent_edge[i] <= t - latency_min && recent_edge[i] >= t - latency_max)
        choices.push_back(i);
    if (choices.size() > 0 && urange(0, 99) < 85)
      return recent_bx[choices[urange(0, choices.size() - 1)]] + 12'(urange(-2, 2));
    return bx_now(t) - 12'(urange(latency_min / 2, latency_max / 2));
  endfunction

  // serializer
  int ready_mode = 0;
  int ready_permille = 900;
  int ready_hold = 0;
  bit ready_force_low = 0;
  bit prev_valid = 0;
  bit prev_taken = 0;
  logic [63:0] prev_data;
  logic prev_last;
  bit in_frame = 0;
  int frame_word = 0;
  bit [23:0] frame_evn;
  int header_edge;
  bit ready_clean;
  bit frame_settled;
  int frame_data_words;
  int flow_frames = 0;
  int flow_five_frames = 0;
  int frame_cycles_full = 0;
  int five_group_trailers = 0;
  int first_five_edge = -1;
  int last_five_edge = -1;
  int accept_latency = -1;
  bit rate_window = 0;
  int rate_frames = 0;
  bit [23:0] watch_evn [2];
  bit [4:0] watch_gmask [2];
  int watch_trailer_edge = -1;

  function automatic bit next_ready();
    if (ready_force_low)
      return 0;
    case (ready_mode)
      0: return 1;
      1: return chance(ready_permille);
      default: begin
        if (ready_hold > 0) begin
          ready_hold--;
          return 0;
        end
        if (chance(40)) begin
          ready_hold = chance(500) ? 0 : urange(1, 40);
          return 0;
        end
        return 1;
      end
    endcase
  endfunction

  function automatic bit [63:0] unknown_bits(logic [63:0] value);
    bit [63:0] result;
    for (int i = 0; i < 64; i++)
      result[i] = value[i] !== 1'b0 && value[i] !== 1'b1;
    return result;
  endfunction

  function automatic void serializer_step(int k, bit active);
    bit ready = next_ready();
    bit taken;
    if (judged && ser_valid !== 1'b1 && ser_valid !== 1'b0)
      mismatch($sformatf("edge %0d: ser_valid unknown", k));
    if (!active) begin
      if (judged && rst_n === 1'b0 && ser_valid === 1'b1)
        mismatch($sformatf("edge %0d: ser_valid high in reset", k));
      ser_ready <= ready;
      prev_valid = 0;
      in_frame = 0;
      return;
    end
    if (prev_valid && !prev_taken) begin
      if (ser_valid !== 1'b1)
        mismatch($sformatf("edge %0d: ser_valid fell before the word was taken", k));
      else if (ser_data !== prev_data || ser_last !== prev_last)
        mismatch($sformatf("edge %0d: ser_data moved while ser_ready was low", k));
    end
    if (ser_valid === 1'b1)
      model.ser_visible(k, ser_data, ser_last);
    taken = ser_valid === 1'b1 && ready;
    if (in_frame && !ready)
      ready_clean = 0;

    // data words of settled slots leave one a cycle while ser_ready stays high
    if (in_frame && ser_valid !== 1'b1 && ready_clean && frame_settled && frame_word >= 2
        && frame_word <= frame_data_words)
      mismatch($sformatf("edge %0d: event %06x gap after data word %0d with ser_ready high", k, frame_evn,
                         frame_word - 2));
    if (taken) begin
      model.ser_take(k + 1, ser_data, ser_last, unknown_bits(ser_data));
      if (!in_frame) begin
        in_frame = 1;
        frame_word = 0;
        frame_evn = ser_data[63:40];
        header_edge = k + 1;
        frame_data_words = SLOT_WORDS * $countones(ser_data[27:23]);
        frame_settled = model.frame_slots_closed(k);
        for (int i = 0; i < 2; i++)
          if (ser_data[63:40] == watch_evn[i])
            watch_gmask[i] = ser_data[27:23];
        ready_clean = 1;
      end else if (frame_word == 1 && int'(frame_evn) == latency_evn) begin
        accept_latency = k + 1 - latency_accept_edge;
        latency_evn = -1;
      end
      if (ser_last) begin
        in_frame = 0;
        if (ready_clean && frame_settled && frame_data_words > 0) begin
          flow_frames++;
          if (frame_data_words == GROUPS * SLOT_WORDS)
            flow_five_frames++;
        end
        if (frame_evn == watch_evn[0])
          watch_trailer_edge = k + 1;
        if (model.last_gmask == 5'h1F) begin
          if (ready_clean)
            frame_cycles_full = max2(frame_cycles_full, k + 1 - header_edge + 1);
          if (rate_window) begin
            if (first_five_edge < 0)
              first_five_edge = k + 1;
            else
              rate_frames++;
            last_five_edge = k + 1;
          end
          five_group_trailers++;
        end
      end
      frame_word++;
    end
    ser_ready <= ready;
    prev_valid = ser_valid === 1'b1;
    prev_taken = taken;
    prev_data = ser_data;
    prev_last = ser_last;
  endfunction

  // register master
  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    bit auto_check;
    bit check_status;
    int state;
    int start_at;
    int aw_at;
    int w_at;
    int offered_edge;
    int hs_edge;
    int resp_edge;
    int resp_seen_edge;
    bit [1:0] resp;
    bit [31:0] rdata;
    int core_reset_edge;
  } axi_op_t;

  axi_op_t ops [$];
  int op_waiting [$];
  int op_write = -1;
  int op_read = -1;
  bit axi_concurrent = 0;
  int bready_permille = 1000;
  int rready_permille = 1000;
  int axi_delay_max = 0;
  bit prev_bvalid = 0;
  bit prev_bhs = 0;
  bit [1:0] prev_bresp;
  bit prev_rvalid = 0;
  bit prev_rhs = 0;
  bit [33:0] prev_rbeat;
  bit prev_both_valid = 0;
  int pending_b = -1;
  int pending_r = -1;
  int pending_aw = -1;
  int pending_ar = -1;
  int pending_edge;
  bit [1:0] pending_bresp;
  bit [1:0] pending_rresp;
  bit [31:0] pending_rdata;

  function automatic void axi_clear_pending();
    pending_b = -1;
    pending_r = -1;
    pending_aw = -1;
    pending_ar = -1;
  endfunction

  // transfers foreseen at the previous step count once their edge has passed without an AXI reset
  function automatic void axi_commit();
    if (pending_b >= 0 && op_write == pending_b) begin
      ops[op_write].resp = pending_bresp;
      ops[op_write].resp_edge = pending_edge;
      ops[op_write].state = 3;
      check_op(op_write);
      op_write = -1;
    end
    if (pending_r >= 0 && op_read == pending_r) begin
      ops[op_read].resp = pending_rresp;
      ops[op_read].rdata = pending_rdata;
      ops[op_read].resp_edge = pending_edge;
      ops[op_read].state = 3;
      check_op(op_read);
      op_read = -1;
    end
    if (pending_aw >= 0 && op_write == pending_aw) begin
      ops[op_write].state = 2;
      ops[op_write].hs_edge = pending_edge;
    end
    if (pending_ar >= 0 && op_read == pending_ar) begin
      ops[op_read].state = 2;
      ops[op_read].hs_edge = pending_edge;
    end
    axi_clear_pending();
  endfunction

  function automatic int axi_submit(bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strb, bit auto_check);
    axi_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.auto_check = auto_check;
    op.check_status = 0;
    op.state = 0;
    op.hs_edge = NEVER;
    op.resp_edge = NEVER;
    op.resp_seen_edge = NEVER;
    op.offered_edge = NEVER;
    op.core_reset_edge = NEVER;
    ops.push_back(op);
    op_waiting.push_back(ops.size() - 1);
    return ops.size() - 1;
  endfunction

  function automatic void check_op(int id);
    axi_op_t op = ops[id];
    bit [31:0] lo;
    bit [31:0] hi;
    bit [31:0] mask;
    bit [31:0] value;
    if (op.core_reset_edge != NEVER) begin
      if (op.resp == 2'd2 && (op.write || op.rdata == 0))
        return;
      if (op.resp == 2'd0 && op.resp_seen_edge <= op.core_reset_edge + 6)
        return;
      mismatch($sformatf("%s %03x abandoned by a core reset at edge %0d answered %0d data %08x",
                         op.write ? "write" : "read", op.addr, op.core_reset_edge, op.resp, op.rdata));
      return;
    end
    if (!op.auto_check)
      return;
    if (op.resp != (model.listed(op.addr) ? 2'd0 : 2'd2))
      mismatch($sformatf("%s %03x answered %0d", op.write ? "write" : "read", op.addr, op.resp));
    if (op.write) begin
      if (op.resp == 2'd0)
        model.write_register(op.addr, op.data, op.strb);
      return;
    end
    if (!model.listed(op.addr)) begin
      if (op.rdata != 0)
        mismatch($sformatf("read of unlisted %03x gave %08x", op.addr, op.rdata));
      return;
    end
    model.expect_read(op.addr, op.hs_edge, op.resp_edge, lo, hi, mask);
    if (op.addr == ADDR_STATUS) begin
      if (!op.check_status)
        return;
      model.expect_status(op.hs_edge, lo, mask);
      hi = lo;
    end
    if (lo == hi) begin
      if ((op.rdata & mask) != (lo & mask))
        mismatch($sformatf("read %03x at edge %0d gave %08x, expected %08x (mask %08x)", op.addr, op.hs_edge,
                           op.rdata, lo, mask));
    end else begin
      value = op.rdata - lo;
      if (value > hi - lo)
        mismatch($sformatf("read %03x at edge %0d gave %0d, expected %0d to %0d", op.addr, op.hs_edge,
                           op.rdata, lo, hi));
    end
  endfunction

  function automatic void axi_abandon_all();
    axi_clear_pending();
    if (op_write >= 0)
      ops[op_write].state = 4;
    if (op_read >= 0)
      ops[op_read].state = 4;
    op_write = -1;
    op_read = -1;
  endfunction

  // this runs half a clk cycle before an aclk edge, and what it drives is what that edge samples.
  // a handshake is therefore judged on the driven valid or ready and recorded once the edge has passed.
  function automatic void axi_step(int k);
    int e = k + 1;
    int a = acycle + 1;
    bit bready_next;
    bit rready_next;
    bit b_hs;
    bit r_hs;
    bit awv = 0;
    bit wv = 0;
    bit arv = 0;
    if (!judged)
      return;
    if (debug_axi)
      $display("axi edge %0d a %0d aw %b%b w %b%b b %b%b ar %b%b r %b%b op %0d/%0d", k, a, s_axi_awvalid, s_axi_awready,
               s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid,
               s_axi_rready, op_write, op_read);
    if (aresetn === 1'b1)
      axi_commit();
    if (aresetn !== 1'b1) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
          || s_axi_rvalid !== 1'b0 || s_axi_bresp !== 2'b0 || s_axi_rresp !== 2'b0 || s_axi_rdata !== 32'b0)
        mismatch($sformatf("edge %0d: AXI output not low while aresetn is low", k));
      axi_abandon_all();
      s_axi_awvalid <= 0;
      s_axi_wvalid <= 0;
      s_axi_arvalid <= 0;
      s_axi_bready <= 0;
      s_axi_rready <= 0;
      prev_bvalid = 0;
      prev_rvalid = 0;
      prev_both_valid = 0;
      return;
    end
    if (s_axi_awready !== s_axi_wready)
      mismatch($sformatf("edge %0d: awready and wready differ", k));
    if ((s_axi_awready === 1'b1 || s_axi_arready === 1'b1) && (a < axi_take_from || rst_n !== 1'b1 && k >= core_reset_at + 4))
      mismatch($sformatf("edge %0d: AXI ready high while a reset holds the interface", k));
    if ((s_axi_awready === 1'b1 || s_axi_arready === 1'b1) && rst_n === 1'b1 && test_mode === 1'b0 && e < core_take_from)
      mismatch($sformatf("edge %0d: AXI ready high before the core takes inputs again at edge %0d", k, core_take_from));
    if (s_axi_awready === 1'b1 && !prev_both_valid)
      mismatch($sformatf("edge %0d: awready without write address and data valid the cycle before", k));
    if (s_axi_bvalid !== 1'b1 && s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b1 && s_axi_rvalid !== 1'b0)
      mismatch($sformatf("edge %0d: AXI response valid unknown", k));

    // responses, taken at edge e with the ready driven now
    if (prev_bvalid && !prev_bhs && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_bresp))
      mismatch($sformatf("edge %0d: write response changed before it was taken", k));
    if (prev_rvalid && !prev_rhs && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== prev_rbeat))
      mismatch($sformatf("edge %0d: read response changed before it was taken", k));
    if (s_axi_bvalid === 1'b1) begin
      if (op_write < 0 || ops[op_write].state != 2)
        mismatch($sformatf("edge %0d: write response without a write", k));
      else if (ops[op_write].resp_seen_edge == NEVER)
        ops[op_write].resp_seen_edge = k;
    end
    if (s_axi_rvalid === 1'b1) begin
      if (op_read < 0 || ops[op_read].state != 2)
        mismatch($sformatf("edge %0d: read response without a read", k));
      else if (ops[op_read].resp_seen_edge == NEVER)
        ops[op_read].resp_seen_edge = k;
    end
    bready_next = chance(bready_permille);
    rready_next = chance(rready_permille);
    s_axi_bready <= bready_next;
    s_axi_rready <= rready_next;
    b_hs = s_axi_bvalid === 1'b1 && bready_next;
    r_hs = s_axi_rvalid === 1'b1 && rready_next;
    prev_bvalid = s_axi_bvalid === 1'b1;
    prev_bhs = b_hs;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid === 1'b1;
    prev_rhs = r_hs;
    prev_rbeat = {s_axi_rresp, s_axi_rdata};
    pending_edge = e;
    if (b_hs && op_write >= 0 && ops[op_write].state == 2) begin
      pending_b = op_write;
      pending_bresp = s_axi_bresp;
    end
    if (r_hs && op_read >= 0 && ops[op_read].state == 2) begin
      pending_r = op_read;
      pending_rresp = s_axi_rresp;
      pending_rdata = s_axi_rdata;
    end

    // start waiting accesses
    while (op_waiting.size() > 0) begin
      int id = op_waiting[0];
      if (!axi_concurrent && (op_write >= 0 || op_read >= 0))
        break;
      if (ops[id].write && op_write >= 0 || !ops[id].write && op_read >= 0)
        break;
      void'(op_waiting.pop_front());
      ops[id].state = 1;
      ops[id].aw_at = a + urange(0, axi_delay_max);
      ops[id].w_at = a + urange(0, axi_delay_max);
      if (ops[id].write)
        op_write = id;
      else
        op_read = id;
    end

    // valids for edge e stay high until an edge takes them
    if (op_write >= 0 && ops[op_write].state == 1) begin
      awv = s_axi_awvalid || a >= ops[op_write].aw_at;
      wv = s_axi_wvalid || a >= ops[op_write].w_at;
      if ((awv || wv) && ops[op_write].offered_edge == NEVER)
        ops[op_write].offered_edge = e;
    end
    if (op_read >= 0 && ops[op_read].state == 1) begin
      arv = s_axi_arvalid || a >= ops[op_read].aw_at;
      if (arv && ops[op_read].offered_edge == NEVER)
        ops[op_read].offered_edge = e;
    end
    s_axi_awvalid <= awv;
    s_axi_wvalid <= wv;
    s_axi_awaddr <= awv ? ops[op_write].addr : 12'(rand32());
    s_axi_wdata <= wv ? ops[op_write].data : rand32();
    s_axi_wstrb <= wv ? ops[op_write].strb : 4'(rand32());
    s_axi_arvalid <= arv;
    s_axi_araddr <= arv ? ops[op_read].addr : 12'(rand32());
    prev_both_valid = awv && wv;

    // address handshakes at edge e
    if ((awv && s_axi_awready === 1'b1) != (wv && s_axi_wready === 1'b1))
      mismatch($sformatf("edge %0d: write address and data taken apart", k));
    if (awv && wv && s_axi_awready === 1'b1)
      pending_aw = op_write;
    if (arv && s_axi_arready === 1'b1) begin
      if (op_write >= 0 && ops[op_write].state == 1 && ops[op_write].offered_edge <= ops[op_read].offered_edge
          && s_axi_awvalid && s_axi_wvalid)
        mismatch($sformatf("edge %0d: read taken ahead of a write offered with it", k));
      pending_ar = op_read;
    end
  endfunction

  int request_watch_group = -1;
  int request_watch_from;
  int request_watch_edge;

  // one step a cycle, between edges
  always @(negedge clk) begin : stepper
    int k;
    bit active;
    k = cycle;
    active = core_active(k);
    for (int g = 0; g < GROUPS; g++) begin
      fe_word_now[g] = fe_word_next[g];
      fe_word_next[g] = -1;
    end
    if (judged) begin
      if ($isunknown(fe_req))
        mismatch($sformatf("edge %0d: feN_req unknown", k));
      if (!active && rst_n === 1'b0 && fe_req !== 5'b0)
        mismatch($sformatf("edge %0d: feN_req high in reset", k));
    end
    if (request_watch_group >= 0 && k > request_watch_from && request_watch_edge < 0 && fe_req[request_watch_group] === 1'b1)
      request_watch_edge = k;
    if (active) begin
      model.observe_requests(k, fe_req);
      for (int g = 0; g < GROUPS; g++)
        model.lane_step(g, k, fe_word_now[g]);
      model.process_accepts(k);
    end
    serializer_step(k, active);
    for (int g = 0; g < GROUPS; g++) begin
      int word;
      word = fe_step(g, k);
      fe_word_next[g] = word;
      fe_valid[g] <= word >= 0;
      fe_data[g] <= (word >= 0) ? stream_word(g, word / 256, word % 256) : {rand32(), 16'(rand32())};
    end
    traffic_step(k);
    if (aclk == 1'b0)
      axi_step(k);
  end

  // scenario tasks
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_op(int id);
    int limit = 400;
    while (ops[id].state < 3 && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0)
      mismatch($sformatf("%s %03x never answered", ops[id].write ? "write" : "read", ops[id].addr));
  endtask

  task automatic wait_taken(int id);
    int limit = 400;
    while (ops[id].state < 2 && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0)
      mismatch($sformatf("%s %03x never taken", ops[id].write ? "write" : "read", ops[id].addr));
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    int id = axi_submit(1, addr, data, strb, 1);
    wait_op(id);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    int id = axi_submit(0, addr, 0, 0, 1);
    wait_op(id);
    data = ops[id].rdata;
  endtask

  task automatic read_status_quiet();
    int id = axi_submit(0, ADDR_STATUS, 0, 0, 1);
    ops[id].check_status = 1;
    wait_op(id);
  endtask

  task automatic read_all_registers();
    bit [31:0] value;
    for (int addr = 0; addr <= 12'h094; addr += 4)
      reg_read(12'(addr), value);
  endtask

  task automatic traffic(int candidates, int accepts);
    cand_permille = candidates;
    accept_permille = accepts;
  endtask

  // a sub-cycle offset clear of both clock edges
  function automatic real edge_clear_offset();
    real f = real'(urange(10, 40)) / 100.0;
    if (chance(500))
      f = f + 0.5;
    return f * period_ns;
  endfunction

  task automatic core_reset_assert();
    rst_n = 0;
    judged = 1;
    core_take_from = NEVER;
    core_reset_at = cycle;
    if (model.trace)
      $display("trace edge %0d: core reset asserted", cycle);
    model.reset_core(cycle);
    if (op_write >= 0 && (ops[op_write].state == 2 || pending_aw == op_write) && ops[op_write].core_reset_edge == NEVER)
      ops[op_write].core_reset_edge = cycle;
    if (op_read >= 0 && (ops[op_read].state == 2 || pending_ar == op_read) && ops[op_read].core_reset_edge == NEVER)
      ops[op_read].core_reset_edge = cycle;
    in_frame = 0;
    accept_waiting = 0;
    for (int g = 0; g < GROUPS; g++)
      fe_queue[g].clear_plan();
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    core_take_from = cycle + 4;
    if (model.trace)
      $display("trace edge %0d: core reset released", cycle);
  endtask

  task automatic axi_reset_assert();
    if (cycle >= pending_edge)
      axi_commit();
    aresetn = 0;
    judged = 1;
    axi_take_from = NEVER;
    axi_abandon_all();
  endtask

  task automatic axi_reset_release();
    aresetn = 1;
    axi_take_from = acycle + 3;
  endtask

  // reset pulses of the shortest length, started and ended between edges
  task automatic core_reset_pulse(int cycles = RST_MIN_CYCLES);
    real f = edge_clear_offset();
    @(posedge clk);
    #(f);
    core_reset_assert();
    repeat (cycles) @(posedge clk);
    #(f + 0.05 * period_ns);
    core_reset_release();
  endtask

  task automatic axi_reset_pulse(int aclk_cycles = ARST_MIN_CYCLES);
    real f = edge_clear_offset() + (chance(500) ? period_ns : 0.0);
    @(posedge aclk);
    #(f);
    axi_reset_assert();
    repeat (aclk_cycles) @(posedge aclk);
    #(f + 0.02 * period_ns);
    axi_reset_release();
  endtask

  task automatic drain(int limit = 60000);
    bit busy = 1;
    cand_permille = 0;
    accept_permille = 0;
    ready_force_low = 0;
    while (busy && limit > 0) begin
      @(posedge clk);
      limit--;
      busy = cand_directed.size() > 0 || accept_directed.size() > 0 || accept_waiting;
      for (int g = 0; g < GROUPS; g++)
        if (!fe_idle(g) || model.lanes[g].state != 0 || model.lanes[g].waiting.size() > 0)
          busy = 1;
      if (!busy)
        model.settle(cycle);
      busy = busy || !model.idle();
    end
    if (busy)
      mismatch("traffic did not drain");
    wait_cycles(40);
  endtask

  // quiet end: every counter exact, slots free once the history has expired
  task automatic final_checks();
    int wait_for;
    drain();
    wait_for = 0;
    for (int g = 0; g < GROUPS; g++)
      wait_for = max2(wait_for, model.lanes[g].recovery_start + DRAIN_CYCLES + 20 - cycle);
    wait_for = max2(wait_for, int'(model.history_timeout) + HISTORY_DEPTH + 40);
    wait_cycles(wait_for);
    read_all_registers();
    read_status_quiet();
  endtask

  task automatic power_up();
    #(0.2 * period_ns);
    rst_n = 0;
    aresetn = 0;
    judged = 1;
    core_take_from = NEVER;
    axi_take_from = NEVER;
    repeat (RST_MIN_CYCLES + 4) @(posedge clk);
    #(edge_clear_offset());
    aresetn = 1;
    axi_take_from = acycle + 3;
    #(period_ns);
    core_reset_release();
    wait_cycles(8);
  endtask

  task automatic set_config(bit [11:0] addr, bit [31:0] data);
    reg_write(addr, data);
    wait_cycles(6);
  endtask

  // directed candidate for one group, or two with the neighbour
  task automatic send_candidate(int g, bit two, bit [11:0] bx, bit force_send = 0);
    cand_directed.push_back(make_candidate(g, two, bx, 15));
    cand_directed_force.push_back(force_send);
  endtask

  task automatic wait_directed_done();
    while (cand_directed.size() > 0 || accept_directed.size() > 0 || accept_waiting)
      @(posedge clk);
    wait_cycles(4);
  endtask

  task automatic wait_slots_free(bit [4:0] groups, int limit = 20000);
    bit ok = 0;
    while (!ok && limit > 0) begin
      @(posedge clk);
      limit--;
      ok = 1;
      for (int g = 0; g < GROUPS; g++)
        if (groups[g] && (model.free_slots_sure(g, cycle) == 0 || model.lane_unsafe(g, cycle + 2)
                          || model.lane_recovering_sure(g, cycle + 3)))
          ok = 0;
    end
  endtask

  task automatic random_register_reads(int count, int spacing);
    bit [11:0] list [] = '{ADDR_ID, ADDR_CONTROL, ADDR_WINDOW, ADDR_TIMEOUT, ADDR_QUALITY, ADDR_STATUS,
                           12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h040, 12'h048, 12'h050,
                           12'h060, 12'h064, 12'h080, 12'h08C, 12'h018, 12'h0A0};
    for (int i = 0; i < count; i++) begin
      int id = axi_submit(0, list[urange(0, list.size() - 1)], 0, 0, 1);
      wait_op(id);
      wait_cycles(urange(spacing / 2, spacing));
    end
  endtask

  // five groups with three candidates of one bunch crossing
  task automatic send_five_groups(bit [11:0] bx);
    cand_directed.push_back({bx, 9'd95, 4'd15, 4'd15, 3'd0});
    cand_directed_force.push_back(0);
    cand_directed.push_back({bx, 9'd287, 4'd15, 4'd15, 3'd0});
    cand_directed_force.push_back(0);
    cand_directed.push_back({bx, 9'd400, 4'd0, 4'd15, 3'd0});
    cand_directed_force.push_back(0);
  endtask

  // tests
  task automatic test_normal();
    fe_gap_permille = 60;
    ready_mode = 1;
    ready_permille = 900;
    latency_min = 40;
    latency_max = 300;
    traffic(25, 6);
    fork
      wait_cycles(22000);
      random_register_reads(30, 600);
    join
    final_checks();
  endtask

  task automatic test_deadtime();
    bit [31:0] value;
    fe_gap_permille = 200;
    fe_start_max = 120;
    two_group_percent = 50;
    ready_mode = 1;
    latency_min = 20;
    latency_max = 300;
    traffic(120, 10);
    wait_cycles(6000);
    cand_groups = 5'b00110;
    traffic(200, 15);
    fork
      wait_cycles(10000);
      random_register_reads(10, 800);
    join
    cand_groups = 5'h1F;
    final_checks();
  endtask

  task automatic test_workload();
    int launched = 0;
    int offered = 0;
    int launch_edge = 0;
    int offer_edge = -NEVER;
    bit [11:0] target_bx;
    bit [31:0] dropped;
    bit [11:0] bx;
    fe_gap_permille = 5;
    fe_budget_max = 16;
    fe_start_max = 10;
    ready_mode = 0;

    // accept latency with an empty queue and complete slots
    bx = bx_now(cycle + 1);
    send_five_groups(bx);
    wait_directed_done();
    wait_cycles(300);
    latency_evn = int'(next_evn);
    accept_directed.push_back(bx);
    wait_directed_done();
    drain();

    // five-group accepts offered faster than frames leave, until the queue overflows
    set_config(ADDR_TIMEOUT, 1500);
    rate_window = 1;
    while (launched < 4 || offered < 44) begin
      @(posedge clk);
      if (launched < 4 && (launched == 0 || cycle >= launch_edge + 900)) begin
        bit ok = 1;
        for (int g = 0; g < GROUPS; g++)
          if (model.free_slots_sure(g, cycle) == 0)
            ok = 0;
        if (ok && cand_directed.size() == 0) begin
          target_bx = bx_now(cycle + 1);
          send_five_groups(target_bx);
          launch_edge = cycle;
          launched++;
        end
      end
      if (launched > 0 && offered < 44 && cycle >= launch_edge + 250 && cycle >= offer_edge + 110) begin
        accept_directed.push_back(target_bx);
        offer_edge = cycle;
        offered++;
      end
    end
    wait_directed_done();
    drain();
    rate_window = 0;
    reg_read(12'h030, dropped);
    if (dropped == 0)
      mismatch("workload: no accept was dropped, so the queue never filled");
    while (!model.history_empty(cycle))
      @(posedge clk);
    set_config(ADDR_TIMEOUT, 400);
    final_checks();
  endtask

  task automatic test_bursts();
    bit [11:0] bx;
    fe_gap_permille = 30;
    ready_mode = 1;
    ready_permille = 950;
    latency_min = 30;
    latency_max = 300;

    // one event in every group, then accept bursts on it while the serializer stalls
    for (int round = 0; round < 3; round++) begin
      wait_slots_free(5'h1F);
      bx = bx_now(cycle + 1);
      send_five_groups(bx);
      wait_directed_done();
      wait_cycles(urange(20, 300));
      ready_force_low = round != 1;
      for (int i = 0; i < 24; i++) begin
        accept_directed.push_back(bx + 12'(urange(-1, 1)));
        wait_directed_done();
        wait_cycles(urange(0, 6));
      end
      wait_cycles(urange(0, 40));
      ready_force_low = 0;
      drain();
    end

    // bursts in random traffic
    traffic(20, 0);
    for (int burst = 0; burst < 12; burst++) begin
      int n = urange(5, 22);
      wait_cycles(urange(200, 1500));
      for (int i = 0; i < n; i++) begin
        accept_directed.push_back(random_accept_bx(cycle + 1));
        wait_cycles(urange(1, 30));
      end
    end
    final_checks();
  endtask

  task automatic test_window();
    bit [11:0] bx;
    int c;
    set_config(ADDR_TIMEOUT, 200);
    set_config(ADDR_WINDOW, 32'h0005_0003);
    fe_gap_permille = 20;
    ready_mode = 1;

    // full history, accepts across it and at its edges
    for (int i = 0; i < 400; i++) begin
      send_candidate(urange(0, 4), chance(300), bx_now(cycle + cand_directed.size() + 1), 0);
      if (i % 23 == 22)
        accept_directed.push_back(bx_now(cycle + 1) - 12'(urange(10, 110)));
      if (i % 37 == 36) begin
        accept_directed.push_back(bx_now(cycle + 1) - 12'(urange(10, 110)));
        accept_directed.push_back(bx_now(cycle + 1) - 12'(urange(10, 110)));
      end
      @(posedge clk);
    end
    wait_directed_done();
    drain();
    wait_cycles(300);

    // expiry in the hit cycle, then one cycle late
    for (int round = 0; round < 6; round++) begin
      wait_slots_free(5'h1F);
      bx = 12'(rand32());
      send_candidate(urange(0, 4), 0, bx);
      wait_directed_done();
      c = model.entries[model.entries.size() - 1].cap;
      while (cycle + 1 < c + 1 + 200 - (round % 3))
        @(posedge clk);
      accept_directed.push_back(bx + 12'(urange(-3, 5)));
      if (round >= 3)
        accept_directed.push_back(bx);
      wait_directed_done();
      drain();
    end

    // overlapping windows of two accepts on consecutive cycles
    for (int round = 0; round < 6; round++) begin
      wait_slots_free(5'h1F);
      bx = 12'(rand32());
      for (int i = 0; i < 6; i++)
        send_candidate(urange(0, 4), chance(400), bx + 12'(i));
      wait_directed_done();
      wait_cycles(urange(5, 150));
      accept_directed.push_back(bx + 12'(urange(0, 3)));
      accept_directed.push_back(bx + 12'(urange(2, 8)));
      wait_directed_done();
      drain();
    end

    // a refused candidate older than a granted one
    fe_start_max = 20;
    for (int round = 0; round < 2; round++) begin
      wait_slots_free(5'h1F);
      bx = 12'(rand32());
      for (int i = 0; i < 3; i++)
        send_candidate(3, 0, bx - 12'd40);
      wait_directed_done();
      wait_cycles(150);
      send_candidate(3, 0, bx);
      wait_directed_done();
      wait_slots_free(5'b01000);
      send_candidate(3, 0, bx);
      send_candidate(1, 0, bx + 12'd1);
      wait_directed_done();
      wait_cycles(30);
      accept_directed.push_back(bx);
      wait_directed_done();
      drain();
    end
    // a hit entry leaves in its accept's compare cycle while its group is asked for every cycle
    fe_start_max = 10;
    ready_mode = 0;
    for (int round = 0; round < 2; round++)
      leave_in_hit_cycle(round == 1, urange(0, 4));
    ready_mode = 1;
    fe_start_max = 100;
    oldest_hit_rounds();
    set_config(ADDR_WINDOW, 32'h0003_0005);
    for (int pass = 0; pass < GROUPS; pass++) begin
      int others [$];
      int order [4];
      for (int g = 0; g < GROUPS; g++)
        if (g != pass)
          others.push_back(g);
      foreach (order[i])
        order[i] = others[(i + pass % 4) % 4];
      wrapped_triple_pass(40 + pass % 3, pass, order);
    end
    // the same at low, middle and high places of the storage, groups in descending order
    for (int pass = 0; pass < 3; pass++) begin
      int h = 2 * pass;
      int order [4];
      foreach (order[i])
        order[i] = (h + GROUPS - 1 - i) % GROUPS;
      wrapped_triple_pass(3 + 30 * pass, h, order);
    end
    tail_hit_sweep();
    window_edge_rounds();
    late_hit_chain();
    final_checks();
  endtask

  // the accept is compared in the last cycle in which the entry is live, so its frame must carry the
  // entry's event and one a cycle later must not. the slot may be granted again only after the last read.
  task automatic leave_in_hit_cycle(bit evict, int g);
    int h = (g + 2) % GROUPS;
    int timeout = evict ? 1000 : 400;
    int first_cap;
    int compare;
    int last_visible;
    bit [11:0] bx;
    bit [11:0] far;
    entry_c a;
    drain();
    set_config(ADDR_TIMEOUT, timeout);
    while (!model.history_empty(cycle) || model.free_slots_sure(g, cycle) < SLOTS || model.free_slots_sure(h, cycle) < 2
           || !fe_idle(g) || !model.lane_idle(g, cycle))
      @(posedge clk);
    bx = 12'(rand32());
    far = bx + 12'd1000;
    cand_directed.push_back({bx, 9'(96 * g + 48), 4'd0, 4'd15, 3'd0});
    cand_directed_force.push_back(1);
    wait_directed_done();
    a = model.entries[model.entries.size() - 1];
    while (a.slot[g] == null || a.slot[g].state == FILLING)
      @(posedge clk);
    wait_cycles(10);

    if (evict) begin
      // the entry is the oldest of a full history, and the third candidate for its group evicts it
      for (int i = 0; i < HISTORY_DEPTH - 3; i++) begin
        cand_directed.push_back({far, 9'(96 * h + 48), 4'd0, 4'd15, 3'd0});
        cand_directed_force.push_back(1);
      end
      for (int i = 0; i < 200; i++) begin
        cand_directed.push_back({far, 9'(96 * g + 48), 4'd0, 4'd15, 3'd0});
        cand_directed_force.push_back(1);
      end
      while (model.entries[model.entries.size() - 1] == a)
        @(posedge clk);
      first_cap = model.entries[model.entries.size() - 1].cap;
      compare = first_cap + HISTORY_DEPTH - 1 + 3;
    end else begin
      compare = a.cap + timeout + 3;
      while (cycle < compare - 60)
        @(posedge clk);
      for (int i = 0; i < 240; i++) begin
        cand_directed.push_back({far, 9'(96 * g + 48), 4'd0, 4'd15, 3'd0});
        cand_directed_force.push_back(1);
      end
    end

    // accepts compared in the leave cycle and in the one after it
    accept_evn_at.delete();
    watch_evn = '{24'hFFFFFF, 24'hFFFFFF};
    watch_gmask = '{5'h1F, 5'h1F};
    watch_trailer_edge = -1;
    request_watch_group = g;
    request_watch_from = compare;
    request_watch_edge = -1;
    timed_watch = 1;
    timed_accept_edge.push_back(compare - 1);
    timed_accept_bx.push_back(bx);
    timed_accept_edge.push_back(compare);
    timed_accept_bx.push_back(bx);
    while (accept_evn_at.size() < 2 && cycle < compare + 10)
      @(posedge clk);
    timed_watch = 0;
    if (accept_evn_at.size() == 2) begin
      watch_evn[0] = accept_evn_at[0];
      watch_evn[1] = accept_evn_at[1];
    end
    wait_directed_done();
    drain();
    request_watch_group = -1;
    while (!model.history_empty(cycle))
      @(posedge clk);

    last_visible = watch_trailer_edge - 2;
    $display("%s of group %0d in the hit cycle %0d: frame groups %05b then %05b, last word after edge %0d, next request after edge %0d",
             evict ? "eviction" : "expiry", g, compare, watch_gmask[0], watch_gmask[1], last_visible, request_watch_edge);
    if (watch_gmask[1] != 5'b0)
      mismatch($sformatf("accept compared after the %s cycle of its entry carried groups %05b",
                         evict ? "eviction" : "expiry", watch_gmask[1]));
    if (watch_gmask[0] != 5'(1 << g))
      mismatch($sformatf("accept compared in the %s cycle of its entry carried groups %05b, not group %0d",
                         evict ? "eviction" : "expiry", watch_gmask[0], g));
    else if (request_watch_edge < last_visible - 1)
      mismatch($sformatf("group %0d requested after edge %0d, before the last read of the frame (word shown after edge %0d)",
                         g, request_watch_edge, last_visible));
    else if (request_watch_edge > last_visible + 12)
      mismatch($sformatf("group %0d slot not granted again by edge %0d (last word shown after edge %0d)", g,
                         request_watch_edge, last_visible));
    set_config(ADDR_TIMEOUT, 200);
  endtask

  // one-group candidate with a fixed key, sent even when the bench cannot predict its outcome
  task automatic send_keyed(int g, bit [11:0] bx);
    cand_directed.push_back({bx, 9'(96 * g + 48), 4'd0, 4'd15, 3'd0});
    cand_directed_force.push_back(1);
  endtask

  // several hit entries own slots of one group: the oldest must win, also when the oldest is the
  // tail of a full history and the younger ones lie past the wrap of its storage
  task automatic oldest_hit_rounds();
    for (int round = 0; round < 6; round++) begin
      bit wrap = round < 3;
      int g = urange(0, 4);
      int h = (g + 2) % GROUPS;
      bit [11:0] bx = 12'(rand32());
      bit [11:0] far = bx + 12'd1000;
      drain();
      while (!model.history_empty(cycle) || model.free_slots_sure(g, cycle) < SLOTS || !fe_idle(g)
             || !model.lane_idle(g, cycle))
        @(posedge clk);
      if (wrap) begin
        // rounds of exactly HISTORY_DEPTH entries, so each starts one place earlier in the storage
        send_keyed(g, bx);
        for (int i = 0; i < HISTORY_DEPTH - 2; i++)
          send_keyed(h, far);
        send_keyed(g, bx + 12'(urange(-2, 2)));
      end else begin
        for (int i = 0; i < round; i++)
          send_keyed(h, far);
        for (int i = 0; i < 3; i++)
          send_keyed(g, bx + 12'(urange(-1, 1)));
      end
      wait_directed_done();
      wait_cycles(urange(5, 40));
      accept_directed.push_back(bx);
      wait_directed_done();
    end
    drain();
  endtask

  // the history writes its HISTORY_DEPTH + 1 places in turn from place 0 after a reset, and the
  // oldest-hit pick works on blocks of eight places. each pass fills the history past the wrap of the
  // storage and puts three entries of each of four groups from place start on, all below the tail.
  // with a window of 5 before and 3 after, three accepts hit all three entries of a group, the younger
  // two and the youngest alone, so each entry is once the oldest hit.
  task automatic wrapped_triple_pass(int start, int h, int order [4]);
    int places = HISTORY_DEPTH + 1;
    int tail;
    bit [11:0] bx [4];
    bit [11:0] far;
    bit settled = 0;
    int limit = 8000;
    drain();
    while (limit > 0 && !settled) begin
      @(posedge clk);
      limit--;
      settled = model.history_empty(cycle);
      foreach (order[i])
        if (model.free_slots_sure(order[i], cycle) < SLOTS || !fe_idle(order[i]) || !model.lane_idle(order[i], cycle))
          settled = 0;
    end
    tail = model.history_writes % places;
    far = 12'(rand32());
    if (tail < start + 4 * SLOTS + 1) begin
      // move the tail up with entries that expire first
      for (int i = 0; i < (max2(70, start + 4 * SLOTS + 1) - tail + places) % places; i++)
        send_keyed(h, far);
      wait_directed_done();
      while (!model.history_empty(cycle))
        @(posedge clk);
      tail = model.history_writes % places;
    end
    for (int i = 0; i < (start - tail + places) % places; i++)
      send_keyed(h, far);
    foreach (order[i]) begin
      bx[i] = far + 12'(1000 + 32 * i);
      for (int k = 0; k < SLOTS; k++)
        send_keyed(order[i], bx[i] + 12'(4 * k));
    end
    wait_directed_done();
    foreach (order[i]) begin
      accept_directed.push_back(bx[i] + 12'd5);
      accept_directed.push_back(bx[i] + 12'd9);
      accept_directed.push_back(bx[i] + 12'd11);
    end
    wait_directed_done();
  endtask

  // the oldest hit is the tail entry, with the tail at every even place of the storage in turn. the
  // first round starts at place 0, the short timeout empties the history between rounds, and each
  // round writes two entries of one group, so the tail moves on by two places.
  task automatic tail_hit_sweep();
    int places = HISTORY_DEPTH + 1;
    int old_timeout = int'(model.history_timeout);
    drain();
    while (!model.history_empty(cycle))
      @(posedge clk);
    set_config(ADDR_TIMEOUT, 16);
    for (int i = 0; i < (places - model.history_writes % places) % places; i++)
      send_keyed(0, 12'(rand32()));
    wait_directed_done();
    for (int round = 0; round < (places + 1) / 2; round++) begin
      int g = round % GROUPS;
      bit [11:0] bx = 12'(rand32());
      int limit = 8000;
      while (limit > 0 && !(model.history_empty(cycle) && model.free_slots_sure(g, cycle) >= 2
                            && !model.lane_unsafe(g, cycle) && !model.lane_recovering_sure(g, cycle + 3))) begin
        @(posedge clk);
        limit--;
      end
      if (model.history_writes % places != (2 * round) % places)
        mismatch($sformatf("bench: tail at place %0d, not %0d", model.history_writes % places, (2 * round) % places));
      send_keyed(g, bx);
      send_keyed(g, bx + 12'd1);
      wait_directed_done();
      accept_directed.push_back(bx);
      wait_directed_done();
    end
    drain();
    while (!model.history_empty(cycle))
      @(posedge clk);
    set_config(ADDR_TIMEOUT, old_timeout);
  endtask

  // entries refused by a recovering lane, one every seven cycles over two rounds of the storage, each
  // hit by an accept in its last live cycle while the entry before it has just left. a pause of 45
  // cycles puts the second round 128 cycles out of step with the first modulo 256, so every place is
  // written in both halves of a 256-cycle period.
  task automatic late_hit_chain();
    int places = HISTORY_DEPTH + 1;
    int g = urange(0, 4);
    int timeout = int'(model.history_timeout);
    int limit = 4000;
    bit [11:0] bx = 12'(rand32());
    entry_c chain [$];
    drain();
    while (limit > 0 && !(model.history_empty(cycle) && fe_idle(g) && model.lane_idle(g, cycle)
                          && model.free_slots_sure(g, cycle) == SLOTS)) begin
      @(posedge clk);
      limit--;
    end
    fe_queue[g].plan(FE_SILENT, 0);
    send_keyed(g, bx - 12'd1000);
    wait_directed_done();
    limit = 1000;
    while (limit > 0 && !model.lane_recovering_sure(g, cycle + 2)) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0)
      mismatch($sformatf("late hits: lane %0d never recovered from a silent front end", g));
    for (int i = 0; i <= 2 * places; i++) begin
      int gap = (i == places) ? 7 + 45 : 7;
      send_keyed(g, bx + 12'(16 * i));
      @(posedge clk);
      while (cand_directed.size() > 0)
        @(posedge clk);
      chain.push_back(model.entries[model.entries.size() - 1]);
      timed_accept_edge.push_back(chain[i].cap + timeout);
      timed_accept_bx.push_back(chain[i].bx);
      repeat (gap - 1) @(posedge clk);
    end
    if ((chain[places + 1].cap - chain[1].cap) % 256 != 128)
      mismatch($sformatf("bench: late hit rounds %0d cycles apart", chain[places + 1].cap - chain[1].cap));
    while (timed_accept_edge.size() > 0)
      @(posedge clk);
    wait_directed_done();
    drain();
    foreach (chain[i])
      if (chain[i].refused != 5'(1 << g))
        mismatch($sformatf("late hits: candidate of edge %0d refused %05b, not group %0d", chain[i].cap,
                           chain[i].refused, g));
  endtask

  // entries at both edges of wide windows and one bunch crossing beyond each edge
  task automatic window_edge_rounds();
    bit [7:0] before_list [] = '{8'd255, 8'd0, 8'd32, 8'd170, 8'd85, 8'd63};
    bit [7:0] after_list [] = '{8'd255, 8'd0, 8'd223, 8'd85, 8'd170, 8'd128};
    foreach (before_list[i]) begin
      bit [11:0] bx = 12'(rand32());
      bit [11:0] width_before = 12'(before_list[i]);
      bit [11:0] width_after = 12'(after_list[i]);
      drain();
      while (!model.history_empty(cycle))
        @(posedge clk);
      set_config(ADDR_WINDOW, {8'd0, after_list[i], 8'd0, before_list[i]});
      wait_slots_free(5'h1F);
      send_keyed(0, bx - width_before);
      send_keyed(1, bx - width_before - 12'd1);
      send_keyed(2, bx + width_after);
      send_keyed(3, bx + width_after + 12'd1);
      send_keyed(4, bx - width_before + 12'(urange(0, before_list[i] + after_list[i])));
      wait_directed_done();
      wait_cycles(urange(5, 30));
      accept_directed.push_back(bx);
      wait_directed_done();
      drain();
      if (model.last_gmask != 5'b10101)
        mismatch($sformatf("window %0d before, %0d after: frame groups %05b, expected 10101", width_before, width_after,
                           model.last_gmask));
    end
    set_config(ADDR_WINDOW, 32'h0005_0003);
  endtask

  task automatic test_filling();
    fe_gap_permille = 150;
    fe_budget_max = 60;
    fe_start_max = 120;
    ready_mode = 1;
    ready_permille = 950;
    latency_min = 6;
    latency_max = 90;
    traffic(12, 25);
    wait_cycles(25000);
    final_checks();
  endtask

  task automatic test_backpressure();
    fe_gap_permille = 60;
    ready_mode = 2;
    latency_min = 30;
    latency_max = 300;
    bready_permille = 500;
    rready_permille = 400;
    axi_delay_max = 3;
    axi_concurrent = 1;
    traffic(25, 14);
    for (int i = 0; i < 60; i++) begin
      int id;
      if (chance(300))
        id = axi_submit(1, ADDR_QUALITY, urange(0, 8), 4'(urange(0, 15)), 1);
      id = axi_submit(0, chance(200) ? ADDR_QUALITY : 12'(4 * urange(0, 40)), 0, 0, 1);
      wait_op(id);
      wait_cycles(urange(50, 500));
    end
    final_checks();
  endtask

  // reset of the core in each cycle of an access, then an access right after it
  task automatic test_reset_core();
    bit [31:0] value;
    fe_gap_permille = 60;
    ready_mode = 1;
    latency_min = 30;
    latency_max = 300;
    axi_delay_max = 1;
    traffic(25, 12);
    wait_cycles(2000);
    for (int sweep = 0; sweep < 20; sweep++) begin
      int offset = sweep % 10 - 1;
      bit write = sweep < 10;
      int id;
      int hs;
      traffic(25, 12);
      wait_cycles(urange(300, 900));
      if (sweep == 3) begin
        // in the middle of a front-end event
        int limit = 3000;
        while (limit > 0 && !(fe_state[0] == 2 || fe_state[1] == 2 || fe_state[2] == 2)) begin
          @(posedge clk);
          limit--;
        end
      end
      id = axi_submit(write, write ? ADDR_QUALITY : 12'h020, urange(1, 8), 4'hF, 1);
      wait_taken(id);
      hs = min2(ops[id].hs_edge, cycle);
      while (cycle < hs + offset)
        @(posedge clk);
      #(edge_clear_offset());
      core_reset_assert();
      repeat (RST_MIN_CYCLES - 8) @(posedge clk);
      traffic(0, 0);
      // a read offered in reset is held across the release
      if (sweep % 5 != 0 && sweep % 2 == 1)
        id = axi_submit(0, chance(500) ? ADDR_ID : ADDR_QUALITY, 0, 0, 1);
      repeat (8) @(posedge clk);
      #(edge_clear_offset());
      core_reset_release();
      // inputs on the first four edges: only the fourth is taken
      if (sweep % 5 == 0) begin
        id = axi_submit(write, ADDR_QUALITY, write ? 32'd5 : 32'd0, 4'hF, 1);
        fe_stray[0] = 4;
        for (int i = 0; i < 4; i++) begin
          cand_directed.push_back({12'(100 + i), 9'(96 * (i + 1) + 40), 4'd0, 4'd15, 3'd0});
          cand_directed_force.push_back(1);
        end
        accept_directed.push_back(12'd90);
        accept_directed.push_back(12'd91);
        accept_directed.push_back(12'd92);
        accept_directed.push_back(12'd93);
        accept_directed.push_back(12'd102);
        wait_op(id);
        if (write)
          reg_read(ADDR_QUALITY, value);
      end else begin
        if (sweep % 2 == 0)
          id = axi_submit(0, chance(500) ? ADDR_ID : ADDR_QUALITY, 0, 0, 1);
        wait_op(id);
      end
      wait_directed_done();
      wait_cycles(200);
    end
    slverr_in_reset_rounds();
    final_checks();
  endtask

  // the core reset falls in the aclk cycle before the address handshake, or in the one that ends
  // with it. the access is then taken by a core in reset and must be answered SLVERR with read data 0,
  // and the interface must take the next access normally once the reset has ended.
  task automatic slverr_in_reset_rounds();
    bit [31:0] value;
    traffic(0, 0);
    for (int round = 0; round < 4; round++) begin
      bit write = round % 2 == 0;
      bit pending = round >= 2;
      string access = "read";
      int limit = 400;
      int id;
      if (write)
        access = "write";
      wait_cycles(urange(100, 300));
      id = axi_submit(write, write ? ADDR_QUALITY : ADDR_ID, 32'd3, 4'hF, 0);
      if (pending) begin
        while (limit > 0 && (write ? s_axi_awready : s_axi_arready) !== 1'b1) begin
          @(posedge aclk);
          #(0.1 * period_ns);
          limit--;
        end
      end else begin
        while (limit > 0 && ops[id].offered_edge == NEVER) begin
          #(0.1 * period_ns);
          limit--;
        end
      end
      if (limit == 0)
        mismatch($sformatf("%s never offered before the core reset", access));
      core_reset_assert();
      wait_op(id);
      if (ops[id].hs_edge <= core_reset_at)
        mismatch($sformatf("bench: %s taken at edge %0d, before the core reset at %0d", access, ops[id].hs_edge,
                           core_reset_at));
      if (ops[id].resp != 2'd2 || ops[id].rdata != 32'd0)
        mismatch($sformatf("%s taken at edge %0d after the core reset at %0d answered %0d data %08x, expected SLVERR and 0",
                           access, ops[id].hs_edge, core_reset_at, ops[id].resp, ops[id].rdata));
      repeat (RST_MIN_CYCLES) @(posedge clk);
      #(edge_clear_offset());
      core_reset_release();
      reg_read(ADDR_QUALITY, value);
      reg_write(ADDR_QUALITY, 32'd4);
      reg_read(ADDR_QUALITY, value);
      reg_read(ADDR_ID, value);
    end
  endtask

  // reset of the register interface alone in each cycle of an access
  task automatic test_reset_axi();
    bit [31:0] value;
    bit [31:0] old_value;
    fe_gap_permille = 60;
    ready_mode = 1;
    latency_min = 30;
    latency_max = 300;
    axi_delay_max = 1;
    traffic(25, 12);
    wait_cycles(1000);
    for (int sweep = 0; sweep < 24; sweep++) begin
      int offset = sweep % 12 - 1;
      bit write = sweep < 12;
      bit [31:0] new_value;
      int id;
      int hs;
      reg_read(ADDR_QUALITY, old_value);
      old_value = old_value & 32'hF;
      new_value = (old_value + urange(1, 7)) % 9;
      id = axi_submit(write, write ? ADDR_QUALITY : 12'h02C, new_value, 4'hF, 0);
      wait_taken(id);
      hs = min2(ops[id].hs_edge, cycle);
      while (cycle < hs + offset)
        @(posedge clk);
      axi_reset_pulse();
      // an access from the first cycle after the reset
      id = axi_submit(0, ADDR_QUALITY, 0, 0, 0);
      wait_op(id);
      if (ops[id].resp != 0)
        mismatch($sformatf("read after an AXI reset answered %0d", ops[id].resp));
      value = ops[id].rdata & 32'hF;
      if (value != old_value && !(write && value == new_value))
        mismatch($sformatf("QUALITY_MIN %0d after an abandoned write of %0d over %0d", value, new_value, old_value));
      model.write_register(ADDR_QUALITY, value, 4'hF);
      // a repeated or created access would overwrite this
      reg_write(ADDR_QUALITY, (value + 1) % 9);
      wait_cycles(urange(20, 80));
      reg_read(ADDR_QUALITY, value);
      wait_cycles(urange(100, 400));
    end
    final_checks();
  endtask

  // both resets together, first from a start state that no reset has set
  task automatic test_reset_both();
    bit [31:0] value;
    fe_gap_permille = 60;
    ready_mode = 1;
    latency_min = 30;
    latency_max = 300;
    traffic(25, 12);
    wait_cycles(1500);
    for (int sweep = 0; sweep < 8; sweep++) begin
      int offset = sweep - 1;
      int id = axi_submit(sweep % 2 == 0, ADDR_QUALITY, urange(1, 8), 4'hF, 0);
      int hs;
      int asserted;
      wait_taken(id);
      hs = min2(ops[id].hs_edge, cycle);
      while (cycle < hs + offset)
        @(posedge clk);
      #(edge_clear_offset());
      axi_reset_assert();
      core_reset_assert();
      asserted = cycle;
      repeat (RST_MIN_CYCLES) @(posedge clk);
      #(edge_clear_offset());
      axi_reset_release();
      if (chance(500))
        @(posedge clk);
      #(0.1 * period_ns);
      core_reset_release();
      if (ops[id].state == 3 && ops[id].resp_edge > asserted)
        mismatch("an access in progress at a reset of both domains was answered");
      read_all_registers();
      wait_cycles(urange(200, 1200));
    end
    test_mode_pulses();
    final_checks();
  endtask

  // with test_mode high and scan_en low both synchronizers are bypassed, so each reset acts on the
  // registers for as long as its pin is low; a frame word and a read response are held across it
  task automatic test_mode_pulses();
    int id;
    int limit = 4000;
    reg_write(ADDR_WINDOW, 32'h0004_0003);
    reg_write(ADDR_QUALITY, 32'd2);
    traffic(25, 12);
    ready_force_low = 1;
    while (limit > 0 && ser_valid !== 1'b1) begin
      @(posedge clk);
      limit--;
    end
    traffic(0, 0);
    rready_permille = 0;
    id = axi_submit(0, ADDR_ID, 0, 0, 0);
    wait_taken(id);
    limit = 100;
    while (limit > 0 && s_axi_rvalid !== 1'b1) begin
      @(posedge clk);
      limit--;
    end
    if (ser_valid !== 1'b1 || s_axi_rvalid !== 1'b1)
      mismatch("test mode: no frame word or read response held before the resets");
    #(edge_clear_offset());
    test_mode = 1;
    wait_cycles(4);

    // register interface reset alone
    #(edge_clear_offset());
    axi_reset_assert();
    @(posedge clk);
    #(0.1 * period_ns);
    if (s_axi_rvalid !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0)
      mismatch("test mode: AXI outputs not low with aresetn low");
    repeat (ARST_MIN_CYCLES) @(posedge aclk);
    #(edge_clear_offset());
    axi_reset_release();
    rready_permille = 1000;
    wait_cycles(8);

    // core reset with the serializer stalled on a frame
    #(edge_clear_offset());
    core_reset_assert();
    @(posedge clk);
    #(0.1 * period_ns);
    if (ser_valid !== 1'b0 || fe_req !== 5'b0)
      mismatch("test mode: ser_valid or feN_req high with rst_n low");
    repeat (RST_MIN_CYCLES) @(posedge clk);
    #(edge_clear_offset());
    core_reset_release();
    ready_force_low = 0;
    wait_cycles(8);
    #(edge_clear_offset());
    test_mode = 0;
    wait_cycles(4);

    // back in functional mode every register holds its reset value
    read_all_registers();
    traffic(25, 12);
    wait_cycles(1500);
  endtask

  // front ends that break their bounds
  task automatic test_frontend();
    bit [11:0] bx;
    fe_gap_permille = 60;
    ready_mode = 1;
    latency_min = 30;
    latency_max = 300;
    cand_groups = 5'b10001;
    traffic(15, 8);
    wait_cycles(500);
    for (int round = 0; round < 2; round++) begin
      blocked_groups = 5'b01110;
      for (int g = 1; g <= 3; g++) begin
        int limit = 4000;
        while (limit > 0 && !(fe_idle(g) && model.lane_idle(g, cycle) && model.free_slots_sure(g, cycle) >= 2)) begin
          @(posedge clk);
          limit--;
        end
      end
      // lane 1 short, lane 2 long, lane 3 silent, each with a second request queued
      fe_queue[1].plan(FE_SHORT, round == 0 ? 100 : 7);
      fe_queue[1].plan(FE_NORMAL, 0);
      fe_queue[2].plan(FE_LONG, round == 0 ? 5 : 1);
      fe_queue[2].plan(FE_NORMAL, 0);
      fe_queue[3].plan(FE_SILENT, 0);
      fe_queue[3].plan(FE_NORMAL, 0);
      bx = bx_now(cycle + 1);
      for (int g = 1; g <= 3; g++)
        send_candidate(g, 0, bx, 1);
      for (int g = 1; g <= 3; g++)
        send_candidate(g, 0, bx + 12'd1, 1);
      wait_directed_done();
      wait_cycles(urange(10, 200));
      accept_directed.push_back(bx);
      accept_directed.push_back(bx + 12'd1);
      wait_directed_done();
      // candidates during recovery are refused
      wait_cycles(600);
      blocked_groups = 5'b00000;
      cand_groups = 5'b11111;
      wait_cycles(1800);
      cand_groups = 5'b10001;
      wait_cycles(400);
      // words without a request
      blocked_groups = 5'b00100;
      begin
        int limit = 4000;
        while (limit > 0 && !(fe_idle(2) && model.lane_idle(2, cycle))) begin
          @(posedge clk);
          limit--;
        end
      end
      fe_stray[2] = urange(1, 20);
      wait_cycles(40);
      blocked_groups = 5'b00000;
    end
    cand_groups = 5'h1F;
    traffic(0, 0);
    slot_flag_rounds();
    if (flow_five_frames == 0)
      mismatch("no five-group frame was taken with settled slots and ser_ready high");
    final_checks();
  endtask

  // three slots of every group filled in one go, one event of each lane breaking a bound, and one
  // frame for each slot number; over four rounds every slot of every group closes complete, truncated
  // and overlong, and the gaps at the timeouts' own lengths must not close anything
  task automatic slot_flag_rounds();
    entry_c slot_entries [$];
    ready_mode = 0;

    // a new timeout also applies to entries already in the history, so it changes only when it is empty
    drain();
    while (!model.history_empty(cycle))
      @(posedge clk);
    set_config(ADDR_TIMEOUT, 1600);
    for (int round = 0; round < 4; round++) begin
      bit [11:0] bx = 12'(rand32());
      bit settled = 0;
      int limit = 6000;
      drain();
      while (limit > 0 && !settled) begin
        @(posedge clk);
        limit--;
        settled = 1;
        for (int g = 0; g < GROUPS; g++)
          if (!fe_idle(g) || !model.lane_idle(g, cycle) || model.free_slots_sure(g, cycle) < SLOTS
              || model.lane_recovering_sure(g, cycle + 3))
            settled = 0;
      end
      if (!settled)
        mismatch("slot flags: lanes and slots never settled");
      for (int g = 0; g < GROUPS; g++)
        case ((round + g) % 4)
          0: begin
            fe_queue[g].plan(FE_LONG, 3);
            fe_queue[g].plan(FE_NORMAL, 0);
            fe_queue[g].plan(FE_NORMAL, 0);
          end
          1: begin
            fe_queue[g].plan(FE_PAUSE, EVENT_TIMEOUT);
            fe_queue[g].plan(FE_LONG, 2);
            fe_queue[g].plan(FE_NORMAL, 0);
          end
          2: begin
            fe_queue[g].plan(FE_LATE, FIRST_WORD_TIMEOUT);
            fe_queue[g].plan(FE_PAUSE, EVENT_TIMEOUT);
            fe_queue[g].plan(FE_LONG, 4);
          end
          default: begin
            fe_queue[g].plan(FE_PAUSE, EVENT_TIMEOUT + 5);
            fe_queue[g].plan(FE_NORMAL, 0);
            fe_queue[g].plan(FE_NORMAL, 0);
          end
        endcase
      for (int k = 0; k < SLOTS; k++)
        for (int g = 0; g < GROUPS; g++)
          send_keyed(g, bx + 12'(16 * k));
      wait_directed_done();

      // accepts once every slot is closed, so the frames need not wait for a lane
      slot_entries.delete();
      for (int i = model.entries.size() - SLOTS * GROUPS; i < model.entries.size(); i++)
        slot_entries.push_back(model.entries[i]);
      settled = 0;
      limit = 3000;
      while (limit > 0 && !settled) begin
        @(posedge clk);
        limit--;
        settled = 1;
        foreach (slot_entries[i])
          for (int g = 0; g < GROUPS; g++)
            if (slot_entries[i].slot[g] != null && (slot_entries[i].slot[g].state == FILLING
                                                    || slot_entries[i].slot[g].fill_hi + 4 > cycle))
              settled = 0;
      end
      foreach (slot_entries[i])
        if (slot_entries[i].granted != slot_entries[i].selected)
          mismatch($sformatf("slot flags: candidate of edge %0d refused %05b", slot_entries[i].cap,
                             slot_entries[i].refused));
      for (int k = 0; k < SLOTS; k++)
        accept_directed.push_back(bx + 12'(16 * k));
      wait_directed_done();
    end
    drain();
    while (!model.history_empty(cycle))
      @(posedge clk);
    set_config(ADDR_TIMEOUT, 400);
    ready_mode = 1;
  endtask

  task automatic test_registers();
    bit [31:0] value;
    int id;
    bit [11:0] bx;
    ready_mode = 1;
    axi_delay_max = 2;
    bready_permille = 700;
    rready_permille = 700;
    read_status_quiet();

    // strobes, read-only and unlisted addresses
    reg_write(ADDR_WINDOW, 32'hFFFF_FFFF, 4'b0100);
    reg_read(ADDR_WINDOW, value);
    reg_write(ADDR_WINDOW, 32'h1234_5601, 4'b0001);
    reg_read(ADDR_WINDOW, value);
    reg_write(ADDR_ID, 32'h0, 4'hF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    reg_read(ADDR_ID, value);
    reg_write(12'h018, 32'h1, 4'hF);
    reg_write(12'h0FC, 32'h1, 4'hF);
    reg_read(12'h038, value);
    reg_read(12'h054, value);
    reg_read(12'hFFC, value);
    reg_write(ADDR_TIMEOUT, 32'hFFFF_F123, 4'b0011);
    reg_read(ADDR_TIMEOUT, value);
    reg_write(ADDR_TIMEOUT, 32'd400, 4'hF);
    reg_write(ADDR_WINDOW, 32'h0002_0002, 4'hF);

    // a write and a read offered together
    axi_delay_max = 0;
    axi_concurrent = 1;
    for (int i = 0; i < 6; i++) begin
      int w = axi_submit(1, ADDR_QUALITY, i % 3, 4'hF, 1);
      int r = axi_submit(0, ADDR_QUALITY, 0, 0, 0);
      wait_op(w);
      wait_op(r);
      if (ops[r].rdata[3:0] != 4'(i % 3))
        mismatch($sformatf("read offered with a write saw %0d, not the written %0d", ops[r].rdata[3:0], i % 3));
    end
    axi_concurrent = 0;
    axi_delay_max = 2;

    // counters load and wrap
    reg_write(12'h020, 32'hFFFF_FFFF, 4'hF);
    reg_write(12'h044, 32'h00AB_0000, 4'b0100);
    reg_write(12'h034, 32'h7FFF_FFFE, 4'hF);
    send_candidate(1, 0, 12'd50);
    wait_directed_done();
    accept_directed.push_back(12'd50);
    wait_directed_done();
    drain();
    wait_cycles(30);
    read_all_registers();

    // group enable, quality and key limits
    set_config(ADDR_CONTROL, 32'h0000_0015);
    fe_gap_permille = 40;
    quality_low = 0;
    set_config(ADDR_QUALITY, 32'd6);
    latency_min = 30;
    latency_max = 300;
    traffic(20, 10);
    for (int i = 0; i < 40; i++) begin
      cand_directed.push_back({12'(rand32()), 9'(urange(480, 511)), 4'(rand32()), 4'd15, 3'd0});
      cand_directed_force.push_back(1);
      wait_cycles(urange(20, 200));
    end
    drain();
    set_config(ADDR_QUALITY, 32'd0);
    set_config(ADDR_CONTROL, 32'h0000_001F);
    quality_low = 8;

    // a window of its own and history timeouts of 0 and 1
    set_config(ADDR_WINDOW, 32'h0000_0007);
    traffic(20, 10);
    wait_cycles(5000);
    drain();
    for (int t = 0; t < 2; t++) begin
      set_config(ADDR_TIMEOUT, t);
      for (int i = 0; i < 6; i++) begin
        bx = 12'(rand32());
        send_candidate(urange(0, 4), 0, bx);
        wait_directed_done();
        accept_directed.push_back(bx);
        wait_directed_done();
        wait_cycles(300);
      end
      drain();
    end
    set_config(ADDR_TIMEOUT, 400);
    set_config(ADDR_WINDOW, 32'h0002_0002);
    read_status_quiet();
    final_checks();
  endtask

  // run control
  int watchdog_cycles = 200000;
  bit debug_axi = 0;

  initial begin : watchdog
    @(posedge clk);
    wait (cycle >= watchdog_cycles);
    $display("watchdog: %s still running after %0d cycles", test_name, cycle);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin : scenario
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug_axi = $test$plusargs("debug_axi");
    model.trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = rng ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    repeat (4) void'(rand32());
    bx_offset = urange(0, 4095);
    next_evn = 24'(rand32());
    for (int g = 0; g < GROUPS; g++) begin
      fe_queue[g] = new();
      fe_word_next[g] = -1;
      fe_prev_end[g] = -NEVER;
      fe_data[g] = '0;
    end
    if (!crc_self_test())
      mismatch("CRC-32 of \"123456789\" is not FC891918");

    if (test_name == "reset_both") begin
      // a start state that no reset has set
      rst_n = 1;
      aresetn = 1;
      repeat (30) begin
        @(negedge clk);
        tc_valid = rand32() % 2;
        l1a_valid = rand32() % 2;
        ser_ready = rand32() % 2;
      end
    end
    power_up();
    read_all_registers();
    case (test_name)
      "normal": test_normal();
      "deadtime": test_deadtime();
      "workload": test_workload();
      "bursts": test_bursts();
      "window": test_window();
      "filling": test_filling();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "frontend": test_frontend();
      "registers": test_registers();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase

    if (test_name == "workload") begin
      real seconds;
      int rate;
      seconds = real'(last_five_edge - first_five_edge) * period_ns * 1.0e-9;
      rate = (seconds > 0.0) ? int'(real'(rate_frames) / seconds / 1000.0) : 0;
      $display("FIGURE accept_rate_khz %0d", rate);
      $display("FIGURE frame_cycles_full %0d", frame_cycles_full);
      $display("FIGURE accept_latency_cycles %0d", accept_latency);
      if (rate < 100 || frame_cycles_full == 0 || frame_cycles_full > 730 || accept_latency < 0 || accept_latency > 8)
        mismatch("workload figures miss their bounds");
    end
    $display("%s: %0d frames checked, %0d with five groups, %0d without a gap (%0d with five groups), %0d bench notes, %0d cycles",
             test_name, model.frames_checked, model.five_group_frames, flow_frames, flow_five_frames, warnings, cycle);
    if (model.frames_checked == 0 && test_name != "reset_axi")
      mismatch("no frame was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
