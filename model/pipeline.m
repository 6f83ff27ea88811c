const
  GROUPS: 1;
  SLOTS: 2;
  DEPTH: 2;
  PLACES: DEPTH + 1;
  QUEUE_DEPTH: 2;
  LANE_CHOICES: 3;

  -- registers between an entry leaving and its owned bit clearing
  RELEASE_REGISTERS: 2;

  -- 0 lets a pin reach a slot without owner, to show what follows
  PIN_OWNER_CHECK: 1;

type
  group_t: 0..GROUPS-1;
  slot_t: 0..GROUPS*SLOTS-1;
  place_t: 0..PLACES-1;
  use_t: 0..QUEUE_DEPTH+3;
  slot_vector_t: array [slot_t] of boolean;

  -- slot of each group, undefined where the group has none
  entry_t: array [group_t] of slot_t;

  descriptor_t: record
    slot: array [group_t] of slot_t;
    stale: array [group_t] of boolean;
  end;

  lane_t: record
    grant: slot_t;
    waiting: array [0..SLOTS-1] of slot_t;
    count: 0..SLOTS;
    recovering: boolean;
  end;

var
  -- candidate loop
  owned: slot_vector_t;
  filling: slot_vector_t;
  uses: array [slot_t] of use_t;
  free: slot_vector_t;
  release_extra: slot_vector_t;

  -- track history
  places: array [place_t] of entry_t;
  live: array [place_t] of boolean;
  head: place_t;
  count: 0..DEPTH;
  release: slot_vector_t;

  -- accept in cycle 2: hit vector, age reference and a copy of the hit
  -- contents for the check
  hit_valid: boolean;
  hit: array [place_t] of boolean;
  hit_head: place_t;
  hit_copy: array [place_t] of entry_t;

  -- pins of the descriptor registered at the end of cycle 2
  pin: slot_vector_t;

  queue: array [0..QUEUE_DEPTH-1] of descriptor_t;
  queue_count: 0..QUEUE_DEPTH;

  -- frame builder
  frame_busy: boolean;
  frame: descriptor_t;
  frame_group: group_t;
  unpin: slot_vector_t;

  -- lanes
  lanes: array [group_t] of lane_t;
  close: slot_vector_t;

  -- event state at the lane, for the data check
  event_done: slot_vector_t;

function group_of(s: slot_t): group_t;
begin
  return s / SLOTS;
end;

function place_of(age: 0..PLACES-1; base: place_t): place_t;
begin
  return (base + age) % PLACES;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  for g: group_t do
    if isundefined(a[g]) != isundefined(b[g]) then return false; end;
    if !isundefined(a[g]) & a[g] != b[g] then return false; end;
  end;
  return true;
end;

function owners(s: slot_t): 0..PLACES+2;
var n: 0..PLACES+2;
begin
  n := 0;
  for p: place_t do
    if live[p] then
      for g: group_t do
        if !isundefined(places[p][g]) & places[p][g] = s then n := n + 1; end;
      end;
    end;
  end;
  if release[s] then n := n + 1; end;
  if release_extra[s] then n := n + 1; end;
  return n;
end;

function descriptor_reads(d: descriptor_t; s: slot_t; from: group_t): 0..1;
begin
  for g: group_t do
    if g >= from & !isundefined(d.slot[g]) & d.slot[g] = s then return 1; end;
  end;
  return 0;
end;

-- descriptors that will still read a slot
function readers(s: slot_t): 0..QUEUE_DEPTH+1;
var n: 0..QUEUE_DEPTH+1;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then n := n + descriptor_reads(queue[i], s, 0); end;
  end;
  if frame_busy then n := n + descriptor_reads(frame, s, frame_group); end;
  return n;
end;

-- the hit register will choose the slot at the end of this cycle
function chosen(s: slot_t): boolean;
begin
  if !hit_valid then return false; end;
  for p: place_t do
    if hit[p] then
      for g: group_t do
        if !isundefined(hit_copy[p][g]) & hit_copy[p][g] = s then return true; end;
      end;
    end;
  end;
  return false;
end;

function lane_holds(s: slot_t): boolean;
var g: group_t;
begin
  g := group_of(s);
  if !isundefined(lanes[g].grant) & lanes[g].grant = s then return true; end;
  for i := 0 to SLOTS-1 do
    if i < lanes[g].count & lanes[g].waiting[i] = s then return true; end;
  end;
  return close[s];
end;

-- first group at or after from whose slot the frame reads
function next_group(d: descriptor_t; from: 0..GROUPS): 0..GROUPS;
begin
  for g: group_t do
    if g >= from & !isundefined(d.slot[g]) then return g; end;
  end;
  return GROUPS;
end;

function lane_action_useful(g: group_t; action: 0..2): boolean;
begin
  if action = 0 then return true; end;
  if action = 1 then
    return !lanes[g].recovering & (lanes[g].count > 0 | !isundefined(lanes[g].grant));
  end;
  return lanes[g].recovering | lanes[g].count > 0 | !isundefined(lanes[g].grant);
end;

procedure mark_stale(s: slot_t);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    for g: group_t do
      if i < queue_count & !isundefined(queue[i].slot[g]) & queue[i].slot[g] = s then
        queue[i].stale[g] := true;
      end;
    end;
  end;
  for g: group_t do
    if frame_busy & !isundefined(frame.slot[g]) & frame.slot[g] = s then
      frame.stale[g] := true;
    end;
  end;
end;

procedure load_frame(d: descriptor_t);
var g: 0..GROUPS;
begin
  g := next_group(d, 0);
  if g < GROUPS then
    frame := d;
    frame_group := g;
    frame_busy := true;
  end;
end;

-- candidate: groups selected in its grant cycle; leave: the oldest entry
-- expires; accept: 0 for none, else the live entries in its window by age;
-- lane_actions: per group 0 idle, 1 event complete, 2 timeout or end of
-- recovery; reads: 0 stalled, 1 a read, 2 the last read of the group
procedure step(candidate: 0..(1 << GROUPS)-1; leave: boolean;
               accept: 0..(1 << DEPTH)-1; lane_actions: 0..LANE_CHOICES-1;
               reads: 0..2);
var
  grant: slot_vector_t;
  entry: entry_t;
  found: boolean;
  write: boolean;
  leaving: boolean;
  tail: place_t;
  next_owned: slot_vector_t;
  next_filling: slot_vector_t;
  next_uses: array [slot_t] of use_t;
  next_release: slot_vector_t;
  next_pin: slot_vector_t;
  next_unpin: slot_vector_t;
  next_close: slot_vector_t;
  next_hit_valid: boolean;
  next_hit: array [place_t] of boolean;
  next_queue_count: 0..QUEUE_DEPTH;
  descriptor: descriptor_t;
  formed: boolean;
  action: 0..2;
  s: slot_t;
  p: place_t;
begin
  for t: slot_t do
    grant[t] := false;
    next_release[t] := false;
    next_pin[t] := false;
    next_unpin[t] := false;
    next_close[t] := false;
  end;

  -- grant or refuse against the free register and the recovery flags
  undefine entry;
  for g: group_t do
    if ((candidate >> g) & 1) = 1 & !lanes[g].recovering then
      found := false;
      for k := 0 to SLOTS-1 do
        if !found & free[g*SLOTS+k] then
          found := true;
          entry[g] := g*SLOTS+k;
          grant[g*SLOTS+k] := true;
        end;
      end;
    end;
  end;
  for t: slot_t do
    if grant[t] then
      assert owners(t) = 0 & !chosen(t) "granted a slot that an entry owns";
      assert readers(t) = 0 & !pin[t] "granted a slot that a frame will still read";
      assert !lane_holds(t) "granted a slot that is filling";
      event_done[t] := false;
      mark_stale(t);
    end;
  end;
  write := candidate != 0;

  -- accept compare against the entries live in this cycle
  next_hit_valid := false;
  for q: place_t do next_hit[q] := false; end;
  if accept != 0 then
    if queue_count + (hit_valid ? 1 : 0) >= QUEUE_DEPTH then
      -- dropped
    else
      next_hit_valid := true;
      for age := 0 to DEPTH-1 do
        if ((accept >> age) & 1) = 1 then
          assert age < count "hit on an empty place";
          next_hit[place_of(age, head)] := true;
        end;
      end;
    end;
  end;

  -- descriptor from the hit register: the oldest hit owner of each group
  formed := false;
  if hit_valid then
    formed := true;
    undefine descriptor;
    for g: group_t do
      descriptor.stale[g] := false;
      for age := PLACES-1 to 0 by -1 do
        p := place_of(age, hit_head);
        if hit[p] then
          assert same_entry(places[p], hit_copy[p]) "hit entry overwritten before the descriptor read it";
          if !isundefined(places[p][g]) then
            descriptor.slot[g] := places[p][g];
          end;
        end;
      end;
      if !isundefined(descriptor.slot[g]) then
        next_pin[descriptor.slot[g]] := true;
      end;
    end;
  end;

  -- history leave: eviction by a write into a full history, else expiry
  leaving := count > 0 & (leave | (write & count = DEPTH));
  if leaving then
    for g: group_t do
      if !isundefined(places[head][g]) then
        next_release[places[head][g]] := true;
      end;
    end;
  end;

  -- frame builder reads once the slot is no longer filling
  if frame_busy & reads != 0 then
    s := frame.slot[frame_group];
    assert !filling[s] "read without a closed slot";
    assert event_done[s] "frame reads a slot that is still filling";
    assert !frame.stale[frame_group] "frame reads another event";
    assert uses[s] > 0 | pin[s] "frame reads a slot that is not pinned";
  end;

  -- lanes
  for g: group_t do
    action := (lane_actions / (g = 0 ? 1 : 3)) % 3;
    if !isundefined(lanes[g].grant) then
      if lanes[g].recovering then
        next_close[lanes[g].grant] := true;
        event_done[lanes[g].grant] := true;
      else
        lanes[g].waiting[lanes[g].count] := lanes[g].grant;
        lanes[g].count := lanes[g].count + 1;
      end;
      undefine lanes[g].grant;
    end;
    if action = 1 & lanes[g].count > 0 & !lanes[g].recovering then
      next_close[lanes[g].waiting[0]] := true;
      event_done[lanes[g].waiting[0]] := true;
      for i := 0 to SLOTS-1 do
        if i+1 < lanes[g].count then lanes[g].waiting[i] := lanes[g].waiting[i+1]; else undefine lanes[g].waiting[i]; end;
      end;
      lanes[g].count := lanes[g].count - 1;
    elsif action = 2 & lanes[g].recovering then
      lanes[g].recovering := false;
    elsif action = 2 & lanes[g].count > 0 then
      for i := 0 to SLOTS-1 do
        if i < lanes[g].count then
          next_close[lanes[g].waiting[i]] := true;
          event_done[lanes[g].waiting[i]] := true;
        end;
      end;
      undefine lanes[g].waiting;
      lanes[g].count := 0;
      lanes[g].recovering := true;
    end;
  end;

  -- loop state from the registered events
  for t: slot_t do
    if release_extra[t] & !owned[t] then error "release of a slot not owned"; end;
    if PIN_OWNER_CHECK = 1 & pin[t] & !owned[t] then error "pin of a slot not owned"; end;
    if close[t] & !filling[t] then error "close of a slot not filling"; end;
    if unpin[t] & uses[t] = 0 then error "unpin of a slot not in use"; end;
    next_owned[t] := (owned[t] & !release_extra[t]) | grant[t];
    next_filling[t] := (filling[t] & !close[t]) | grant[t];
    next_uses[t] := uses[t] + (pin[t] ? 1 : 0) - (unpin[t] ? 1 : 0);
  end;

  -- edge: registers take their next values

  for t: slot_t do
    if RELEASE_REGISTERS = 2 then
      release_extra[t] := release[t];
      release[t] := next_release[t];
    else
      release_extra[t] := next_release[t];
      release[t] := false;
    end;
  end;

  if frame_busy & reads = 2 then
    next_unpin[frame.slot[frame_group]] := true;
    if next_group(frame, frame_group + 1) = GROUPS then
      frame_busy := false;
      undefine frame;
      undefine frame_group;
    else
      frame_group := next_group(frame, frame_group + 1);
    end;
  end;

  if !frame_busy & queue_count > 0 then
    load_frame(queue[0]);
    for i := 0 to QUEUE_DEPTH-1 do
      if i+1 < queue_count then queue[i] := queue[i+1]; else undefine queue[i]; end;
    end;
    queue_count := queue_count - 1;
  end;

  -- the descriptor bypasses an empty queue
  if formed & next_group(descriptor, 0) < GROUPS then
    if !frame_busy & queue_count = 0 then
      load_frame(descriptor);
    else
      assert queue_count < QUEUE_DEPTH "descriptor queue overflow";
      queue[queue_count] := descriptor;
      queue_count := queue_count + 1;
    end;
  end;

  hit_valid := next_hit_valid;
  hit := next_hit;
  if next_hit_valid then
    hit_head := head;
    for q: place_t do
      if next_hit[q] then hit_copy[q] := places[q]; else undefine hit_copy[q]; end;
    end;
  else
    undefine hit_head;
    undefine hit_copy;
  end;

  tail := place_of(count, head);
  if leaving then
    live[head] := false;
    head := place_of(1, head);
    count := count - 1;
  end;
  if write then
    assert !live[tail] "entry written into a live place";
    places[tail] := entry;
    live[tail] := true;
    count := count + 1;
  end;

  -- contents of an empty place matter only while a hit register holds it
  for q: place_t do
    if !live[q] & !next_hit[q] then undefine places[q]; end;
  end;

  for t: slot_t do
    owned[t] := next_owned[t];
    filling[t] := next_filling[t];
    uses[t] := next_uses[t];
    free[t] := !next_owned[t] & !next_filling[t] & next_uses[t] = 0;
    pin[t] := next_pin[t];
    unpin[t] := next_unpin[t];
    close[t] := next_close[t];
  end;

  for g: group_t do
    if !isundefined(entry[g]) then lanes[g].grant := entry[g]; end;
  end;
end;

startstate
begin
  for t: slot_t do
    owned[t] := false;
    filling[t] := false;
    uses[t] := 0;
    free[t] := true;
    release_extra[t] := false;
    release[t] := false;
    pin[t] := false;
    unpin[t] := false;
    close[t] := false;
    event_done[t] := true;
  end;
  undefine places;
  for p: place_t do live[p] := false; hit[p] := false; end;
  head := 0;
  count := 0;
  hit_valid := false;
  undefine hit_head;
  undefine hit_copy;
  undefine queue;
  queue_count := 0;
  frame_busy := false;
  undefine frame;
  undefine frame_group;
  for g: group_t do
    undefine lanes[g].grant;
    undefine lanes[g].waiting;
    lanes[g].count := 0;
    lanes[g].recovering := false;
  end;
end;

ruleset candidate: 0..(1 << GROUPS)-1;
        leave: boolean;
        accept: 0..(1 << DEPTH)-1;
        lane_actions: 0..LANE_CHOICES-1;
        reads: 0..2 do
rule "cycle"
  (accept >> count) = 0
  & (!leave | count > 0)
  & (reads = 0 | (frame_busy & !filling[frame.slot[frame_group]]))
  & forall g: group_t do lane_action_useful(g, (lane_actions / (g = 0 ? 1 : 3)) % 3) end
==>
begin
  step(candidate, leave, accept, lane_actions, reads);
end;
end;

invariant "one owner entry a slot"
  forall s: slot_t do owners(s) <= 1 end;

invariant "owned bit matches owner"
  forall s: slot_t do owned[s] = (owners(s) = 1) end;

invariant "filling bit matches lane"
  forall s: slot_t do filling[s] = lane_holds(s) end;

invariant "use count matches readers"
  forall s: slot_t do
    uses[s] + (pin[s] ? 1 : 0) = readers(s) + (unpin[s] ? 1 : 0)
  end;

invariant "free register matches state"
  forall s: slot_t do free[s] = (!owned[s] & !filling[s] & uses[s] = 0) end;

invariant "hit entries keep their contents"
  forall p: place_t do
    hit_valid & hit[p] -> same_entry(places[p], hit_copy[p])
  end;

liveness "pins drain"
  forall s: slot_t do uses[s] = 0 & !pin[s] end;

liveness "fills close"
  forall s: slot_t do !filling[s] end;
