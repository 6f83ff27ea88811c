const
  GROUPS: 2;
  SLOTS: 2;
  DEPTH: 2;
  QUEUE_DEPTH: 1;
  SEQUENCES: QUEUE_DEPTH+1;

  HISTORY_CHANNEL: 2;
  GRANT_CHANNEL: 1;
  CLOSE_CHANNEL: SLOTS;
  UNPIN_CHANNEL: 1;

type
  group_t: 0..GROUPS-1;
  slot_t: 0..GROUPS*SLOTS-1;
  sequence_t: 0..SEQUENCES-1;
  use_t: 0..QUEUE_DEPTH+1+UNPIN_CHANNEL;

  -- slot of each group, undefined where the group was refused or not selected
  entry_t: array [group_t] of slot_t;

  history_kind_t: enum { RELEASE, PIN };
  history_message_t: record
    kind: history_kind_t;
    slot: slot_t;
    sequence: sequence_t;
  end;

  descriptor_t: record
    sequence: sequence_t;
    slot: array [group_t] of slot_t;
    stale: array [group_t] of boolean;
    pinned: array [group_t] of boolean;
  end;

  lane_t: record
    waiting: array [0..SLOTS-1] of slot_t;
    count: 0..SLOTS;
    recovering: boolean;
  end;

var
  -- candidate loop
  owned: array [slot_t] of boolean;
  filling: array [slot_t] of boolean;
  uses: array [slot_t] of use_t;

  -- history, oldest first
  history: array [0..DEPTH-1] of entry_t;
  history_count: 0..DEPTH;

  lanes: array [group_t] of lane_t;

  -- accept queue and frame builder
  queue: array [0..QUEUE_DEPTH-1] of descriptor_t;
  queue_count: 0..QUEUE_DEPTH;
  frame: descriptor_t;
  frame_busy: boolean;
  frame_group: group_t;
  accepts_waiting: 0..SEQUENCES;

  -- channels
  grant_channel: array [group_t] of array [0..GRANT_CHANNEL-1] of slot_t;
  grant_count: array [group_t] of 0..GRANT_CHANNEL;
  close_channel: array [group_t] of array [0..CLOSE_CHANNEL-1] of slot_t;
  close_count: array [group_t] of 0..CLOSE_CHANNEL;
  history_channel: array [0..HISTORY_CHANNEL-1] of history_message_t;
  history_channel_count: 0..HISTORY_CHANNEL;
  unpin_channel: array [0..UNPIN_CHANNEL-1] of slot_t;
  unpin_count: 0..UNPIN_CHANNEL;

  -- event state seen by the front end, for the data check
  event_done: array [slot_t] of boolean;

function group_of(s: slot_t): group_t;
begin
  return s / SLOTS;
end;

function history_space(n: 0..HISTORY_CHANNEL): boolean;
begin
  return history_channel_count + n <= HISTORY_CHANNEL;
end;

procedure send_history(kind: history_kind_t; s: slot_t; q: sequence_t);
begin
  assert history_channel_count < HISTORY_CHANNEL "history channel overflow";
  history_channel[history_channel_count].kind := kind;
  history_channel[history_channel_count].slot := s;
  if kind = PIN then
    history_channel[history_channel_count].sequence := q;
  end;
  history_channel_count := history_channel_count + 1;
end;

procedure send_close(g: group_t; s: slot_t);
begin
  assert close_count[g] < CLOSE_CHANNEL "close channel overflow";
  close_channel[g][close_count[g]] := s;
  close_count[g] := close_count[g] + 1;
end;

procedure release_entry(e: entry_t);
begin
  for g: group_t do
    if !isundefined(e[g]) then
      send_history(RELEASE, e[g], 0);
    end;
  end;
end;

procedure drop_oldest_entry();
begin
  release_entry(history[0]);
  for i := 0 to DEPTH-2 do
    history[i] := history[i+1];
  end;
  undefine history[DEPTH-1];
  history_count := history_count - 1;
end;

-- owners of a slot: entries in the history, and entries that left but whose
-- release has not reached the loop
function owners(s: slot_t): 0..DEPTH+HISTORY_CHANNEL;
var n: 0..DEPTH+HISTORY_CHANNEL;
begin
  n := 0;
  for i := 0 to DEPTH-1 do
    if i < history_count then
      for g: group_t do
        if !isundefined(history[i][g]) & history[i][g] = s then n := n + 1; end;
      end;
    end;
  end;
  for i := 0 to HISTORY_CHANNEL-1 do
    if i < history_channel_count then
      if history_channel[i].kind = RELEASE & history_channel[i].slot = s then n := n + 1; end;
    end;
  end;
  return n;
end;

-- descriptors that will still read a slot
function readers(s: slot_t): 0..QUEUE_DEPTH+1;
var n: 0..QUEUE_DEPTH+1;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      for g: group_t do
        if !isundefined(queue[i].slot[g]) & queue[i].slot[g] = s then n := n + 1; end;
      end;
    end;
  end;
  if frame_busy then
    for g: group_t do
      if g >= frame_group & !isundefined(frame.slot[g]) & frame.slot[g] = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function messages_for(s: slot_t; kind: history_kind_t): 0..HISTORY_CHANNEL;
var n: 0..HISTORY_CHANNEL;
begin
  n := 0;
  for i := 0 to HISTORY_CHANNEL-1 do
    if i < history_channel_count then
      if history_channel[i].kind = kind & history_channel[i].slot = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function unpins_for(s: slot_t): 0..UNPIN_CHANNEL;
var n: 0..UNPIN_CHANNEL;
begin
  n := 0;
  for i := 0 to UNPIN_CHANNEL-1 do
    if i < unpin_count then
      if unpin_channel[i] = s then n := n + 1; end;
    end;
  end;
  return n;
end;

-- the lane or a message between lane and loop still holds the slot
function lane_holds(s: slot_t): boolean;
var g: group_t;
begin
  g := group_of(s);
  for i := 0 to SLOTS-1 do
    if i < lanes[g].count & lanes[g].waiting[i] = s then return true; end;
  end;
  for i := 0 to GRANT_CHANNEL-1 do
    if i < grant_count[g] & grant_channel[g][i] = s then return true; end;
  end;
  for i := 0 to CLOSE_CHANNEL-1 do
    if i < close_count[g] & close_channel[g][i] = s then return true; end;
  end;
  return false;
end;

procedure set_pinned(q: sequence_t; g: group_t);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].sequence = q then
      queue[i].pinned[g] := true;
    end;
  end;
  if frame_busy & frame.sequence = q then
    frame.pinned[g] := true;
  end;
end;

-- a grant overwrites the event that a descriptor of this slot would read
procedure mark_stale(s: slot_t);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    for g: group_t do
      if i < queue_count & !isundefined(queue[i].slot[g]) & queue[i].slot[g] = s then
        queue[i].stale[g] := true;
      end;
    end;
  end;
  if frame_busy then
    for g: group_t do
      if !isundefined(frame.slot[g]) & frame.slot[g] = s then frame.stale[g] := true; end;
    end;
  end;
end;

-- accept numbers count from the frame that leaves next, so the state stays
-- canonical; the frame that leaves must carry 0
procedure renumber();
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then queue[i].sequence := queue[i].sequence - 1; end;
  end;
  for i := 0 to HISTORY_CHANNEL-1 do
    if i < history_channel_count & history_channel[i].kind = PIN then
      history_channel[i].sequence := history_channel[i].sequence - 1;
    end;
  end;
  accepts_waiting := accepts_waiting - 1;
end;

startstate
begin
  for s: slot_t do
    owned[s] := false;
    filling[s] := false;
    uses[s] := 0;
    event_done[s] := true;
  end;
  undefine history;
  history_count := 0;
  for g: group_t do
    undefine lanes[g].waiting;
    lanes[g].count := 0;
    lanes[g].recovering := false;
    undefine grant_channel[g];
    grant_count[g] := 0;
    undefine close_channel[g];
    close_count[g] := 0;
  end;
  undefine queue;
  queue_count := 0;
  undefine frame;
  frame_busy := false;
  undefine frame_group;
  accepts_waiting := 0;
  undefine history_channel;
  history_channel_count := 0;
  undefine unpin_channel;
  unpin_count := 0;
end;

-- candidate loop: grant or refuse each selected group, write the entry

ruleset selected: 1..(1 << GROUPS) - 1 do
rule "candidate"
  history_space(GROUPS)
==>
var entry: entry_t;
    found: boolean;
begin
  undefine entry;
  for g: group_t do
    if ((selected >> g) & 1) = 1 & !lanes[g].recovering & grant_count[g] < GRANT_CHANNEL then
      found := false;
      for k := 0 to SLOTS-1 do
        if !found & !owned[g*SLOTS+k] & !filling[g*SLOTS+k] & uses[g*SLOTS+k] = 0 then
          found := true;
          entry[g] := g*SLOTS+k;
        end;
      end;
    end;
  end;

  for g: group_t do
    if !isundefined(entry[g]) then
      alias s: entry[g] do
        assert owners(s) = 0 "granted a slot that an entry owns";
        assert readers(s) = 0 & messages_for(s, PIN) = 0 "granted a slot that a frame will read";
        assert !lane_holds(s) "granted a slot that is filling";
        owned[s] := true;
        filling[s] := true;
        mark_stale(s);
        event_done[s] := false;
        grant_channel[g][grant_count[g]] := s;
        grant_count[g] := grant_count[g] + 1;
      end;
    end;
  end;

  -- the entry is written in the same cycle as the slot states
  if history_count = DEPTH then
    drop_oldest_entry();
  end;
  history[history_count] := entry;
  history_count := history_count + 1;
end;
end;

-- loop receives

rule "loop takes history message"
  history_channel_count > 0
==>
begin
  alias m: history_channel[0] do
    if m.kind = RELEASE then
      if !owned[m.slot] then error "release of a slot not owned"; end;
      owned[m.slot] := false;
    else
      if !owned[m.slot] then error "pin of a slot not owned"; end;
      if uses[m.slot] = QUEUE_DEPTH+1+UNPIN_CHANNEL then error "use count overflow"; end;
      uses[m.slot] := uses[m.slot] + 1;
      set_pinned(m.sequence, group_of(m.slot));
    end;
  end;
  for i := 0 to HISTORY_CHANNEL-1 do
    if i+1 < history_channel_count then history_channel[i] := history_channel[i+1]; else undefine history_channel[i]; end;
  end;
  history_channel_count := history_channel_count - 1;
end;

ruleset g: group_t do
rule "loop takes close"
  close_count[g] > 0
==>
begin
  alias s: close_channel[g][0] do
    if !filling[s] then error "close of a slot not filling"; end;
    filling[s] := false;
  end;
  for i := 0 to CLOSE_CHANNEL-1 do
    if i+1 < close_count[g] then close_channel[g][i] := close_channel[g][i+1]; else undefine close_channel[g][i]; end;
  end;
  close_count[g] := close_count[g] - 1;
end;
end;

rule "loop takes unpin"
  unpin_count > 0
==>
begin
  alias s: unpin_channel[0] do
    if uses[s] = 0 then error "unpin of a slot not in use"; end;
    uses[s] := uses[s] - 1;
  end;
  for i := 0 to UNPIN_CHANNEL-1 do
    if i+1 < unpin_count then unpin_channel[i] := unpin_channel[i+1]; else undefine unpin_channel[i]; end;
  end;
  unpin_count := unpin_count - 1;
end;

-- history

rule "history entry expires"
  history_count > 0 & history_space(GROUPS)
==>
begin
  drop_oldest_entry();
end;

-- matcher: any set of live entries can lie in the window

ruleset hits: 0..(1 << DEPTH) - 1 do
rule "accept"
  (hits >> history_count) = 0 & history_space(GROUPS)
==>
var d: descriptor_t;
begin
  if queue_count = QUEUE_DEPTH then
    -- dropped: no pin, no descriptor
  else
    undefine d;
    d.sequence := accepts_waiting;
    for g: group_t do
      d.pinned[g] := true;
      for i := DEPTH-1 to 0 by -1 do
        if ((hits >> i) & 1) = 1 & !isundefined(history[i][g]) then
          d.slot[g] := history[i][g];
        end;
      end;
      if !isundefined(d.slot[g]) then
        d.stale[g] := false;
        d.pinned[g] := false;
        send_history(PIN, d.slot[g], accepts_waiting);
      end;
    end;
    queue[queue_count] := d;
    queue_count := queue_count + 1;
    accepts_waiting := accepts_waiting + 1;
  end;
end;
end;

-- lanes and front ends

ruleset g: group_t do

rule "lane takes grant"
  grant_count[g] > 0
==>
begin
  alias s: grant_channel[g][0] do
    if group_of(s) != g then error "grant to the wrong lane"; end;
    for i := 0 to SLOTS-1 do
      if i < lanes[g].count & lanes[g].waiting[i] = s then error "grant of a slot the lane holds"; end;
    end;
    if lanes[g].recovering then
      send_close(g, s);
      event_done[s] := true;
    else
      if lanes[g].count = SLOTS then error "lane holds too many slots"; end;
      lanes[g].waiting[lanes[g].count] := s;
      lanes[g].count := lanes[g].count + 1;
    end;
  end;
  for i := 0 to GRANT_CHANNEL-1 do
    if i+1 < grant_count[g] then grant_channel[g][i] := grant_channel[g][i+1]; else undefine grant_channel[g][i]; end;
  end;
  grant_count[g] := grant_count[g] - 1;
end;

-- the front end answers requests in order
rule "event complete"
  lanes[g].count > 0 & !lanes[g].recovering & close_count[g] < CLOSE_CHANNEL
==>
begin
  send_close(g, lanes[g].waiting[0]);
  event_done[lanes[g].waiting[0]] := true;
  for i := 0 to SLOTS-1 do
    if i+1 < lanes[g].count then lanes[g].waiting[i] := lanes[g].waiting[i+1]; else undefine lanes[g].waiting[i]; end;
  end;
  lanes[g].count := lanes[g].count - 1;
end;

-- a first-word or in-event timeout closes every waiting slot as truncated
rule "lane timeout"
  lanes[g].count > 0 & !lanes[g].recovering & close_count[g] + lanes[g].count <= CLOSE_CHANNEL
==>
begin
  for i := 0 to SLOTS-1 do
    if i < lanes[g].count then
      send_close(g, lanes[g].waiting[i]);
      event_done[lanes[g].waiting[i]] := true;
    end;
  end;
  undefine lanes[g].waiting;
  lanes[g].count := 0;
  lanes[g].recovering := true;
end;

-- the drain outlasts every event that the front end still owes, so no old
-- word reaches a slot granted after recovery
rule "lane recovery ends"
  lanes[g].recovering
==>
begin
  lanes[g].recovering := false;
end;

end;

-- frame builder: groups in ascending order, each once its slot is closed

rule "frame builder takes descriptor"
  !frame_busy & queue_count > 0
==>
begin
  frame := queue[0];
  frame_busy := true;
  frame_group := 0;
  for i := 0 to QUEUE_DEPTH-1 do
    if i+1 < queue_count then queue[i] := queue[i+1]; else undefine queue[i]; end;
  end;
  queue_count := queue_count - 1;
end;

rule "frame builder reads group"
  frame_busy & unpin_count < UNPIN_CHANNEL
  & (isundefined(frame.slot[frame_group])
     | (!filling[frame.slot[frame_group]] & frame.pinned[frame_group]))
==>
begin
  if !isundefined(frame.slot[frame_group]) then
    alias s: frame.slot[frame_group] do
      assert event_done[s] "frame reads a slot that is still filling";
      assert !frame.stale[frame_group] "frame reads another event";
      assert uses[s] > 0 "frame reads a slot that is not pinned";
      unpin_channel[unpin_count] := s;
      unpin_count := unpin_count + 1;
    end;
  end;

  if frame_group = GROUPS-1 then
    assert frame.sequence = 0 "frame out of accept order";
    renumber();
    undefine frame;
    frame_busy := false;
    undefine frame_group;
  else
    frame_group := frame_group + 1;
  end;
end;

-- the loop table agrees with the units

invariant "one owner entry a slot"
  forall s: slot_t do owners(s) <= 1 end;

invariant "owned bit matches owner"
  forall s: slot_t do owned[s] = (owners(s) = 1) end;

invariant "filling bit matches lane"
  forall s: slot_t do filling[s] = lane_holds(s) end;

invariant "use count matches readers"
  forall s: slot_t do
    uses[s] + messages_for(s, PIN) = readers(s) + unpins_for(s)
  end;

liveness "pins drain"
  forall s: slot_t do uses[s] = 0 end;

liveness "fills close"
  forall s: slot_t do !filling[s] end;
