-- ============================================================================
-- l2p_protocol.m : map channel and ownership protocol model
-- ============================================================================

-- The block is one slice with one set of one way and one miss slot, which is
-- the smallest cache in which a miss, an eviction, a held update and a reset
-- can meet on one slot. Two segments share the one bucket that a rebalance
-- moves, so POINTER and HANDOVER run 0 to 1 and 1 stands for 4096.

const
  CTRLS        : 2;
  SEGS         : 2;
  LOOKUPS      : 2;
  HOLD_LIST    : 2;
  UPD_BUFFER   : 1;
  MAX_VERSION  : 3;
  MO_DEPTH     : 2;
  MI_DEPTH     : 4;
  MI_UPDATES   : 2;
  MAX_RESETS   : 1;

  -- Design rules, each switched off once to see its check fail
  CANCEL_OLDER         : true;
  SYNC_FILTER          : true;
  HANDOVER_HOLD        : true;
  RESTORE_GATE         : true;
  KEEP_UPDATES         : true;
  RETIRE_OLDER         : true;
  REFETCH_AFTER_DRAIN  : true;
  MO_INDEPENDENT       : true;
  REWRITE_AFTER_DRAIN  : true;
  SYNC_BEFORE_ENABLE   : true;
  KEEP_EARLY_WB        : true;

type
  ctrl_t    : 0..CTRLS-1;
  seg_t     : 0..SEGS-1;
  lk_t      : 0..LOOKUPS-1;
  ver_t     : 0..MAX_VERSION;
  bit_t     : 0..1;

  mo_kind_t : enum { FETCH, WB, WT, SYNC };
  mi_kind_t : enum { FILL, UPDATE, ECHO };

  mo_msg_t : record
    kind : mo_kind_t;
    seg  : seg_t;
    val  : ver_t;
    seq  : boolean;
  end;

  mi_msg_t : record
    kind : mi_kind_t;
    seg  : seg_t;
    val  : ver_t;
    seq  : boolean;
  end;

  mo_queue_t : record
    count : 0..MO_DEPTH;
    msg   : array[0..MO_DEPTH-1] of mo_msg_t;
  end;

  mi_queue_t : record
    count : 0..MI_DEPTH;
    msg   : array[0..MI_DEPTH-1] of mi_msg_t;
  end;

  kept_t : record
    count : 0..MAX_VERSION;
    seg   : array[0..MAX_VERSION-1] of seg_t;
    val   : array[0..MAX_VERSION-1] of ver_t;
  end;

  controller_t : record
    map      : array[seg_t] of ver_t;
    holds    : boolean;
    stopped  : boolean;
    incoming : boolean;
    early    : array[seg_t] of boolean;
    kept     : kept_t;
  end;

  slot_state_t : enum { IDLE, WAIT, DRAIN, REFETCH };

  slot_t : record
    state : slot_state_t;
    seg   : seg_t;
    owner : ctrl_t;
  end;

  way_t : record
    valid : boolean;
    seg   : seg_t;
    val   : ver_t;
    dirty : boolean;
    owner : ctrl_t;
  end;

  held_t : record
    is_update : boolean;
    lookup    : lk_t;
    val       : ver_t;
  end;

  hold_t : record
    count : 0..HOLD_LIST;
    entry : array[0..HOLD_LIST-1] of held_t;
  end;

  lk_state_t : enum { FREE, HELD };

  lookup_t : record
    state  : lk_state_t;
    seg    : seg_t;
    owner  : ctrl_t;
    floor  : ver_t;
    old    : boolean;
    before : array[lk_t] of boolean;
  end;

  reg_t : enum { R_EPOCH, R_POINTER, R_HANDOVER, R_ENABLE };

  write_t : record
    active    : boolean;
    reg       : reg_t;
    val       : bit_t;
    performed : boolean;
  end;

  fw_phase_t : enum { F_IDLE, F_STOPPED, F_ADVANCING, F_MOVED, F_HANDING };

var
  -- core registers
  enable         : boolean;
  epoch          : bit_t;
  pointer        : bit_t;
  handover       : bit_t;
  wrote_epoch    : boolean;
  wrote_pointer  : boolean;
  wrote_handover : boolean;
  busy           : boolean;
  flushing       : boolean;
  synced         : array[ctrl_t] of boolean;
  sync_due       : array[ctrl_t] of boolean;

  -- slice
  way            : way_t;
  slot           : slot_t;
  slot_seq       : boolean;
  hold           : hold_t;
  lookup         : array[lk_t] of lookup_t;

  -- fabric and controllers
  mo             : array[ctrl_t] of mo_queue_t;
  mi             : array[ctrl_t] of mi_queue_t;
  ctl            : array[ctrl_t] of controller_t;

  -- firmware and its register write
  fw_phase       : fw_phase_t;
  fw_epoch       : bit_t;
  fw_pointer     : bit_t;
  fw_handover    : bit_t;
  fw_restore     : 0..4;
  wr             : write_t;
  resets         : 0..MAX_RESETS;

  -- reference values
  latest         : array[seg_t] of ver_t;
  taken          : array[seg_t] of ver_t;
  next_version   : ver_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function owner_of(e : bit_t; p : bit_t) : ctrl_t;
begin
  -- table 0 names controller 0 and table 1 controller 1
  if p = 1 then
    return 1 - e;
  else
    return e;
  end;
end;

function max_version(a : ver_t; b : ver_t) : ver_t;
begin
  if a > b then return a; else return b; end;
end;

function syncs_pending() : boolean;
begin
  return exists c : ctrl_t do sync_due[c] end;
end;

function mo_room(c : ctrl_t; n : 0..2) : boolean;
begin
  return mo[c].count + n <= MO_DEPTH;
end;

function held_updates() : 0..HOLD_LIST;
var n : 0..HOLD_LIST;
begin
  n := 0;
  for i : 0..HOLD_LIST-1 do
    if i < hold.count then
      if hold.entry[i].is_update then n := n + 1; end;
    end;
  end;
  return n;
end;

function updates_in_flight(c : ctrl_t) : boolean;
begin
  for i : 0..MI_DEPTH-1 do
    if i < mi[c].count then
      if mi[c].msg[i].kind = UPDATE then return true; end;
    end;
  end;
  return false;
end;

procedure send_mo(c : ctrl_t; k : mo_kind_t; s : seg_t; v : ver_t; q : boolean);
begin
  assert mo[c].count < MO_DEPTH "map-out queue overflow";
  alias m : mo[c].msg[mo[c].count] do
    m.kind := k;
    if k = SYNC then undefine m.seg; else m.seg := s; end;
    if k = WB | k = WT then m.val := v; else undefine m.val; end;
    if k = FETCH then m.seq := q; else undefine m.seq; end;
  end;
  mo[c].count := mo[c].count + 1;
end;

procedure send_mi(c : ctrl_t; k : mi_kind_t; s : seg_t; v : ver_t; q : boolean);
begin
  assert mi[c].count < MI_DEPTH "map-in queue overflow";
  alias m : mi[c].msg[mi[c].count] do
    m.kind := k;
    if k = ECHO then undefine m.seg; undefine m.val; else m.seg := s; m.val := v; end;
    if k = FILL then m.seq := q; else undefine m.seq; end;
  end;
  mi[c].count := mi[c].count + 1;
end;

procedure pop_mo(c : ctrl_t);
begin
  for i : 0..MO_DEPTH-2 do
    if i + 1 < mo[c].count then mo[c].msg[i] := mo[c].msg[i+1]; end;
  end;
  mo[c].count := mo[c].count - 1;
  undefine mo[c].msg[mo[c].count];
end;

procedure pop_mi(c : ctrl_t);
begin
  for i : 0..MI_DEPTH-2 do
    if i + 1 < mi[c].count then mi[c].msg[i] := mi[c].msg[i+1]; end;
  end;
  mi[c].count := mi[c].count - 1;
  undefine mi[c].msg[mi[c].count];
end;

procedure free_lookup(l : lk_t);
begin
  undefine lookup[l];
  lookup[l].state := FREE;
  for m : lk_t do
    if lookup[m].state != FREE then lookup[m].before[l] := false; end;
  end;
end;

-- A request leaves on the request channel
procedure complete_lookup(l : lk_t; v : ver_t);
begin
  assert v >= lookup[l].floor "lookup returned a value older than an update taken before it";
  assert ctl[lookup[l].owner].holds "request sent to a controller that does not hold the bucket";
  for m : lk_t do
    if m != l & lookup[m].state != FREE & lookup[m].seg = lookup[l].seg then
      assert !lookup[l].before[m] "requests of one segment left out of lookup order";
    end;
  end;
  free_lookup(l);
end;

procedure retire_kept(c : ctrl_t; s : seg_t; v : ver_t);
var n : 0..MAX_VERSION;
begin
  n := 0;
  for i : 0..MAX_VERSION-1 do
    if i < ctl[c].kept.count then
      if ctl[c].kept.seg[i] = s & (ctl[c].kept.val[i] = v | (RETIRE_OLDER & ctl[c].kept.val[i] < v)) then
      else
        ctl[c].kept.seg[n] := ctl[c].kept.seg[i];
        ctl[c].kept.val[n] := ctl[c].kept.val[i];
        n := n + 1;
      end;
    end;
  end;
  for i : 0..MAX_VERSION-1 do
    if i >= n then undefine ctl[c].kept.seg[i]; undefine ctl[c].kept.val[i]; end;
  end;
  ctl[c].kept.count := n;
end;

procedure start_write(r : reg_t; v : bit_t);
begin
  wr.active := true;
  wr.reg := r;
  wr.val := v;
  wr.performed := false;
end;

-- Fill accepted: install the segment and replay the hold list in order
procedure install_fill(v : ver_t);
begin
  way.valid := true;
  way.seg := slot.seg;
  way.val := v;
  way.dirty := false;
  way.owner := slot.owner;
  for i : 0..HOLD_LIST-1 do
    if i < hold.count then
      if hold.entry[i].is_update then
        way.val := hold.entry[i].val;
        way.dirty := true;
      else
        complete_lookup(hold.entry[i].lookup, way.val);
      end;
    end;
  end;
  undefine hold;
  hold.count := 0;
  undefine slot;
  slot.state := IDLE;
end;

-- ----------------------------------------------------------------------------
-- Reference value is never lost
-- ----------------------------------------------------------------------------

function recoverable(s : seg_t) : boolean;
var v : ver_t;
begin
  v := latest[s];
  if v = 0 then return true; end;
  if way.valid & way.seg = s & way.val = v then return true; end;
  if slot.state != IDLE & slot.seg = s then
    for i : 0..HOLD_LIST-1 do
      if i < hold.count then
        if hold.entry[i].is_update & hold.entry[i].val = v then return true; end;
      end;
    end;
  end;
  for c : ctrl_t do
    if (ctl[c].holds | ctl[c].early[s]) & ctl[c].map[s] = v then return true; end;
    for i : 0..MAX_VERSION-1 do
      if i < ctl[c].kept.count then
        if ctl[c].kept.seg[i] = s & ctl[c].kept.val[i] = v then return true; end;
      end;
    end;
    for i : 0..MI_DEPTH-1 do
      if i < mi[c].count then
        if mi[c].msg[i].kind = UPDATE & mi[c].msg[i].seg = s & mi[c].msg[i].val = v then return true; end;
      end;
    end;
    for i : 0..MO_DEPTH-1 do
      if i < mo[c].count then
        if (mo[c].msg[i].kind = WB | mo[c].msg[i].kind = WT) & mo[c].msg[i].seg = s & mo[c].msg[i].val = v then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function quiescent() : boolean;
begin
  return (forall l : lk_t do lookup[l].state = FREE end)
       & (forall c : ctrl_t do mo[c].count = 0 & mi[c].count = 0 & synced[c] end)
       & slot.state = IDLE & !wr.active & fw_restore = 0 & fw_phase = F_IDLE
       & !flushing & !busy;
end;

-- ----------------------------------------------------------------------------
-- Start: core out of reset, firmware about to restore the registers
-- ----------------------------------------------------------------------------

startstate "power up"
begin
  enable := false;
  epoch := 0;
  pointer := 0;
  handover := 0;
  wrote_epoch := false;
  wrote_pointer := false;
  wrote_handover := false;
  busy := false;
  flushing := false;
  for c : ctrl_t do
    synced[c] := false;
    sync_due[c] := true;
    undefine mo[c];
    mo[c].count := 0;
    undefine mi[c];
    mi[c].count := 0;
    for s : seg_t do ctl[c].map[s] := 0; end;
    ctl[c].holds := (c = 0);
    ctl[c].stopped := false;
    ctl[c].incoming := false;
    for s : seg_t do ctl[c].early[s] := false; end;
    undefine ctl[c].kept;
    ctl[c].kept.count := 0;
  end;
  undefine way;
  way.valid := false;
  undefine slot;
  slot.state := IDLE;
  slot_seq := false;
  undefine hold;
  hold.count := 0;
  for l : lk_t do
    undefine lookup[l];
    lookup[l].state := FREE;
  end;
  fw_phase := F_IDLE;
  fw_epoch := 0;
  fw_pointer := 0;
  fw_handover := 0;
  fw_restore := 1;
  undefine wr;
  wr.active := false;
  resets := 0;
  for s : seg_t do
    latest[s] := 0;
    taken[s] := 0;
  end;
  next_version := 0;
end;

-- ----------------------------------------------------------------------------
-- Host lookups
-- ----------------------------------------------------------------------------

ruleset l : lk_t; s : seg_t do
  rule "lookup accepted"
    lookup[l].state = FREE & enable
    & (!SYNC_BEFORE_ENABLE | forall d : ctrl_t do synced[d] end)
    & !(HANDOVER_HOLD & handover = 0 & pointer = 1)
  ==>
  var o : ctrl_t;
  var hit : boolean;
  var pend : boolean;
  begin
    o := owner_of(epoch, pointer);
    pend := slot.state != IDLE & slot.seg = s;
    hit := way.valid & way.seg = s;

    -- stall at the slice input until the lookup can go somewhere
    if pend then
      if hold.count = HOLD_LIST then return; end;
    elsif !hit then
      if slot.state != IDLE | syncs_pending() then return; end;
      if !mo_room(o, 1) then return; end;
      if way.valid & way.dirty & !mo_room(way.owner, 1) then return; end;
      if way.valid & way.dirty & way.owner = o & !mo_room(o, 2) then return; end;
    end;

    lookup[l].state := HELD;
    lookup[l].seg := s;
    lookup[l].owner := o;
    lookup[l].floor := taken[s];
    lookup[l].old := false;
    for m : lk_t do
      lookup[l].before[m] := (m != l & lookup[m].state != FREE);
    end;

    if pend then
      hold.entry[hold.count].is_update := false;
      hold.entry[hold.count].lookup := l;
      undefine hold.entry[hold.count].val;
      hold.count := hold.count + 1;
    elsif hit then
      complete_lookup(l, way.val);
    else
      -- miss: write back the victim, fetch from the resolved owner
      if way.valid & way.dirty then
        send_mo(way.owner, WB, way.seg, way.val, false);
      end;
      slot_seq := !slot_seq;
      slot.state := WAIT;
      slot.seg := s;
      slot.owner := o;
      undefine way;
      way.valid := false;
      send_mo(o, FETCH, s, 0, slot_seq);
      hold.entry[0].is_update := false;
      hold.entry[0].lookup := l;
      undefine hold.entry[0].val;
      hold.count := 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block: map-in beats
-- ----------------------------------------------------------------------------

ruleset c : ctrl_t do
  rule "block takes FILL"
    mi[c].count > 0 & mi[c].msg[0].kind = FILL
  ==>
  var m : mi_msg_t;
  begin
    m := mi[c].msg[0];
    if SYNC_FILTER & !synced[c] then
      pop_mi(c);
    elsif slot.state = WAIT & slot_seq = m.seq then
      assert m.seg = slot.seg "fill of another segment accepted";
      pop_mi(c);
      install_fill(m.val);
    elsif slot.state = DRAIN & slot_seq = m.seq then
      -- the dropped fill has now arrived in full
      pop_mi(c);
      slot.state := REFETCH;
    else
      assert !(SYNC_FILTER & REFETCH_AFTER_DRAIN) "fill that no fetch expects";
      pop_mi(c);
    end;
  end;

  rule "block takes UPDATE"
    mi[c].count > 0 & mi[c].msg[0].kind = UPDATE & !syncs_pending()
  ==>
  var s : seg_t;
  var v : ver_t;
  var n : 0..HOLD_LIST;
  begin
    s := mi[c].msg[0].seg;
    v := mi[c].msg[0].val;
    if slot.state != IDLE & slot.seg = s then
      if hold.count < HOLD_LIST & held_updates() < UPD_BUFFER then
        hold.entry[hold.count].is_update := true;
        undefine hold.entry[hold.count].lookup;
        hold.entry[hold.count].val := v;
        hold.count := hold.count + 1;
      else
        -- no hold space: write through, cancel older held updates, refetch
        if !mo_room(c, 1) then return; end;
        if !REFETCH_AFTER_DRAIN then
          if !mo_room(slot.owner, 1) | (slot.owner = c & !mo_room(c, 2)) then return; end;
        end;
        send_mo(c, WT, s, v, false);
        if CANCEL_OLDER then
          n := 0;
          for i : 0..HOLD_LIST-1 do
            if i < hold.count then
              if !hold.entry[i].is_update then
                hold.entry[n] := hold.entry[i];
                n := n + 1;
              end;
            end;
          end;
          for i : 0..HOLD_LIST-1 do
            if i >= n then undefine hold.entry[i]; end;
          end;
          hold.count := n;
        end;
        if REFETCH_AFTER_DRAIN then
          if slot.state = WAIT then slot.state := DRAIN; end;
        else
          slot_seq := !slot_seq;
          slot.state := WAIT;
          send_mo(slot.owner, FETCH, s, 0, slot_seq);
        end;
      end;
    elsif way.valid & way.seg = s then
      way.val := v;
      way.dirty := true;
    else
      if !mo_room(c, 1) then return; end;
      send_mo(c, WT, s, v, false);
    end;
    taken[s] := max_version(taken[s], v);
    pop_mi(c);
  end;

  rule "block takes SYNC_ECHO"
    mi[c].count > 0 & mi[c].msg[0].kind = ECHO
  ==>
  begin
    -- an echo that arrives before this reset's SYNC has left is stale
    if !sync_due[c] then synced[c] := true; end;
    pop_mi(c);
  end;

  rule "block sends SYNC"
    sync_due[c] & mo_room(c, 1)
    & forall d : ctrl_t do d < c -> !sync_due[d] end
  ==>
  begin
    send_mo(c, SYNC, 0, 0, false);
    sync_due[c] := false;
  end;
end;

rule "block sends refetch"
  slot.state = REFETCH & mo_room(slot.owner, 1) & !syncs_pending()
==>
begin
  slot_seq := !slot_seq;
  slot.state := WAIT;
  send_mo(slot.owner, FETCH, slot.seg, 0, slot_seq);
end;

-- ----------------------------------------------------------------------------
-- Block: registers, advance, flip, flush, reset
-- ----------------------------------------------------------------------------

rule "core performs register write"
  wr.active & !wr.performed & !(wr.reg = R_POINTER & busy)
==>
begin
  wr.performed := true;
  switch wr.reg
  case R_EPOCH:
    epoch := wr.val;
    wrote_epoch := true;
  case R_HANDOVER:
    handover := wr.val;
    wrote_handover := true;
    if pointer = 1 & handover = 1 then
      -- epoch flip in the next cycle
      epoch := 1 - epoch;
      pointer := 0;
      handover := 0;
    end;
  case R_POINTER:
    wrote_pointer := true;
    if pointer != wr.val then
      pointer := wr.val;
      if REWRITE_AFTER_DRAIN then
        busy := true;
        for l : lk_t do
          if lookup[l].state != FREE then lookup[l].old := true; end;
        end;
      else
        if way.valid then way.owner := owner_of(epoch, 1); end;
      end;
    end;
  case R_ENABLE:
    if !RESTORE_GATE | (wrote_epoch & wrote_pointer & wrote_handover) then
      enable := (wr.val = 1);
    end;
  end;
end;

rule "advance busy clears"
  busy & forall l : lk_t do !(lookup[l].state != FREE & lookup[l].old) end
==>
begin
  -- rewrite the owner field of the bucket's cached segments
  if way.valid then way.owner := owner_of(epoch, pointer); end;
  busy := false;
end;

rule "flush writes back"
  flushing & !syncs_pending()
==>
begin
  if way.valid & way.dirty then
    if !mo_room(way.owner, 1) then return; end;
    send_mo(way.owner, WB, way.seg, way.val, false);
    way.dirty := false;
  end;
  flushing := false;
end;

rule "core reset"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  enable := false;
  epoch := 0;
  pointer := 0;
  handover := 0;
  wrote_epoch := false;
  wrote_pointer := false;
  wrote_handover := false;
  busy := false;
  flushing := false;
  for c : ctrl_t do
    synced[c] := false;
    sync_due[c] := true;
  end;
  undefine way;
  way.valid := false;
  undefine slot;
  slot.state := IDLE;
  slot_seq := false;
  undefine hold;
  hold.count := 0;
  for l : lk_t do
    undefine lookup[l];
    lookup[l].state := FREE;
  end;
  -- a write in progress is performed at most once more
  if wr.active then wr.performed := false; end;
  fw_restore := 1;
end;

-- ----------------------------------------------------------------------------
-- Controllers
-- ----------------------------------------------------------------------------

ruleset c : ctrl_t do
  rule "controller takes FETCH"
    mo[c].count > 0 & mo[c].msg[0].kind = FETCH
    & (MO_INDEPENDENT | mi[c].count < MI_UPDATES)
  ==>
  var m : mo_msg_t;
  begin
    m := mo[c].msg[0];
    assert ctl[c].holds "FETCH to a controller that does not hold the bucket";
    pop_mo(c);
    send_mi(c, FILL, m.seg, ctl[c].map[m.seg], m.seq);
  end;

  rule "controller takes WB or WRITE_THROUGH"
    mo[c].count > 0 & (mo[c].msg[0].kind = WB | mo[c].msg[0].kind = WT)
  ==>
  var m : mo_msg_t;
  begin
    m := mo[c].msg[0];
    if KEEP_EARLY_WB & m.kind = WB & ctl[c].incoming then
      -- write-back ahead of the move, kept over the moved copy
      ctl[c].early[m.seg] := true;
    else
      assert ctl[c].holds "map written to a controller that does not hold the bucket";
    end;
    ctl[c].map[m.seg] := m.val;
    retire_kept(c, m.seg, m.val);
    pop_mo(c);
  end;

  rule "controller takes SYNC"
    mo[c].count > 0 & mo[c].msg[0].kind = SYNC & mi[c].count < MI_DEPTH
  ==>
  begin
    -- replayed updates stay kept until they return
    for i : 0..MAX_VERSION-1 do
      if i < ctl[c].kept.count then
        ctl[c].map[ctl[c].kept.seg[i]] := ctl[c].kept.val[i];
      end;
    end;
    pop_mo(c);
    send_mi(c, ECHO, 0, 0, false);
  end;

  ruleset s : seg_t do
    rule "controller sends UPDATE"
      ctl[c].holds & !ctl[c].stopped & next_version < MAX_VERSION
      & mi[c].count < MI_UPDATES
    ==>
    begin
      next_version := next_version + 1;
      latest[s] := next_version;
      send_mi(c, UPDATE, s, next_version, false);
      if KEEP_UPDATES then
        ctl[c].kept.seg[ctl[c].kept.count] := s;
        ctl[c].kept.val[ctl[c].kept.count] := next_version;
        ctl[c].kept.count := ctl[c].kept.count + 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Firmware
-- ----------------------------------------------------------------------------

rule "firmware sees acknowledge"
  wr.active & wr.performed
==>
begin
  switch wr.reg
  case R_POINTER:
    if fw_phase = F_STOPPED & wr.val = 1 then
      fw_pointer := 1;
      fw_phase := F_ADVANCING;
    end;
  case R_HANDOVER:
    if fw_phase = F_HANDING then
      fw_epoch := 1 - fw_epoch;
      fw_pointer := 0;
      fw_handover := 0;
      ctl[owner_of(fw_epoch, 0)].stopped := false;
      fw_phase := F_IDLE;
    end;
  else
  end;
  undefine wr;
  wr.active := false;
end;

rule "firmware restores after reset"
  fw_restore > 0 & !wr.active
==>
begin
  switch fw_restore
  case 1:
    start_write(R_EPOCH, fw_epoch);
  case 2:
    start_write(R_POINTER, fw_pointer);
  case 3:
    start_write(R_HANDOVER, fw_handover);
  case 4:
    start_write(R_ENABLE, 1);
  end;
  fw_restore := (fw_restore = 4) ? 0 : fw_restore + 1;
end;

rule "firmware stops old owner"
  fw_phase = F_IDLE & fw_restore = 0 & !wr.active
==>
begin
  ctl[owner_of(fw_epoch, 0)].stopped := true;
  fw_phase := F_STOPPED;
end;

rule "firmware writes POINTER"
  fw_phase = F_STOPPED & fw_restore = 0 & !wr.active
  & !updates_in_flight(owner_of(fw_epoch, 0))
==>
begin
  ctl[owner_of(fw_epoch, 1)].incoming := true;
  start_write(R_POINTER, 1);
end;

rule "firmware moves the bucket"
  fw_phase = F_ADVANCING & fw_restore = 0 & !wr.active & !busy & pointer = 1
  & mo[owner_of(fw_epoch, 0)].count = 0
==>
var old_owner : ctrl_t;
var new_owner : ctrl_t;
begin
  old_owner := owner_of(fw_epoch, 0);
  new_owner := owner_of(fw_epoch, 1);
  for s : seg_t do
    if !ctl[new_owner].early[s] then ctl[new_owner].map[s] := ctl[old_owner].map[s]; end;
  end;

  -- kept updates of a written-back segment are older than its write-back
  for i : 0..MAX_VERSION-1 do
    if i < ctl[old_owner].kept.count then
      if ctl[new_owner].early[ctl[old_owner].kept.seg[i]] then
        assert ctl[old_owner].kept.val[i] <= ctl[new_owner].map[ctl[old_owner].kept.seg[i]]
          "moved update newer than a write-back taken before the move";
      else
        ctl[new_owner].map[ctl[old_owner].kept.seg[i]] := ctl[old_owner].kept.val[i];
        ctl[new_owner].kept.seg[ctl[new_owner].kept.count] := ctl[old_owner].kept.seg[i];
        ctl[new_owner].kept.val[ctl[new_owner].kept.count] := ctl[old_owner].kept.val[i];
        ctl[new_owner].kept.count := ctl[new_owner].kept.count + 1;
      end;
    end;
  end;
  ctl[new_owner].incoming := false;
  for s : seg_t do ctl[new_owner].early[s] := false; end;

  undefine ctl[old_owner].kept;
  ctl[old_owner].kept.count := 0;
  for s : seg_t do ctl[old_owner].map[s] := 0; end;
  ctl[old_owner].holds := false;
  ctl[old_owner].stopped := false;
  ctl[new_owner].holds := true;
  ctl[new_owner].stopped := true;
  fw_phase := F_MOVED;
end;

rule "firmware writes HANDOVER"
  fw_phase = F_MOVED & fw_restore = 0 & !wr.active
==>
begin
  fw_phase := F_HANDING;
  start_write(R_HANDOVER, 1);
end;

rule "firmware starts flush"
  !flushing & enable
==>
begin
  flushing := true;
end;

rule "quiescent"
  quiescent()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "newest value never lost"
  forall s : seg_t do recoverable(s) end;

invariant "one controller holds the bucket"
  (ctl[0].holds & !ctl[1].holds) | (!ctl[0].holds & ctl[1].holds);

liveness "traffic drains"
  quiescent();
