package crb_model;

  // block constants
  localparam int GROUPS = 5;
  localparam int SLOTS = 3;
  localparam int SLOT_WORDS = 144;
  localparam int EVENT_WORDS = 192;
  localparam int QUEUE_DEPTH = 16;
  localparam int HISTORY_DEPTH = 84;
  localparam int FE_START_MAX = 128;
  localparam int FE_EVENT_MAX = 256;
  localparam int FE_GAP_MAX = 8;
  localparam int FE_EVENT_GAP = 4;
  localparam int FIRST_WORD_TIMEOUT = 256;
  localparam int EVENT_TIMEOUT = 32;
  localparam int DRAIN_CYCLES = 2048;
  localparam int RST_MIN_CYCLES = 2048;
  localparam int ARST_MIN_CYCLES = 4;
  localparam int NEVER = 32'h3fff_ffff;

  // register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h004;
  localparam bit [11:0] ADDR_WINDOW = 12'h008;
  localparam bit [11:0] ADDR_TIMEOUT = 12'h00C;
  localparam bit [11:0] ADDR_QUALITY = 12'h010;
  localparam bit [11:0] ADDR_STATUS = 12'h014;
  localparam bit [31:0] ID_VALUE = 32'h4352_4231;

  // counter indices
  localparam int C_CANDIDATES = 0;
  localparam int C_IGNORED = 1;
  localparam int C_REFUSALS = 2;
  localparam int C_ACCEPTS = 3;
  localparam int C_DROPPED = 4;
  localparam int C_FRAMES = 5;
  localparam int C_LANE_EVENTS = 6;
  localparam int C_LANE_DROPPED = 11;
  localparam int C_LANE_ERRORS = 16;
  localparam int COUNTERS = 21;

  // slot states
  localparam int FILLING = 0;
  localparam int COMPLETE = 1;
  localparam int TRUNCATED = 2;
  localparam int OVERLONG = 3;

  int errors = 0;
  int warnings = 0;

  function automatic void mismatch(string text);
    errors++;
    if (errors <= 200)
      $display("MISMATCH %s", text);
  endfunction

  function automatic void bench_warning(string text);
    warnings++;
    if (warnings <= 20)
      $display("NOTE %s", text);
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // crc-32, most significant bit first
  function automatic bit [31:0] crc_update(bit [31:0] crc, bit [63:0] word, int bits);
    bit feedback;
    for (int i = bits - 1; i >= 0; i--) begin
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic bit crc_self_test();
    string text = "123456789";
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_update(crc, 64'(text[i]), 8);
    return (crc ^ 32'hFFFF_FFFF) == 32'hFC89_1918;
  endfunction

  // front-end data: lane, event and word index in the low half, a hash above
  function automatic bit [47:0] stream_word(int lane, int seq, int index);
    bit [31:0] h;
    h = 32'(lane) * 32'h9E37_79B9 ^ 32'(seq) * 32'h85EB_CA6B ^ 32'(index) * 32'hC2B2_AE35;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return {h[23:0], 3'(lane), 13'(seq), 8'(index)};
  endfunction

  // pattern half-widths
  function automatic int half_width(int pattern);
    int table_w[16] = '{0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 8, 10, 12};
    return table_w[pattern];
  endfunction

  function automatic bit [4:0] select_groups(int key, int pattern);
    int g = key / 96;
    int w = half_width(pattern);
    bit [4:0] mask = 5'b0;
    mask[g] = 1'b1;
    if (key - w < 96 * g && g != 0)
      mask[g - 1] = 1'b1;
    if (key + w > 96 * g + 95 && g != 4)
      mask[g + 1] = 1'b1;
    return mask;
  endfunction

  typedef class entry_c;
  typedef class counter_event;
  typedef class slot_c;

  class use_c;
    bit maybe;
    bit void_use;
    int pin_edge;
    int rel_lo = NEVER;
    int rel_hi = NEVER;
  endclass

  // records that a grant may have reused, of which exactly gone are no longer in the block
  class ambiguity_c;
    slot_c members[$];
    int gone;
  endclass

  class slot_c;
    int group;
    int seq;
    int request_edge;
    entry_c owner;
    bit spare;
    ambiguity_c ambiguity;
    int candidate_lo = NEVER;
    int candidate_hi = -NEVER;
    int state = FILLING;
    int fill_lo = NEVER;
    int fill_hi = NEVER;
    int words[$];
    use_c uses[$];

    function void add_use(use_c u);
      uses.push_back(u);
    endfunction

    function bit possibly_free(int d);
      if (owner != null && owner.leave_lo > d)
        return 0;
      if (fill_lo > d)
        return 0;
      foreach (uses[i])
        if (!uses[i].maybe && !uses[i].void_use && uses[i].rel_lo > d)
          return 0;
      return 1;
    endfunction

    function bit surely_free(int d);
      if (owner != null && owner.leave_hi + 3 > d)
        return 0;
      if (fill_hi + 1 > d)
        return 0;
      foreach (uses[i])
        if (!uses[i].void_use && uses[i].rel_hi >= NEVER - 8)
          return 0;
        else if (!uses[i].void_use && uses[i].rel_hi + 2 > d)
          return 0;
      return 1;
    endfunction

    // a use pinned before the first grant that could have reused this record, and read after the last one
    function bit busy_through_candidacy();
      foreach (uses[i])
        if (!uses[i].maybe && !uses[i].void_use && uses[i].pin_edge + 3 < candidate_lo && uses[i].rel_lo > candidate_hi + 2)
          return 1;
      return 0;
    endfunction

    // buffer word i from the words the lane received
    function bit [63:0] buffer_word(int i, output bit defined);
      int first = (64 * i) / 48;
      int offset = (64 * i) % 48;
      bit [95:0] pair;
      defined = (first + 1 < words.size()) && (first + 1 < EVENT_WORDS);
      if (!defined)
        return '0;
      pair = {stream_word(group, words[first + 1] / 256, words[first + 1] % 256),
              stream_word(group, words[first] / 256, words[first] % 256)};
      return 64'(pair >> offset);
    endfunction
  endclass

  class entry_c;
    int id;
    int cap;
    bit [11:0] bx;
    bit [4:0] selected;
    bit decided;
    bit [4:0] granted;
    bit [4:0] refused;
    slot_c slot[GROUPS];
    int leave_lo;
    int leave_hi;

    // 0 not live, 1 maybe, 2 surely live in compare cycle x
    function int live(int x);
      if (x < cap + 2 || x > leave_hi)
        return 0;
      if (x < cap + 4 || x > leave_lo)
        return 1;
      return 2;
    endfunction
  endclass

  class alt_c;
    bit [4:0] gmask;
    bit [4:0] dmask;
    slot_c chosen[GROUPS];
    use_c uses[GROUPS];
  endclass

  class desc_c;
    int cap;
    bit [11:0] bx;
    bit [23:0] evn;
    int compare_cycle;
    bit formed;
    int drop_state;
    alt_c alts[$];
    int header_visible = NEVER;
    int trailer_visible = NEVER;
    int header_taken = NEVER;
    int sure_drops_before;
    counter_event drop_event;
  endclass

  class counter_event;
    int t_lo;
    int t_hi;
    bit maybe;
    bit void_event;
  endclass

  class counter_c;
    bit [31:0] base;
    counter_event events[$];

    function void add(int t_lo, int t_hi, bit maybe = 0, output counter_event handle);
      handle = new();
      handle.t_lo = t_lo;
      handle.t_hi = t_hi;
      handle.maybe = maybe;
      events.push_back(handle);
    endfunction

    function void add_simple(int t_lo, int t_hi, bit maybe = 0);
      counter_event handle;
      add(t_lo, t_hi, maybe, handle);
    endfunction

    function void range(int a, int r, output bit [31:0] lo, output bit [31:0] hi);
      int n_lo = 0;
      int n_hi = 0;
      foreach (events[i]) begin
        if (events[i].void_event)
          continue;
        if (!events[i].maybe && events[i].t_hi <= a)
          n_lo++;
        if (events[i].t_lo <= r)
          n_hi++;
      end
      lo = base + 32'(n_lo);
      hi = base + 32'(n_hi);
    endfunction

    function void load(bit [31:0] value);
      base = value;
      events.delete();
    endfunction
  endclass

  // slot records of one group; more than SLOTS while a grant's choice is ambiguous
  class slot_list;
    slot_c items[$];

    function void reset(int g);
      items.delete();
      for (int k = 0; k < SLOTS; k++)
        add_spare(g);
    endfunction

    function void add_spare(int g);
      slot_c s = new();
      s.group = g;
      s.seq = -1;
      s.spare = 1;
      s.state = COMPLETE;
      s.fill_lo = -NEVER;
      s.fill_hi = -NEVER;
      items.push_back(s);
    endfunction

    function void remove(slot_c s);
      foreach (items[i])
        if (items[i] == s) begin
          items.delete(i);
          return;
        end
    endfunction

    function void ambiguities(output ambiguity_c list[$]);
      list.delete();
      foreach (items[i])
        if (items[i].ambiguity != null) begin
          bit seen = 0;
          foreach (list[j])
            if (list[j] == items[i].ambiguity)
              seen = 1;
          if (!seen)
            list.push_back(items[i].ambiguity);
        end
    endfunction

    // drop members proven to be still in the block, and settle sets that no longer matter
    function void resolve(int g, int now);
      ambiguity_c list[$];
      ambiguities(list);
      foreach (list[j]) begin
        ambiguity_c a = list[j];
        bit all_free = 1;
        for (int i = a.members.size() - 1; i >= 0; i--)
          if (a.members[i].busy_through_candidacy()) begin
            a.members[i].ambiguity = null;
            a.members.delete(i);
          end
        foreach (a.members[i])
          if (!a.members[i].surely_free(now))
            all_free = 0;
        if (a.members.size() <= a.gone || all_free) begin
          int keep = a.members.size() - a.gone;
          foreach (a.members[i])
            remove(a.members[i]);
          for (int k = 0; k < keep; k++)
            add_spare(g);
        end
      end
    endfunction

    // free slots for certain, and whether one may be free
    function void free_count(int d_sure, int d_possible, output int sure, output bit possible);
      ambiguity_c list[$];
      sure = 0;
      possible = 0;
      foreach (items[i])
        if (items[i].ambiguity == null) begin
          if (items[i].surely_free(d_sure))
            sure++;
          if (items[i].possibly_free(d_possible))
            possible = 1;
        end
      ambiguities(list);
      foreach (list[j]) begin
        int n_sure = 0;
        foreach (list[j].members[i]) begin
          if (list[j].members[i].surely_free(d_sure))
            n_sure++;
          if (list[j].members[i].possibly_free(d_possible))
            possible = 1;
        end
        sure += max2(0, n_sure - list[j].gone);
      end
    endfunction

    // a grant at edge d took one of the records free at that time
    function void grant(slot_c n, int d);
      slot_c candidates[$];
      bit all_sure = 1;
      ambiguity_c merged;
      foreach (items[i])
        if (items[i].possibly_free(d + 1)) begin
          candidates.push_back(items[i]);
          if (!items[i].surely_free(d) || items[i].ambiguity != null)
            all_sure = 0;
        end
      if (candidates.size() == 1 && candidates[0].ambiguity == null || candidates.size() > 1 && all_sure) begin
        remove(candidates[0]);
      end else if (candidates.size() > 0) begin
        merged = new();
        merged.gone = 1;
        foreach (candidates[i]) begin
          slot_c c = candidates[i];
          c.candidate_lo = min2(c.candidate_lo, d);
          c.candidate_hi = max2(c.candidate_hi, d);
          if (c.ambiguity != null && c.ambiguity != merged) begin
            ambiguity_c old = c.ambiguity;
            merged.gone += old.gone;
            foreach (old.members[m]) begin
              old.members[m].ambiguity = merged;
              merged.members.push_back(old.members[m]);
            end
          end else if (c.ambiguity == null) begin
            c.ambiguity = merged;
            merged.members.push_back(c);
          end
        end
      end
      items.push_back(n);
    endfunction
  endclass

  class lane_c;
    int group;
    slot_c waiting[$];
    slot_c current;
    int state;
    int last_word = -NEVER;
    int prev_end = -NEVER;
    int recovery_start = -NEVER;
    int next_seq = 0;

    function void add_waiting(slot_c s);
      waiting.push_back(s);
    endfunction

    function void clear();
      waiting.delete();
    endfunction
  endclass

  // front-end request queue, kept in a class because queues in unpacked arrays lose entries in Verilator
  class fe_request;
    int edge_seen;
    int seq;
    int kind;
    int count;
  endclass

  class request_fifo;
    fe_request items[$];
    int plan_kind[$];
    int plan_count[$];

    function void push(fe_request r);
      items.push_back(r);
    endfunction

    function fe_request pop();
      return items.pop_front();
    endfunction

    function fe_request first();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void plan(int kind, int count);
      plan_kind.push_back(kind);
      plan_count.push_back(count);
    endfunction

    function bit take_plan(output int kind, output int count);
      if (plan_kind.size() == 0)
        return 0;
      kind = plan_kind.pop_front();
      count = plan_count.pop_front();
      return 1;
    endfunction

    function void clear_plan();
      plan_kind.delete();
      plan_count.delete();
    endfunction
  endclass

  class crb_reference;
    bit trace;
    // configuration
    bit [4:0] group_enable;
    bit [7:0] window_before;
    bit [7:0] window_after;
    bit [11:0] history_timeout;
    bit [3:0] quality_min;
    bit [31:0] reg_control;
    bit [31:0] reg_window;
    bit [31:0] reg_timeout;
    bit [31:0] reg_quality;

    entry_c entries[$];
    entry_c undecided[$];
    slot_list records[GROUPS];
    lane_c lanes[GROUPS];
    desc_c accepts_pending[$];
    desc_c queue[$];
    counter_c counters[COUNTERS];
    int next_entry_id;
    int history_writes;

    // frame being taken
    desc_c frame;
    int frame_pos;
    bit [31:0] frame_crc;
    bit frame_bad;
    int frames_checked;
    bit frame_unknown;
    int five_group_frames;

    function new();
      foreach (lanes[g]) begin
        lanes[g] = new();
        lanes[g].group = g;
        records[g] = new();
      end
      foreach (counters[i])
        counters[i] = new();
      reset_core(0);
    endfunction

    function void reset_core(int now);
      group_enable = 5'h1F;
      window_before = 2;
      window_after = 2;
      history_timeout = 400;
      quality_min = 0;
      reg_control = 32'h1F;
      reg_window = 32'h0002_0002;
      reg_timeout = 32'h190;
      reg_quality = 32'h0;
      entries.delete();
      undecided.delete();
      history_writes = 0;
      foreach (records[g])
        records[g].reset(g);
      foreach (lanes[g]) begin
        lanes[g].clear();
        lanes[g].current = null;
        lanes[g].state = 0;
        lanes[g].last_word = -NEVER;
        lanes[g].prev_end = -NEVER;
        lanes[g].recovery_start = -NEVER;
      end
      accepts_pending.delete();
      queue.delete();
      foreach (counters[i])
        counters[i].load(0);
      frame = null;
      frame_pos = 0;
      frame_bad = 0;
      orphan = 0;
      pending_sure_drops = 0;
    endfunction

    // registers
    function void write_register(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      bit [31:0] mask;
      for (int b = 0; b < 4; b++)
        mask[8 * b +: 8] = strb[b] ? 8'hFF : 8'h00;
      case (addr)
        ADDR_CONTROL: reg_control = (reg_control & ~mask) | (data & mask);
        ADDR_WINDOW: reg_window = (reg_window & ~mask) | (data & mask);
        ADDR_TIMEOUT: reg_timeout = (reg_timeout & ~mask) | (data & mask);
        ADDR_QUALITY: reg_quality = (reg_quality & ~mask) | (data & mask);
        default: begin
          int index = counter_index(addr);
          if (index >= 0) begin
            bit [31:0] lo;
            bit [31:0] hi;
            counters[index].range(NEVER - 1, NEVER - 1, lo, hi);
            if (lo != hi)
              bench_warning($sformatf("counter %03x written while it moves", addr));
            counters[index].load((hi & ~mask) | (data & mask));
          end
        end
      endcase
      group_enable = reg_control[4:0];
      window_before = reg_window[7:0];
      window_after = reg_window[23:16];
      history_timeout = reg_timeout[11:0];
      quality_min = reg_quality[3:0];
    endfunction

    function int counter_index(bit [11:0] addr);
      if (addr >= 12'h020 && addr <= 12'h034 && addr[1:0] == 0)
        return C_CANDIDATES + (addr - 12'h020) / 4;
      if (addr >= 12'h040 && addr <= 12'h050 && addr[1:0] == 0)
        return C_LANE_EVENTS + (addr - 12'h040) / 4;
      if (addr >= 12'h060 && addr <= 12'h070 && addr[1:0] == 0)
        return C_LANE_DROPPED + (addr - 12'h060) / 4;
      if (addr >= 12'h080 && addr <= 12'h090 && addr[1:0] == 0)
        return C_LANE_ERRORS + (addr - 12'h080) / 4;
      return -1;
    endfunction

    function bit listed(bit [11:0] addr);
      return addr <= ADDR_STATUS && addr[1:0] == 0 || counter_index(addr) >= 0;
    endfunction

    // expected read data: value, compare mask, and for counters a range
    function void expect_read(bit [11:0] addr, int a, int r, output bit [31:0] lo, output bit [31:0] hi,
                              output bit [31:0] mask);
      mask = 32'hFFFF_FFFF;
      lo = 0;
      case (addr)
        ADDR_ID: lo = ID_VALUE;
        ADDR_CONTROL: begin
          lo = reg_control;
          mask = 32'h1F;
        end
        ADDR_WINDOW: begin
          lo = reg_window;
          mask = 32'h00FF_00FF;
        end
        ADDR_TIMEOUT: begin
          lo = reg_timeout;
          mask = 32'hFFF;
        end
        ADDR_QUALITY: begin
          lo = reg_quality;
          mask = 32'hF;
        end
        ADDR_STATUS: mask = 0;
        default: begin
          int index = counter_index(addr);
          if (index >= 0) begin
            counters[index].range(a, r, lo, hi);
            return;
          end
        end
      endcase
      hi = lo;
    endfunction

    // expected STATUS at a quiet time: value and the bits that are certain
    function void expect_status(int d, output bit [31:0] value, output bit [31:0] mask);
      value = 0;
      mask = 32'h7FFF_1F1F;
      for (int g = 0; g < GROUPS; g++) begin
        int rs = lanes[g].recovery_start;
        if (d >= rs + 8 && d <= rs + DRAIN_CYCLES - 8)
          value[g] = 1'b1;
        else if (d >= rs - 2 && d <= rs + DRAIN_CYCLES + 8)
          mask[g] = 1'b0;
      end
      value[12:8] = 5'(queue_count_sure(d));
      // the slot numbering is the block's own choice, so only all free or all busy is compared
      for (int g = 0; g < GROUPS; g++) begin
        int sure;
        int busy = 0;
        bit possible;
        records[g].resolve(g, d);
        records[g].free_count(d, d, sure, possible);
        foreach (records[g].items[i])
          if (!records[g].items[i].possibly_free(d) && records[g].items[i].ambiguity == null)
            busy++;
        if (sure == SLOTS)
          value[16 + 3 * g +: 3] = 3'b111;
        else if (busy != SLOTS)
          mask[16 + 3 * g +: 3] = 3'b000;
      end
    endfunction

    function int queue_count_sure(int d);
      int n = 0;
      foreach (queue[i])
        if (queue[i].header_visible > d + 2)
          n++;
      return n;
    endfunction

    // candidates
    function void candidate(int cap, bit [31:0] data);
      int key = data[19:11];
      int pattern = data[10:7];
      int quality = data[6:3];
      bit [4:0] selected;
      entry_c e;
      if (key >= 480 || quality < quality_min) begin
        counters[C_IGNORED].add_simple(cap, cap + 4);
        return;
      end
      selected = select_groups(key, pattern) & group_enable;
      if (selected == 0) begin
        counters[C_IGNORED].add_simple(cap, cap + 4);
        return;
      end
      e = new();
      e.id = next_entry_id++;
      history_writes++;
      e.cap = cap;
      e.bx = data[31:20];
      e.selected = selected;
      e.leave_lo = cap + 1 + max2(history_timeout, 1);
      e.leave_hi = cap + 3 + max2(history_timeout, 1);
      counters[C_CANDIDATES].add_simple(cap, cap + 4);
      evict_for(e);
      entries.push_back(e);
      undecided.push_back(e);
    endfunction

    // eviction when the history is full at the new entry's write
    function void evict_for(entry_c e);
      int n_sure = 0;
      int n_poss = 0;
      entry_c oldest;
      int c = e.cap;
      foreach (entries[i]) begin
        if (entries[i].leave_hi >= c + 3)
          n_poss++;
        if (entries[i].leave_lo >= c + 3)
          n_sure++;
        if (oldest == null && entries[i].leave_hi >= c + 3)
          oldest = entries[i];
      end
      if (n_poss >= HISTORY_DEPTH && oldest != null) begin
        oldest.leave_lo = min2(oldest.leave_lo, c + 1);
        if (n_sure >= HISTORY_DEPTH)
          oldest.leave_hi = min2(oldest.leave_hi, c + 3);
      end
    endfunction

    function bit lane_recovering(int g, int d, output bit sure);
      int rs = lanes[g].recovery_start;
      sure = (d >= rs + 6 && d <= rs + DRAIN_CYCLES - 6);
      return d >= rs - 2 && d <= rs + DRAIN_CYCLES + 6;
    endfunction

    // requests seen after edge k answer the candidate captured at k - 3
    function void observe_requests(int k, bit [4:0] req);
      entry_c e;
      if (undecided.size() > 0 && undecided[0].cap == k - 3) begin
        e = undecided.pop_front();
      end else if (undecided.size() > 0 && undecided[0].cap < k - 3) begin
        mismatch($sformatf("edge %0d: candidate of edge %0d left undecided", k, undecided[0].cap));
        void'(undecided.pop_front());
      end
      if (e == null) begin
        if (req != 0)
          mismatch($sformatf("edge %0d: feN_req %05b without a candidate three edges before", k, req));
        return;
      end
      if ((req & ~e.selected) != 0)
        mismatch($sformatf("edge %0d: feN_req %05b outside the selection %05b of the candidate of edge %0d",
                           k, req, e.selected, e.cap));
      e.decided = 1;
      if (trace)
        $display("trace edge %0d: candidate of edge %0d bx %03x selected %05b requests %05b", k, e.cap, e.bx, e.selected, req);
      for (int g = 0; g < GROUPS; g++) begin
        bit sure_recovery;
        bit maybe_recovery;
        int d;
        int sure_free;
        bit any_possible;
        if (!e.selected[g])
          continue;
        d = e.cap + 1;
        maybe_recovery = lane_recovering(g, e.cap + 2, sure_recovery);
        records[g].resolve(g, d);
        records[g].free_count(d, d + 1, sure_free, any_possible);
        if (req[g]) begin
          slot_c n;
          if (!any_possible) begin
            mismatch($sformatf("edge %0d: group %0d granted to the candidate of edge %0d with no slot free", k, g, e.cap));
            dump_slots(g, d);
          end
          if (sure_recovery)
            mismatch($sformatf("edge %0d: group %0d granted while its lane recovers", k, g));
          n = new();
          n.group = g;
          n.seq = lanes[g].next_seq++;
          n.request_edge = k + 1;
          n.owner = e;
          records[g].grant(n, d);
          e.slot[g] = n;
          e.granted[g] = 1'b1;
          lanes[g].add_waiting(n);
        end else begin
          if (sure_free > 0 && !maybe_recovery) begin
            mismatch($sformatf("edge %0d: group %0d refused to the candidate of edge %0d with a free slot", k, g, e.cap));
            dump_slots(g, d);
          end
          e.refused[g] = 1'b1;
          counters[C_REFUSALS].add_simple(e.cap, e.cap + 4);
        end
      end
    endfunction

    function void dump_slots(int g, int d);
      foreach (records[g].items[i]) begin
        slot_c r = records[g].items[i];
        string text;
        if (r.spare) begin
          $display("  record %0d free", i);
          continue;
        end
        text = $sformatf("  record %0d seq %0d req %0d state %0d fill %0d..%0d owner leave %0d..%0d%s uses", i, r.seq,
                         r.request_edge, r.state, r.fill_lo, r.fill_hi, r.owner.leave_lo, r.owner.leave_hi,
                         r.ambiguity != null ? $sformatf(" (one of %0d, %0d gone)", r.ambiguity.members.size(), r.ambiguity.gone) : "");
        foreach (r.uses[j])
          text = {text, $sformatf(" [%0d..%0d%s%s]", r.uses[j].rel_lo, r.uses[j].rel_hi, r.uses[j].maybe ? " maybe" : "",
                                  r.uses[j].void_use ? " void" : "")};
        $display("%s", text);
      end
    endfunction

    // lane view of one edge; word holds seq * 256 + index, or -1
    function void lane_step(int g, int k, int word);
      lane_c l = lanes[g];
      int rs = l.recovery_start;
      if (word >= 0) begin
        if (k >= rs && k <= rs + DRAIN_CYCLES + 6) begin
          bit maybe = (k <= rs + 6) || (k >= rs + DRAIN_CYCLES - 6);
          counters[C_LANE_DROPPED + g].add_simple(k, k + 6, maybe);
        end else if (l.state == 2) begin
          lane_error(g, k, OVERLONG);
          counters[C_LANE_DROPPED + g].add_simple(k, k + 6);
        end else if (l.state == 1) begin
          if (k - l.last_word >= EVENT_TIMEOUT - 2)
            bench_warning($sformatf("lane %0d: word %0d cycles into a gap, near the event timeout", g, k - l.last_word));
          l.current.words.push_back(word);
          l.last_word = k;
          if (l.current.words.size() == EVENT_WORDS)
            l.state = 2;
        end else if (l.waiting.size() > 0) begin
          int start_ref = max2(l.waiting[0].request_edge, l.prev_end);
          if (k - start_ref >= FIRST_WORD_TIMEOUT - 4)
            bench_warning($sformatf("lane %0d: first word %0d cycles after its reference", g, k - start_ref));
          l.current = l.waiting.pop_front();
          if (trace)
            $display("trace edge %0d: lane %0d event seq %0d first word (request %0d)", k, g, l.current.seq, l.current.request_edge);
          l.current.words.push_back(word);
          l.last_word = k;
          l.state = 1;
        end else begin
          if (k - l.last_word <= FE_EVENT_GAP + 6)
            bench_warning($sformatf("lane %0d: stray word close behind an event", g));
          counters[C_LANE_DROPPED + g].add_simple(k, k + 6);
        end
        return;
      end
      if (l.state == 2 && k - l.last_word >= FE_EVENT_GAP) begin
        l.current.state = COMPLETE;
        if (trace)
          $display("trace edge %0d: lane %0d event seq %0d complete", k, g, l.current.seq);
        l.current.fill_lo = k;
        l.current.fill_hi = k + 10;
        counters[C_LANE_EVENTS + g].add_simple(k - 1, k + 10);
        l.prev_end = l.last_word;
        l.current = null;
        l.state = 0;
      end else if (l.state == 1 && k - l.last_word > EVENT_TIMEOUT) begin
        lane_error(g, k, TRUNCATED);
      end else if (l.state == 0 && l.waiting.size() > 0
                   && k - max2(l.waiting[0].request_edge, l.prev_end) > FIRST_WORD_TIMEOUT) begin
        lane_error(g, k, TRUNCATED);
      end
    endfunction

    function void lane_error(int g, int d, int status);
      lane_c l = lanes[g];
      if (trace)
        $display("trace edge %0d: lane %0d error %0d", d, g, status);
      if (l.current != null)
        close_slot(g, l.current, d, status);
      else if (l.waiting.size() > 0)
        close_slot(g, l.waiting.pop_front(), d, TRUNCATED);
      while (l.waiting.size() > 0)
        close_slot(g, l.waiting.pop_front(), d, TRUNCATED);
      l.current = null;
      l.state = 0;
      l.recovery_start = d;
    endfunction

    function void close_slot(int g, slot_c s, int d, int status);
      s.state = status;
      s.fill_lo = d - 1;
      s.fill_hi = d + 12;
      counters[C_LANE_ERRORS + g].add_simple(d - 1, d + 12);
    endfunction

    // lane states that make a candidate for group g ambiguous around edge k
    function bit lane_unsafe(int g, int k);
      lane_c l = lanes[g];
      int rs = l.recovery_start;
      int d = k + 2;
      if (d >= rs - 4 && d <= rs + 14)
        return 1;
      if (d >= rs + DRAIN_CYCLES - 14 && d <= rs + DRAIN_CYCLES + 14)
        return 1;
      if (l.state == 1 && k - l.last_word > EVENT_TIMEOUT - 16)
        return 1;
      if (l.state == 0 && l.waiting.size() > 0 && k - max2(l.waiting[0].request_edge, l.prev_end) > FIRST_WORD_TIMEOUT - 16)
        return 1;
      return 0;
    endfunction

    function bit lane_idle(int g, int k);
      lane_c l = lanes[g];
      return l.state == 0 && l.waiting.size() == 0 && k - l.last_word > 12
             && !(k >= l.recovery_start - 2 && k <= l.recovery_start + DRAIN_CYCLES + 8);
    endfunction

    function bit lane_recovering_sure(int g, int k);
      bit sure;
      void'(lane_recovering(g, k, sure));
      return sure;
    endfunction

    function int free_slots_sure(int g, int k);
      int n;
      bit possible;
      records[g].resolve(g, k);
      records[g].free_count(k, k, n, possible);
      return n;
    endfunction

    function bit slots_all_settled(int k);
      for (int g = 0; g < GROUPS; g++)
        if (free_slots_sure(g, k) != SLOTS)
          return 0;
      return 1;
    endfunction

    function bit history_empty(int k);
      foreach (entries[i])
        if (entries[i].leave_hi + 4 >= k)
          return 0;
      return 1;
    endfunction

    // accepts
    function void accept(int cap, bit [11:0] bx, bit [23:0] evn);
      desc_c d = new();
      d.cap = cap;
      d.bx = bx;
      d.evn = evn;
      d.compare_cycle = cap + 1;
      counters[C_ACCEPTS].add_simple(cap, cap + 4);
      accepts_pending.push_back(d);
    endfunction

    function bit in_window(bit [11:0] entry_bx, bit [11:0] accept_bx);
      bit [11:0] start = accept_bx - 12'(window_before);
      bit [11:0] offset = entry_bx - start;
      return 13'(offset) <= 13'(window_before) + 13'(window_after);
    endfunction

    // bx of a candidate that an accept would see
    function bit window_hits(bit [11:0] entry_bx, bit [11:0] accept_bx);
      return in_window(entry_bx, accept_bx);
    endfunction

    // called after edge now; forms the descriptors of accepts captured at now - 2 or before
    function void process_accepts(int now);
      while (accepts_pending.size() > 0 && accepts_pending[0].cap <= now - 2)
        form(accepts_pending.pop_front(), now);
      prune(now);
    endfunction

    function void prune(int now);
      while (entries.size() > 0 && entries[0].leave_hi + 200 < now && entries[0].decided)
        void'(entries.pop_front());
    endfunction

    // words that must leave before the descriptor at queue position i can be taken
    function int words_ahead(int i);
      int n = 0;
      if (frame != null)
        n += frame_words_total(frame) - frame_pos;
      for (int j = 0; j < i; j++)
        if (queue[j].drop_state == 0)
          n += frame_words_total(queue[j]);
      return n;
    endfunction

    function int frame_words_total(desc_c d);
      int n = NEVER;
      foreach (d.alts[j])
        n = min2(n, 2 + SLOT_WORDS * $countones(d.alts[j].gmask));
      return (n == NEVER) ? 2 : n;
    endfunction

    function void form(desc_c d, int now);
      int x = d.compare_cycle;
      int n_lo = 0;
      int n_hi = 0;
      entry_c sure_hits[$];
      entry_c maybe_hits[$];
      // overflow
      foreach (queue[i]) begin
        desc_c q = queue[i];
        if (q.drop_state == 0 && words_ahead(i) > 16)
          n_lo++;
        if (q.header_visible > x)
          n_hi++;
      end
      if (n_lo >= QUEUE_DEPTH)
        d.drop_state = 2;
      else if (n_hi >= QUEUE_DEPTH)
        d.drop_state = 1;
      else
        d.drop_state = 0;
      if (d.drop_state == 2) begin
        if (trace)
          $display("trace edge %0d: accept of edge %0d evn %06x dropped, %0d to %0d waiting, queue %0d, frame at %0d", now,
                   d.cap, d.evn, n_lo, n_hi, queue.size(), frame_pos);
        counters[C_DROPPED].add_simple(d.cap, d.cap + 4);
        pending_sure_drops++;
        return;
      end
      // match
      foreach (entries[i]) begin
        entry_c e = entries[i];
        int l = e.live(x);
        if (l == 0 || !in_window(e.bx, d.bx))
          continue;
        if (!e.decided) begin
          l = 1;
          bench_warning($sformatf("accept of edge %0d meets an undecided candidate", d.cap));
        end
        if (l == 2)
          sure_hits.push_back(e);
        else
          maybe_hits.push_back(e);
      end
      // a hit may hold its entry, and the entries behind it, a few cycles longer
      foreach (entries[i])
        if (entries[i].leave_lo >= x - 1 && entries[i].leave_lo <= x + 3)
          entries[i].leave_hi = max2(entries[i].leave_hi, x + 4);
      if (maybe_hits.size() > 6) begin
        bench_warning($sformatf("accept of edge %0d: %0d ambiguous entries, six kept", d.cap, maybe_hits.size()));
        while (maybe_hits.size() > 6)
          void'(maybe_hits.pop_back());
      end
      for (int subset = 0; subset < (1 << maybe_hits.size()); subset++) begin
        entry_c hits[$];
        alt_c a = new();
        bit duplicate = 0;
        hits = sure_hits;
        for (int m = 0; m < maybe_hits.size(); m++)
          if (subset[m])
            hits.push_back(maybe_hits[m]);
        for (int g = 0; g < GROUPS; g++) begin
          entry_c oldest;
          oldest = null;
          foreach (hits[h]) begin
            if (hits[h].refused[g])
              a.dmask[g] = 1'b1;
            if (hits[h].granted[g] && (oldest == null || hits[h].id < oldest.id))
              oldest = hits[h];
          end
          if (oldest != null) begin
            a.gmask[g] = 1'b1;
            a.chosen[g] = oldest.slot[g];
          end
        end
        foreach (d.alts[j]) begin
          bit same;
          same = d.alts[j].gmask == a.gmask && d.alts[j].dmask == a.dmask;
          for (int g = 0; g < GROUPS; g++)
            if (d.alts[j].chosen[g] != a.chosen[g])
              same = 0;
          if (same)
            duplicate = 1;
        end
        if (!duplicate)
          d.alts.push_back(a);
      end
      foreach (d.alts[j])
        for (int g = 0; g < GROUPS; g++)
          if (d.alts[j].chosen[g] != null) begin
            use_c u = new();
            u.pin_edge = d.cap + 3;
            u.maybe = (d.alts.size() > 1) || (d.drop_state != 0);
            d.alts[j].uses[g] = u;
            d.alts[j].chosen[g].add_use(u);
          end
      if (d.drop_state == 1) begin
        counters[C_DROPPED].add(d.cap, d.cap + 4, 1, d.drop_event);
      end
      if (trace)
        foreach (d.alts[j]) begin
          string text = "";
          for (int g = 0; g < GROUPS; g++)
            if (d.alts[j].chosen[g] != null)
              text = {text, $sformatf(" g%0d:seq%0d", g, d.alts[j].chosen[g].seq)};
          $display("trace edge %0d: accept of edge %0d bx %03x drop %0d outcome %05b/%05b%s (%0d sure, %0d maybe, queue %0d from %0d)", now,
                   d.cap, d.bx, d.drop_state, d.alts[j].gmask, d.alts[j].dmask, text, sure_hits.size(), maybe_hits.size(), queue.size(), queue.size() > 0 ? queue[0].cap : 0);
        end
      d.sure_drops_before = pending_sure_drops;
      pending_sure_drops = 0;
      d.formed = 1;
      queue.push_back(d);
    endfunction

    int pending_sure_drops;
    bit orphan;
    bit expected_lost;

    function void resolve_drop(desc_c d, bit dropped);
      if (d.drop_event != null) begin
        if (dropped)
          d.drop_event.maybe = 0;
        else
          d.drop_event.void_event = 1;
        d.drop_event = null;
      end
      if (dropped)
        foreach (d.alts[j])
          for (int g = 0; g < GROUPS; g++)
            if (d.alts[j].uses[g] != null)
              d.alts[j].uses[g].void_use = 1;
    endfunction

    // output port, word visible after edge k
    int last_visible;

    function void ser_visible(int k, bit [63:0] data, bit last);
      last_visible = k;
      if (orphan)
        return;
      if (frame == null)
        if (!start_frame(k, data))
          return;
      if (frame_pos == 0 && frame.header_visible == NEVER)
        frame.header_visible = k;
      if (last && frame.trailer_visible == NEVER)
        frame.trailer_visible = k;
      if (frame_pos > 0 && !last && !frame_bad) begin
        int index = frame_pos - 1;
        int group_number = index / SLOT_WORDS;
        int word = index % SLOT_WORDS;
        for (int j = 0; j < frame.alts.size(); j++) begin
          int g = nth_group(frame.alts[j].gmask, group_number);
          use_c u;
          if (g < 0)
            continue;
          u = frame.alts[j].uses[g];
          if (u == null)
            continue;
          if (word == 0 && u.rel_lo == NEVER)
            u.rel_lo = k;
          if (word == SLOT_WORDS - 1 && u.rel_hi == NEVER)
            u.rel_hi = k + 1;
        end
      end
    endfunction

    function int nth_group(bit [4:0] mask, int n);
      for (int g = 0; g < GROUPS; g++)
        if (mask[g]) begin
          if (n == 0)
            return g;
          n--;
        end
      return -1;
    endfunction

    function bit start_frame(int k, bit [63:0] header);
      bit [23:0] evn = header[63:40];
      int lost = 0;
      while (queue.size() > 0 && queue[0].evn != evn) begin
        desc_c q = queue.pop_front();
        if (q.drop_state == 0)
          mismatch($sformatf("edge %0d: header for event %06x, but the accept of edge %0d (event %06x) has no frame",
                             k, evn, q.cap, q.evn));
        resolve_drop(q, 1);
        lost += 1 + q.sure_drops_before;
      end
      if (queue.size() == 0) begin
        mismatch($sformatf("edge %0d: frame header %016x with no accept waiting", k, header));
        orphan = 1;
        return 0;
      end
      frame = queue.pop_front();
      if (trace)
        $display("trace edge %0d: header %016x of the accept of edge %0d", k, header, frame.cap);
      resolve_drop(frame, 0);
      frame.drop_state = 0;
      lost += frame.sure_drops_before;
      expected_lost = lost > 0;
      frame_pos = 0;
      frame_crc = 32'hFFFF_FFFF;
      frame_bad = 0;
      return 1;
    endfunction

    // word taken at edge k
    // unknown marks a word with X or Z bits, which only a four-state simulator shows
    function void ser_take(int k, bit [63:0] data, bit last, bit [63:0] unknown = 0);
      if (orphan) begin
        if (last)
          orphan = 0;
        return;
      end
      if (frame == null) begin
        mismatch($sformatf("edge %0d: word %016x taken outside a frame", k, data));
        return;
      end
      if (frame_bad) begin
        if (last)
          finish_frame(k);
        return;
      end
      if (frame_pos == 0) begin
        alt_c kept[$];
        frame.header_taken = k;
        frame_unknown = 0;
        if (unknown != 0)
          mismatch($sformatf("edge %0d: header with unknown bits", k));
        if (data[63:40] != frame.evn || data[39:28] != frame.bx || data[17] != expected_lost || data[16:0] != 0)
          mismatch($sformatf("edge %0d: header %016x, expected event %06x bx %03x lost %0d", k, data,
                             frame.evn, frame.bx, expected_lost));
        foreach (frame.alts[j])
          if (frame.alts[j].gmask == data[27:23] && frame.alts[j].dmask == data[22:18])
            kept.push_back(frame.alts[j]);
        if (kept.size() == 0) begin
          string text = "";
          foreach (frame.alts[j])
            text = {text, $sformatf(" %05b/%05b", frame.alts[j].gmask, frame.alts[j].dmask)};
          mismatch($sformatf("edge %0d: event %06x (accept of edge %0d) group/deadtime masks %05b/%05b, expected one of%s",
                             k, frame.evn, frame.cap, data[27:23], data[22:18], text));
          frame_bad = 1;
        end
        void_other_alts(kept);
        if (last) begin
          mismatch($sformatf("edge %0d: ser_last with a header", k));
          finish_frame(k);
          return;
        end
      end else begin
        int n_groups = $countones(frame.alts[0].gmask);
        int index = frame_pos - 1;
        if (index == SLOT_WORDS * n_groups) begin
          if (!last)
            mismatch($sformatf("edge %0d: event %06x, trailer without ser_last", k, frame.evn));
          check_trailer(k, data, unknown);
          finish_frame(k);
          return;
        end else begin
          int group_number = index / SLOT_WORDS;
          int word = index % SLOT_WORDS;
          alt_c kept[$];
          if (last) begin
            mismatch($sformatf("edge %0d: event %06x ser_last on data word %0d", k, frame.evn, index));
            finish_frame(k);
            return;
          end
          foreach (frame.alts[j]) begin
            int g = nth_group(frame.alts[j].gmask, group_number);
            bit defined;
            bit [63:0] expected = frame.alts[j].chosen[g].buffer_word(word, defined);
            if (defined && unknown != 0)
              mismatch($sformatf("edge %0d: event %06x group %0d word %0d has unknown bits", k, frame.evn, g, word));
            if (!defined && unknown != 0)
              frame_unknown = 1;
            if (!defined || expected == data)
              kept.push_back(frame.alts[j]);
            else if (frame.alts.size() == 1)
              mismatch($sformatf("edge %0d: event %06x group %0d word %0d is %016x, expected %016x", k,
                                 frame.evn, g, word, data, expected));
          end
          if (kept.size() == 0 && frame.alts.size() > 1) begin
            mismatch($sformatf("edge %0d: event %06x data word %0d %016x fits none of %0d outcomes", k, frame.evn,
                               index, data, frame.alts.size()));
            frame_bad = 1;
          end
          if (kept.size() > 0)
            void_other_alts(kept);
        end
      end
      frame_crc = crc_update(frame_crc, data, 64);
      frame_pos++;
    endfunction

    function void void_other_alts(alt_c kept[$]);
      if (kept.size() == 0)
        return;
      foreach (frame.alts[j]) begin
        bit keep = 0;
        foreach (kept[i])
          if (kept[i] == frame.alts[j])
            keep = 1;
        if (!keep)
          for (int g = 0; g < GROUPS; g++)
            if (frame.alts[j].uses[g] != null)
              frame.alts[j].uses[g].void_use = 1;
      end
      frame.alts = kept;
      if (kept.size() == 1)
        for (int g = 0; g < GROUPS; g++)
          if (kept[0].uses[g] != null)
            kept[0].uses[g].maybe = 0;
    endfunction

    function void check_trailer(int k, bit [63:0] data, bit [63:0] unknown);
      bit [4:0] overlong = 0;
      bit [4:0] truncated = 0;
      bit [31:0] crc;
      alt_c a = frame.alts[0];
      for (int g = 0; g < GROUPS; g++)
        if (a.gmask[g]) begin
          overlong[g] = a.chosen[g].state == OVERLONG;
          truncated[g] = a.chosen[g].state == TRUNCATED;
          if (a.chosen[g].state == FILLING)
            mismatch($sformatf("edge %0d: event %06x read group %0d before its slot was closed", k, frame.evn, g));
        end
      crc = crc_update(frame_crc, {32'b0, data[63:32]}, 32) ^ 32'hFFFF_FFFF;
      if (data[63:42] != 0 || data[41:37] != overlong || data[36:32] != truncated)
      begin
        mismatch($sformatf("edge %0d: event %06x trailer %016x, expected overlong %05b truncated %05b", k,
                           frame.evn, data, overlong, truncated));
        for (int g = 0; g < GROUPS; g++)
          if (a.gmask[g])
            $display("  group %0d seq %0d requested %0d, closed %0d, %0d words", g, a.chosen[g].seq,
                     a.chosen[g].request_edge, a.chosen[g].fill_lo, a.chosen[g].words.size());
      end
      if (unknown[63:32] != 0)
        mismatch($sformatf("edge %0d: event %06x trailer has unknown bits", k, frame.evn));
      if (data[31:0] != crc && !frame_unknown)
        mismatch($sformatf("edge %0d: event %06x CRC %08x, expected %08x", k, frame.evn, data[31:0], crc));
      if (a.gmask == 5'h1F)
        five_group_frames++;
      last_gmask = a.gmask;
    endfunction

    bit [4:0] last_gmask;

    // every slot that the frame being taken may read was closed before edge k
    function bit frame_slots_closed(int k);
      if (frame == null || frame_bad)
        return 0;
      foreach (frame.alts[j])
        for (int g = 0; g < GROUPS; g++)
          if (frame.alts[j].chosen[g] != null)
            if (frame.alts[j].chosen[g].state == FILLING || frame.alts[j].chosen[g].fill_hi + 4 > k)
              return 0;
      return 1;
    endfunction

    function void finish_frame(int k);
      counters[C_FRAMES].add_simple(k, k + 4);
      frames_checked++;
      frame = null;
      frame_pos = 0;
      frame_bad = 0;
    endfunction

    // accepts left at the tail with no frame were dropped
    function void settle(int now);
      bit all_maybe = queue.size() > 0 && frame == null && now - last_visible > 800;
      foreach (queue[i])
        if (queue[i].drop_state != 1)
          all_maybe = 0;
      if (!all_maybe)
        return;
      while (queue.size() > 0) begin
        desc_c q = queue.pop_front();
        resolve_drop(q, 1);
        pending_sure_drops += 1 + q.sure_drops_before;
      end
    endfunction

    function bit idle();
      return queue.size() == 0 && frame == null && accepts_pending.size() == 0;
    endfunction
  endclass

endpackage
