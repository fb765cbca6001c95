-- ============================================================================
-- l2p_pipeline.m : slice pipeline model, one rule per clock
-- ============================================================================

-- One set with two ways, two miss slots, three segments of one row with two
-- entries, a hold list of two and a held-update buffer of one. A read issued
-- in cycle t is compared in t+1; a miss writes its tag row in t+2 and an
-- update writes its data row in t+3. A fill beat written to the data SRAM
-- three cycles after it reaches the slice input register.

const
  WAYS         : 2;
  SEGS         : 3;
  ENTRIES      : 2;
  SLOTS        : 2;
  HOLD_LIST    : 2;
  UPD_BUFFER   : 1;
  LOOKUPS      : 2;
  MAX_VERSION  : 2;
  MAX_LOOKUPS  : 3;

  -- Stalls and bypasses, each switched off once to see its check fail
  ROW_FORWARD  : true;
  TAG_FORWARD  : true;
  SLOT_MATCH   : true;
  CANCEL_OLDER : true;
  WT_BEHIND_WB : true;

type
  way_t     : 0..WAYS-1;
  seg_t     : 0..SEGS-1;
  ent_t     : 0..ENTRIES-1;
  slot_t    : 0..SLOTS-1;
  lk_t      : 0..LOOKUPS-1;
  ver_t     : 0..MAX_VERSION;
  row_t     : array[ent_t] of ver_t;
  tag_row_t : array[way_t] of seg_t;

  op_kind_t : enum { LOOKUP, UPDATE, REPLAY_LOOKUP, REPLAY_UPDATE, WB_READ };

  op_t : record
    kind  : op_kind_t;
    seg   : seg_t;
    ent   : ent_t;
    val   : ver_t;
    id    : lk_t;
    way   : way_t;
    slot  : slot_t;
    tags  : tag_row_t;
    data  : array[way_t] of row_t;
    row   : row_t;
  end;

  stage_t : record
    full : boolean;
    op   : op_t;
  end;

  held_t : record
    is_update : boolean;
    id        : lk_t;
    ent       : ent_t;
    val       : ver_t;
  end;

  slot_state_t : enum { FREE, WB_DUE, FETCHING, REPLAYING };

  slot_rec_t : record
    state : slot_state_t;
    seg    : seg_t;
    way    : way_t;
    victim : seg_t;
    drop   : boolean;
    count : 0..HOLD_LIST;
    list  : array[0..HOLD_LIST-1] of held_t;
  end;

  fill_t : record
    full : boolean;
    slot : slot_t;
    row  : row_t;
  end;

  lookup_t : record
    busy   : boolean;
    seg    : seg_t;
    ent    : ent_t;
    floor  : ver_t;
    before : array[lk_t] of boolean;
  end;

  queue_lk_t : record
    full : boolean;
    id   : lk_t;
  end;

  queue_up_t : record
    full : boolean;
    seg  : seg_t;
    ent  : ent_t;
    val  : ver_t;
  end;

  fetch_t : record
    full : boolean;
    slot : slot_t;
    seg  : seg_t;
  end;

var
  -- SRAMs and flops
  tag_ram   : tag_row_t;
  data_ram  : array[way_t] of row_t;
  valid     : array[way_t] of boolean;
  dirty     : array[way_t] of boolean;
  pending   : array[way_t] of boolean;
  slots     : array[slot_t] of slot_rec_t;

  -- pipeline
  s1, s2, s3 : stage_t;
  tag_write     : record full : boolean; tags : tag_row_t; end;
  new_tag_write : record full : boolean; tags : tag_row_t; end;
  wt_wait       : record full : boolean; seg : seg_t; ent : ent_t; val : ver_t; end;
  data_busy  : array[0..3] of boolean;
  tag_busy   : array[0..2] of boolean;
  f1, f2, f3 : fill_t;

  -- queues and environment
  lk_queue   : queue_lk_t;
  up_queue   : queue_up_t;
  lookup     : array[lk_t] of lookup_t;
  fetches    : array[0..SLOTS-1] of fetch_t;
  mem        : array[seg_t] of row_t;
  ref        : array[seg_t] of row_t;
  versions   : ver_t;
  issued     : 0..MAX_LOOKUPS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function held_updates() : 0..SLOTS*HOLD_LIST;
var n : 0..SLOTS*HOLD_LIST;
begin
  n := 0;
  for m : slot_t do
    for i : 0..HOLD_LIST-1 do
      if i < slots[m].count then
        if slots[m].list[i].is_update then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function held_entries() : 0..SLOTS*HOLD_LIST;
var n : 0..SLOTS*HOLD_LIST;
begin
  n := 0;
  for m : slot_t do n := n + slots[m].count; end;
  return n;
end;

function way_held(w : way_t) : boolean;
begin
  return exists m : slot_t do slots[m].state != FREE & slots[m].way = w end;
end;

function free_slots() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for m : slot_t do
    if slots[m].state = FREE then n := n + 1; end;
  end;
  return n;
end;

function victims() : 0..WAYS;
var n : 0..WAYS;
begin
  n := 0;
  for w : way_t do
    if !pending[w] & !way_held(w) then n := n + 1; end;
  end;
  return n;
end;

procedure send_fetch(m : slot_t);
begin
  assert !fetches[m].full "second fetch outstanding for one miss slot";
  fetches[m].full := true;
  fetches[m].slot := m;
  fetches[m].seg := slots[m].seg;
end;

procedure free_lookup(l : lk_t);
begin
  undefine lookup[l];
  lookup[l].busy := false;
  for k : lk_t do
    if lookup[k].busy then lookup[k].before[l] := false; end;
  end;
end;

procedure request_out(l : lk_t; v : ver_t);
begin
  assert v >= lookup[l].floor "lookup returned a value older than an update that reached the slice first";
  assert v <= ref[lookup[l].seg][lookup[l].ent] "lookup returned a value never written";
  for k : lk_t do
    if k != l & lookup[k].busy & lookup[k].seg = lookup[l].seg then
      assert !lookup[l].before[k] "requests of one segment left out of order";
    end;
  end;
  free_lookup(l);
end;

procedure hold_append(m : slot_t; is_update : boolean; id : lk_t; e : ent_t; v : ver_t);
begin
  alias h : slots[m].list[slots[m].count] do
    h.is_update := is_update;
    if is_update then undefine h.id; h.ent := e; h.val := v;
    else h.id := id; undefine h.ent; undefine h.val; end;
  end;
  slots[m].count := slots[m].count + 1;
end;

procedure hold_pop(m : slot_t);
begin
  for i : 0..HOLD_LIST-2 do
    if i + 1 < slots[m].count then slots[m].list[i] := slots[m].list[i+1]; end;
  end;
  slots[m].count := slots[m].count - 1;
  undefine slots[m].list[slots[m].count];
end;

procedure free_slot(m : slot_t);
begin
  undefine slots[m];
  slots[m].state := FREE;
  slots[m].count := 0;
end;

-- Newest row of way w seen by a read issued one cycle ago
procedure forward_row(var r : row_t; w : way_t);
begin
  if ROW_FORWARD then
    if s3.full then
      if (s3.op.kind = UPDATE | s3.op.kind = REPLAY_UPDATE) & s3.op.way = w then r := s3.op.row; end;
    end;
    if s2.full then
      if (s2.op.kind = UPDATE | s2.op.kind = REPLAY_UPDATE) & s2.op.way = w then r := s2.op.row; end;
    end;
  end;
end;

function write_back_due(s : seg_t) : boolean;
begin
  for m : slot_t do
    if slots[m].state = WB_DUE then
      if slots[m].victim = s then return true; end;
    end;
  end;
  if s2.full then
    if s2.op.kind = WB_READ & s2.op.seg = s then return true; end;
  end;
  return false;
end;

function slot_of_way(w : way_t) : slot_t;
begin
  for m : slot_t do
    if slots[m].state != FREE & slots[m].way = w then return m; end;
  end;
  error "no slot for a pending way";
end;

-- ----------------------------------------------------------------------------
-- Compare stage: tag compare, slot match, select, merge
-- ----------------------------------------------------------------------------

procedure compare();
var tags : tag_row_t;
var hit : boolean;
var hw : way_t;
var match : boolean;
var ms : slot_t;
var v : way_t;
var found : boolean;
var n : 0..HOLD_LIST;
begin
  if !s1.full then return; end;
  alias op : s1.op do

  -- newest tag row
  tags := op.tags;
  if TAG_FORWARD & tag_write.full then tags := tag_write.tags; end;

  switch op.kind
  case WB_READ:
    op.row := op.data[op.way];
    forward_row(op.row, op.way);

  case REPLAY_LOOKUP, REPLAY_UPDATE:
    op.row := op.data[op.way];
    forward_row(op.row, op.way);
    if op.kind = REPLAY_UPDATE then
      op.row[op.ent] := op.val;
      dirty[op.way] := true;
    end;

  case LOOKUP, UPDATE:
    hit := false;
    for w : way_t do
      if valid[w] | pending[w] then
        if tags[w] = op.seg then
          assert !hit "segment in two ways";
          hit := true;
          hw := w;
        end;
      end;
    end;
    match := false;
    if SLOT_MATCH then
      for m : slot_t do
        if slots[m].state != FREE & slots[m].seg = op.seg then match := true; ms := m; end;
      end;
    end;
    if hit & !match then
      if way_held(hw) then match := true; ms := slot_of_way(hw); end;
    end;

    if match then
      -- pending or held segment: append to its list
      if op.kind = LOOKUP then
        hold_append(ms, false, op.id, 0, 0);
        s1.full := false;
        undefine s1.op;
      elsif held_entries() < HOLD_LIST & held_updates() < UPD_BUFFER then
        hold_append(ms, true, 0, op.ent, op.val);
        s1.full := false;
        undefine s1.op;
      else
        -- no hold space: write through, cancel older held updates, refetch
        mem[op.seg][op.ent] := op.val;
        if CANCEL_OLDER then
          n := 0;
          for i : 0..HOLD_LIST-1 do
            if i < slots[ms].count then
              if slots[ms].list[i].is_update & slots[ms].list[i].ent = op.ent then
              else
                slots[ms].list[n] := slots[ms].list[i];
                n := n + 1;
              end;
            end;
          end;
          for i : 0..HOLD_LIST-1 do
            if i >= n then undefine slots[ms].list[i]; end;
          end;
          slots[ms].count := n;
        end;
        assert slots[ms].state != REPLAYING "update overflow after its fill was written";
        if slots[ms].state = FETCHING then slots[ms].drop := true; end;
        s1.full := false;
        undefine s1.op;
      end;

    elsif hit then
      op.way := hw;
      op.row := op.data[hw];
      forward_row(op.row, hw);
      if op.kind = UPDATE then
        op.row[op.ent] := op.val;
        dirty[hw] := true;
      end;

    elsif op.kind = UPDATE then
      -- neither cached nor pending: write through, behind its own write-back
      if WT_BEHIND_WB & write_back_due(op.seg) then
        assert !wt_wait.full "second write-through behind one write-back";
        wt_wait.full := true;
        wt_wait.seg := op.seg;
        wt_wait.ent := op.ent;
        wt_wait.val := op.val;
      else
        mem[op.seg][op.ent] := op.val;
      end;
      s1.full := false;
      undefine s1.op;

    else
      -- miss: take a slot and a victim, write the tag row
      found := false;
      for w : way_t do
        if !found & !pending[w] & !way_held(w) & !valid[w] then found := true; v := w; end;
      end;
      for w : way_t do
        if !found & !pending[w] & !way_held(w) then found := true; v := w; end;
      end;
      assert found "miss with no victim way";
      found := false;
      for m : slot_t do
        if !found & slots[m].state = FREE then found := true; ms := m; end;
      end;
      assert found "miss with no free slot";
      slots[ms].seg := op.seg;
      slots[ms].way := v;
      if valid[v] then slots[ms].victim := tags[v]; else undefine slots[ms].victim; end;
      slots[ms].drop := false;
      slots[ms].count := 0;
      hold_append(ms, false, op.id, 0, 0);
      if valid[v] & dirty[v] then
        slots[ms].state := WB_DUE;
      else
        slots[ms].state := FETCHING;
        send_fetch(ms);
      end;
      valid[v] := false;
      dirty[v] := false;
      pending[v] := true;
      tags[v] := op.seg;
      new_tag_write.full := true;
      new_tag_write.tags := tags;
      tag_busy[1] := true;
      s1.full := false;
      undefine s1.op;
    end;
  end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "after reset"
begin
  undefine tag_ram;
  for w : way_t do
    for e : ent_t do data_ram[w][e] := 0; end;
    valid[w] := false;
    dirty[w] := false;
    pending[w] := false;
  end;
  for m : slot_t do free_slot(m); end;
  undefine s1; s1.full := false;
  undefine s2; s2.full := false;
  undefine s3; s3.full := false;
  undefine tag_write; tag_write.full := false;
  undefine new_tag_write; new_tag_write.full := false;
  undefine wt_wait; wt_wait.full := false;
  for i : 0..3 do data_busy[i] := false; end;
  for i : 0..2 do tag_busy[i] := false; end;
  undefine f1; f1.full := false;
  undefine f2; f2.full := false;
  undefine f3; f3.full := false;
  undefine lk_queue; lk_queue.full := false;
  undefine up_queue; up_queue.full := false;
  for l : lk_t do undefine lookup[l]; lookup[l].busy := false; end;
  for m : 0..SLOTS-1 do undefine fetches[m]; fetches[m].full := false; end;
  for s : seg_t do
    for e : ent_t do mem[s][e] := 0; ref[s][e] := 0; end;
  end;
  versions := 0;
  issued := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock edge; the ruleset chooses what arrives at the slice pins
-- ----------------------------------------------------------------------------

ruleset lk_in : 0..SEGS; up_in : 0..SEGS*ENTRIES; fill_in : 0..SLOTS do
  rule "clock"
    (lk_in = SEGS | (!lk_queue.full & issued < MAX_LOOKUPS
                             & exists l : lk_t do !lookup[l].busy end))
    & (up_in = SEGS*ENTRIES | (!up_queue.full & versions < MAX_VERSION))
    & (fill_in = SLOTS | fetches[fill_in].full)
  ==>
  var id : lk_t;
  var found : boolean;
  var m : slot_t;
  var next : stage_t;
  var blocked : boolean;
  begin
    -- writes that land at this edge, and requests that leave
    if s3.full then
      if s3.op.kind = UPDATE | s3.op.kind = REPLAY_UPDATE then
        data_ram[s3.op.way] := s3.op.row;
      elsif s3.op.kind = LOOKUP | s3.op.kind = REPLAY_LOOKUP then
        request_out(s3.op.id, s3.op.row[lookup[s3.op.id].ent]);
      end;
    end;
    if f3.full then
      m := f3.slot;
      if s3.full then
        if s3.op.kind = UPDATE | s3.op.kind = REPLAY_UPDATE then
          assert s3.op.way != slots[m].way "fill and update write one way at one edge";
        end;
      end;
      if slots[m].drop then
        slots[m].drop := false;
        send_fetch(m);
      else
        data_ram[slots[m].way] := f3.row;
        valid[slots[m].way] := true;
        pending[slots[m].way] := false;
        slots[m].state := REPLAYING;
      end;
    end;

    -- compare stage, forwarding from the tag row that lands now
    undefine new_tag_write;
    new_tag_write.full := false;
    compare();
    if tag_write.full then tag_ram := tag_write.tags; end;
    tag_write := new_tag_write;

    -- write-back reads leave as WB beats, and the fetch follows
    if s2.full then
      if s2.op.kind = WB_READ then
        assert pending[s2.op.way] "write-back read of a way that is not reserved";
        mem[s2.op.seg] := s2.op.row;
        if wt_wait.full then
          if wt_wait.seg = s2.op.seg then
            mem[wt_wait.seg][wt_wait.ent] := wt_wait.val;
            undefine wt_wait;
            wt_wait.full := false;
          end;
        end;
        send_fetch(s2.op.slot);
        s2.full := false;
        undefine s2.op;
      end;
    end;

    -- pipeline registers
    s3 := s2;
    s2 := s1;
    undefine s1;
    s1.full := false;
    f3 := f2;
    f2 := f1;
    undefine f1;
    f1.full := false;

    -- fill beat at the input register; its write lands three edges on
    if fill_in != SLOTS then
      f1.full := true;
      f1.slot := fill_in;
      f1.row := mem[fetches[fill_in].seg];
      undefine fetches[fill_in];
      fetches[fill_in].full := false;
      data_busy[3] := true;
    end;

    -- slot arbiter: write-back read, update, replay, new lookup
    undefine next;
    next.full := false;
    if !data_busy[0] & !tag_busy[0] then
      found := false;
      for k : slot_t do
        if !found & slots[k].state = WB_DUE then
          found := true;
          next.op.kind := WB_READ;
          next.op.way := slots[k].way;
          next.op.slot := k;
          next.op.seg := slots[k].victim;
          slots[k].state := FETCHING;
        end;
      end;

      -- an update to a filled segment whose list is full waits for replays
      blocked := false;
      if up_queue.full then
        for k : slot_t do
          if slots[k].state != FREE & slots[k].seg = up_queue.seg
             & (slots[k].state = REPLAYING | f1.full | f2.full | f3.full)
             & !(held_entries() < HOLD_LIST & held_updates() < UPD_BUFFER) then
            blocked := true;
          end;
        end;
      end;
      if !found & up_queue.full & !blocked then
        found := true;
        next.op.kind := UPDATE;
        next.op.seg := up_queue.seg;
        next.op.ent := up_queue.ent;
        next.op.val := up_queue.val;
        undefine up_queue;
        up_queue.full := false;
        data_busy[3] := true;
      end;

      for k : slot_t do
        if !found & slots[k].state = REPLAYING & slots[k].count > 0 then
          found := true;
          next.op.way := slots[k].way;
          next.op.slot := k;
          if slots[k].list[0].is_update then
            next.op.kind := REPLAY_UPDATE;
            next.op.seg := slots[k].seg;
            next.op.ent := slots[k].list[0].ent;
            next.op.val := slots[k].list[0].val;
            data_busy[3] := true;
          else
            next.op.kind := REPLAY_LOOKUP;
            next.op.id := slots[k].list[0].id;
          end;
          hold_pop(k);
        end;
      end;

      if !found & lk_queue.full & !tag_busy[2]
         & free_slots() > 0 & victims() > 0 & held_entries() < HOLD_LIST then
        found := true;
        next.op.kind := LOOKUP;
        next.op.id := lk_queue.id;
        next.op.seg := lookup[lk_queue.id].seg;
        next.op.ent := lookup[lk_queue.id].ent;
        undefine lk_queue;
        lk_queue.full := false;
      end;

      if found then
        next.full := true;
        next.op.tags := tag_ram;
        next.op.data := data_ram;
      end;
    end;
    s1 := next;

    -- slots whose lists have drained are freed
    for k : slot_t do
      if slots[k].state = REPLAYING & slots[k].count = 0 then free_slot(k); end;
    end;

    -- arrivals at the slice input
    if lk_in != SEGS then
      found := false;
      for l : lk_t do
        if !found & !lookup[l].busy then found := true; id := l; end;
      end;
      lookup[id].busy := true;
      lookup[id].seg := lk_in;
      lookup[id].ent := 0;
      lookup[id].floor := ref[lk_in][0];
      for k : lk_t do
        lookup[id].before[k] := (k != id & lookup[k].busy);
      end;
      lk_queue.full := true;
      lk_queue.id := id;
      issued := issued + 1;
    end;
    if up_in != SEGS*ENTRIES then
      versions := versions + 1;
      up_queue.full := true;
      up_queue.seg := up_in / ENTRIES;
      up_queue.ent := up_in % ENTRIES;
      up_queue.val := versions;
      ref[up_in / ENTRIES][up_in % ENTRIES] := versions;
    end;

    -- reservations move one edge on
    for i : 0..2 do data_busy[i] := data_busy[i+1]; end;
    data_busy[3] := false;
    for i : 0..1 do tag_busy[i] := tag_busy[i+1]; end;
    tag_busy[2] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function newest_kept(s : seg_t; e : ent_t) : boolean;
var v : ver_t;
begin
  v := ref[s][e];
  if v = 0 | mem[s][e] = v then return true; end;
  if up_queue.full then
    if up_queue.seg = s & up_queue.ent = e & up_queue.val = v then return true; end;
  end;
  if wt_wait.full then
    if wt_wait.seg = s & wt_wait.ent = e & wt_wait.val = v then return true; end;
  end;
  for w : way_t do
    if valid[w] & dirty[w] then
      if tag_ram[w] = s & data_ram[w][e] = v then return true; end;
    end;
  end;
  for m : slot_t do
    if slots[m].state = WB_DUE then
      if slots[m].victim = s & data_ram[slots[m].way][e] = v then return true; end;
    end;
  end;
  for m : slot_t do
    if slots[m].state != FREE & slots[m].seg = s then
      for i : 0..HOLD_LIST-1 do
        if i < slots[m].count then
          if slots[m].list[i].is_update then
            if slots[m].list[i].ent = e & slots[m].list[i].val = v then return true; end;
          end;
        end;
      end;
    end;
  end;
  -- a row in flight in the pipeline
  for w : way_t do
    if s1.full then
      if (s1.op.kind = UPDATE | s1.op.kind = REPLAY_UPDATE) & s1.op.seg = s & s1.op.val = v & s1.op.ent = e then return true; end;
      if s1.op.kind = WB_READ & s1.op.seg = s & s1.op.data[s1.op.way][e] = v then return true; end;
    end;
    if s2.full then
      if (s2.op.kind = UPDATE | s2.op.kind = REPLAY_UPDATE) & s2.op.seg = s & s2.op.row[e] = v then return true; end;
      if s2.op.kind = WB_READ & s2.op.seg = s & s2.op.row[e] = v then return true; end;
    end;
    if s3.full then
      if (s3.op.kind = UPDATE | s3.op.kind = REPLAY_UPDATE) & s3.op.seg = s & s3.op.row[e] = v then return true; end;
    end;
  end;
  return false;
end;

function quiescent() : boolean;
begin
  return !s1.full & !s2.full & !s3.full & !f1.full & !f2.full & !f3.full
       & !lk_queue.full & !up_queue.full & !tag_write.full & !wt_wait.full
       & (forall l : lk_t do !lookup[l].busy end)
       & (forall m : slot_t do slots[m].state = FREE end);
end;

invariant "newest value never lost"
  forall s : seg_t do forall e : ent_t do newest_kept(s, e) end end;

invariant "pending way belongs to one slot"
  forall w : way_t do
    pending[w] -> exists m : slot_t do slots[m].state != FREE & slots[m].way = w end
  end;

invariant "tag of a pending way names its slot's segment"
  forall m : slot_t do
    (slots[m].state != FREE & slots[m].state != REPLAYING & !tag_write.full)
      -> tag_ram[slots[m].way] = slots[m].seg
  end;

liveness "pipeline drains"
  quiescent();
