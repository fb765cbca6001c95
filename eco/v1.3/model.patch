diff -ruN a/model/l2p_protocol.m b/model/l2p_protocol.m
--- a/model/l2p_protocol.m
+++ b/model/l2p_protocol.m
@@ -14,6 +14,15 @@
 -- beat in each fabric queue to the controllers keep the run within five
 -- minutes.
 
+-- A fill is two rows, the first holding the segment's entry and the second
+-- none, so that an UPDATE can meet the entry's row written while the fill
+-- is still pending. The hold list then replays one node at a time.
+-- The slice's other miss slots are seen only through the overflow bank and
+-- the held-UPDATE buffer: at each decision they hold the buffer entry or
+-- not, and they own the bank, wait for it or complete their fills at any
+-- time, with the turn of the waiting marks kept. The run holds no core
+-- reset, which fits in time only with one UPDATE and no other slot waiting.
+
 const
   CTRLS        : 2;
   SEGS         : 2;
@@ -24,9 +33,10 @@
   MO_DEPTH     : 1;
   TOP_DEPTH    : 2;
   UPDATE_DEPTH : 2;
-  MI_DEPTH     : 4;
+  MI_DEPTH     : 5;
   MI_UPDATES   : 2;
-  MAX_RESETS   : 1;
+  MAX_RESETS   : 0;
+  OTHERS       : 1;
 
   -- Design rules, each switched off once to see its check fail
   CANCEL_OLDER         : true;
@@ -49,6 +59,24 @@
   -- in the block when the old lookups had left (release 1.1)
   UPDATE_FENCE         : true;
 
+  -- Overflow bank of release 1.3; false gives release 1.1's decision, which
+  -- writes an UPDATE of a pending slot through whenever there is no room
+  BANK                 : true;
+
+  -- Release 1.3 rules of the bank: an owner's UPDATE whose row is written
+  -- is applied at once, and the merge takes the bank lane ahead of the
+  -- buffer
+  EARLY_APPLY          : true;
+  BANK_FIRST           : true;
+
+  -- An UPDATE of a replaying slot with no room is applied at once (release
+  -- 1.3); false leaves it at the head of the update queue for replays
+  LATE_APPLY           : true;
+
+  -- The owner rewrite of a way waits until its miss slot is idle (release
+  -- 1.2, fault 44)
+  REWRITE_AFTER_REPLAY : true;
+
 type
   ctrl_t    : 0..CTRLS-1;
   seg_t     : 0..SEGS-1;
@@ -71,6 +99,7 @@
     seg  : seg_t;
     val  : ver_t;
     seq  : boolean;
+    row  : 0..1;
   end;
 
   mo_queue_t : record
@@ -119,12 +148,25 @@
     kept     : kept_t;
   end;
 
-  slot_state_t : enum { IDLE, WAIT, DRAIN, REFETCH };
+  slot_state_t : enum { IDLE, WAIT, DRAIN, REFETCH, REPLAY };
 
   slot_t : record
-    state : slot_state_t;
-    seg   : seg_t;
-    owner : ctrl_t;
+    state   : slot_state_t;
+    seg     : seg_t;
+    owner   : ctrl_t;
+    beats   : 0..1;
+    written : boolean;
+    waiting : boolean;
+    drops   : 0..MAX_VERSION;
+  end;
+
+  bank_owner_t : enum { B_FREE, B_MINE, B_OTHER };
+
+  bank_t : record
+    owner : bank_owner_t;
+    valid : boolean;
+    val   : ver_t;
+    dirty : boolean;
   end;
 
   way_t : record
@@ -133,12 +175,15 @@
     val   : ver_t;
     dirty : boolean;
     owner : ctrl_t;
+    floor : ver_t;
   end;
 
   held_t : record
     is_update : boolean;
     lookup    : lk_t;
     val       : ver_t;
+    live      : boolean;
+    merged    : boolean;
   end;
 
   hold_t : record
@@ -192,6 +237,10 @@
   slot_seq       : boolean;
   hold           : hold_t;
   lookup         : array[lk_t] of lookup_t;
+  bank           : bank_t;
+  others_waiting : 0..OTHERS;
+  ahead          : 0..OTHERS;
+  passed         : 0..OTHERS;
 
   -- map-in and map-out stages, fabric and controllers
   update_queue   : update_queue_t;
@@ -244,6 +293,7 @@
   return top.count + n <= TOP_DEPTH;
 end;
 
+-- Buffer entries stay in use until their nodes replay
 function held_updates() : 0..HOLD_LIST;
 var n : 0..HOLD_LIST;
 begin
@@ -256,6 +306,74 @@
   return n;
 end;
 
+function slot_pending() : boolean;
+begin
+  return slot.state = WAIT | slot.state = DRAIN | slot.state = REFETCH;
+end;
+
+function slot_waits() : boolean;
+begin
+  return slot_pending() & slot.waiting;
+end;
+
+-- Bank allowed to this slot: free with no slot waiting, or this slot first
+-- in turn
+function bank_allowed() : boolean;
+begin
+  if bank.owner != B_FREE then return false; end;
+  if slot_waits() then return ahead = 0; end;
+  return others_waiting = 0;
+end;
+
+procedure hold_update(v : ver_t);
+begin
+  alias h : hold.entry[hold.count] do
+    undefine h;
+    h.is_update := true;
+    h.val := v;
+    h.live := true;
+    h.merged := false;
+  end;
+  hold.count := hold.count + 1;
+end;
+
+procedure hold_lookup(l : lk_t);
+begin
+  undefine hold.entry[hold.count];
+  hold.entry[hold.count].is_update := false;
+  hold.entry[hold.count].lookup := l;
+  hold.count := hold.count + 1;
+end;
+
+-- Cancelled UPDATEs keep their nodes and buffer entries until they replay
+procedure cancel_older();
+begin
+  for i : 0..HOLD_LIST-1 do
+    if i < hold.count then
+      if hold.entry[i].is_update then hold.entry[i].live := false; end;
+    end;
+  end;
+end;
+
+-- Every later UPDATE of the entry that the slice has taken must still be
+-- held live behind the one written. A fill can carry a newer
+-- entry that a controller applied on SYNC while the UPDATE waited in the
+-- block, so the cached entry is not the reference.
+procedure write_entry(s : seg_t; v : ver_t; from : 0..HOLD_LIST);
+var behind : boolean;
+begin
+  behind := v >= taken[s];
+  for i : 0..HOLD_LIST-1 do
+    if i >= from & i < hold.count then
+      alias h : hold.entry[i] do
+        if h.is_update & h.live & h.val = taken[s] then behind := true; end;
+      end;
+    end;
+  end;
+  assert behind "an older UPDATE was written over a later one";
+  way.val := v;
+end;
+
 function updates_in_flight(c : ctrl_t) : boolean;
 begin
   for i : 0..MI_DEPTH-1 do
@@ -288,13 +406,21 @@
   end;
 end;
 
-procedure send_mi(c : ctrl_t; k : mi_kind_t; s : seg_t; v : ver_t; q : boolean);
+procedure write_back(c : ctrl_t);
+begin
+  assert way.val >= way.floor
+    "write-back carries an entry older than an UPDATE held before its fill row was written";
+  send_mo(c, WB, way.seg, way.val, false);
+end;
+
+procedure send_mi(c : ctrl_t; k : mi_kind_t; s : seg_t; v : ver_t; q : boolean; r : 0..1);
 begin
   assert mi[c].count < MI_DEPTH "map-in queue overflow";
   alias m : mi[c].msg[mi[c].count] do
     m.kind := k;
-    if k = ECHO then undefine m.seg; undefine m.val; else m.seg := s; m.val := v; end;
-    if k = FILL then m.seq := q; else undefine m.seq; end;
+    if k = ECHO then undefine m.seg; else m.seg := s; end;
+    if k = UPDATE | (k = FILL & r = 0) then m.val := v; else undefine m.val; end;
+    if k = FILL then m.seq := q; m.row := r; else undefine m.seq; undefine m.row; end;
   end;
   mi[c].count := mi[c].count + 1;
 end;
@@ -385,28 +511,98 @@
   wr.performed := false;
 end;
 
--- Fill accepted: install the segment and replay the hold list in order
-procedure install_fill(v : ver_t);
+-- Entry's row written: the bank lane, then the newest live buffered UPDATE,
+-- then the received entry
+procedure write_entry_row(v : ver_t);
+var merged : ver_t;
+var floor : ver_t;
+var found : boolean;
 begin
-  way.valid := true;
+  floor := 0;
+  found := false;
+  for i : 0..HOLD_LIST-1 do
+    if i < hold.count then
+      alias h : hold.entry[i] do
+        if h.is_update then
+          floor := max_version(floor, h.val);
+          if h.live then
+            merged := h.val;
+            found := true;
+            h.merged := true;
+          end;
+        end;
+      end;
+    end;
+  end;
+  if bank.owner = B_MINE & bank.valid then
+    floor := max_version(floor, bank.val);
+    if BANK_FIRST | !found then
+      merged := bank.val;
+      found := true;
+    end;
+  end;
   way.seg := slot.seg;
-  way.val := v;
-  way.dirty := false;
-  way.owner := slot.owner;
+  way.floor := floor;
+  if found then write_entry(slot.seg, merged, HOLD_LIST); else way.val := v; end;
+  slot.written := true;
+end;
+
+-- Last row written: merged entries turn dead, the bank is released and the
+-- list starts to replay
+procedure complete_fill();
+var dirty : boolean;
+begin
+  dirty := bank.owner = B_MINE & bank.dirty;
   for i : 0..HOLD_LIST-1 do
     if i < hold.count then
-      if hold.entry[i].is_update then
-        way.val := hold.entry[i].val;
-        way.dirty := true;
-      else
-        complete_lookup(hold.entry[i].lookup, way.val);
+      alias h : hold.entry[i] do
+        if h.is_update & h.live & h.merged then
+          h.live := false;
+          dirty := true;
+        end;
       end;
     end;
   end;
-  undefine hold;
-  hold.count := 0;
-  undefine slot;
-  slot.state := IDLE;
+  if bank.owner = B_MINE then
+    undefine bank;
+    bank.owner := B_FREE;
+    bank.valid := false;
+  end;
+  way.valid := true;
+  way.dirty := dirty;
+  way.owner := slot.owner;
+  slot.waiting := false;
+  ahead := 0;
+  passed := 0;
+  slot.state := REPLAY;
+  undefine slot.beats;
+  undefine slot.written;
+  undefine slot.drops;
+end;
+
+-- Drop the fill: its rows are cleared, since the refetch writes them again
+procedure drop_fill();
+begin
+  assert bank.owner != B_MINE "fill of the bank's owner dropped";
+  assert !bank_allowed() "fill dropped while the bank was allowed to its slot";
+  slot.written := false;
+  undefine way;
+  way.valid := false;
+  if slot.drops < MAX_VERSION then slot.drops := slot.drops + 1; end;
+  if BANK then slot.waiting := true; end;
+  for i : 0..HOLD_LIST-1 do
+    if i < hold.count then
+      if hold.entry[i].is_update then hold.entry[i].merged := false; end;
+    end;
+  end;
+  if REFETCH_AFTER_DRAIN then
+    if slot.state = WAIT then slot.state := DRAIN; end;
+  else
+    slot_seq := !slot_seq;
+    slot.state := WAIT;
+    slot.beats := 0;
+    send_mo(slot.owner, FETCH, slot.seg, 0, slot_seq);
+  end;
 end;
 
 -- ----------------------------------------------------------------------------
@@ -422,9 +618,15 @@
   if slot.state != IDLE & slot.seg = s then
     for i : 0..HOLD_LIST-1 do
       if i < hold.count then
-        if hold.entry[i].is_update & hold.entry[i].val = v then return true; end;
+        alias h : hold.entry[i] do
+          if h.is_update & h.live & h.val = v then return true; end;
+        end;
       end;
     end;
+    if slot_pending() then
+      if slot.written & way.val = v then return true; end;
+      if bank.owner = B_MINE & bank.valid & bank.val = v then return true; end;
+    end;
   end;
   for c : ctrl_t do
     if (ctl[c].holds | ctl[c].early[s]) & ctl[c].map[s] = v then return true; end;
@@ -519,6 +721,12 @@
     undefine lookup[l];
     lookup[l].state := FREE;
   end;
+  undefine bank;
+  bank.owner := B_FREE;
+  bank.valid := false;
+  others_waiting := 0;
+  ahead := 0;
+  passed := 0;
   fw_phase := F_IDLE;
   fw_epoch := 0;
   fw_pointer := 0;
@@ -571,28 +779,24 @@
     end;
 
     if pend then
-      hold.entry[hold.count].is_update := false;
-      hold.entry[hold.count].lookup := l;
-      undefine hold.entry[hold.count].val;
-      hold.count := hold.count + 1;
+      hold_lookup(l);
     elsif hit then
       complete_lookup(l, way.val);
     else
       -- miss: write back the victim, fetch from the resolved owner
-      if way.valid & way.dirty then
-        send_mo(way.owner, WB, way.seg, way.val, false);
-      end;
+      if way.valid & way.dirty then write_back(way.owner); end;
       slot_seq := !slot_seq;
       slot.state := WAIT;
       slot.seg := s;
       slot.owner := o;
+      slot.beats := 0;
+      slot.written := false;
+      slot.waiting := false;
+      slot.drops := 0;
       undefine way;
       way.valid := false;
       send_mo(o, FETCH, s, 0, slot_seq);
-      hold.entry[0].is_update := false;
-      hold.entry[0].lookup := l;
-      undefine hold.entry[0].val;
-      hold.count := 1;
+      hold_lookup(l);
     end;
   end;
 end;
@@ -613,11 +817,17 @@
     elsif slot.state = WAIT & slot_seq = m.seq then
       assert m.seg = slot.seg "fill of another segment accepted";
       pop_mi(c);
-      install_fill(m.val);
+      if m.row = 0 then write_entry_row(m.val); end;
+      if slot.beats = 1 then complete_fill(); else slot.beats := 1; end;
     elsif slot.state = DRAIN & slot_seq = m.seq then
-      -- the dropped fill has now arrived in full
+      -- the refetch waits for every beat of the dropped fill
       pop_mi(c);
-      slot.state := REFETCH;
+      if slot.beats = 1 then
+        slot.state := REFETCH;
+        slot.beats := 0;
+      else
+        slot.beats := 1;
+      end;
     else
       assert !(SYNC_FILTER & REFETCH_AFTER_DRAIN) "fill that no fetch expects";
       pop_mi(c);
@@ -660,6 +870,7 @@
 begin
   slot_seq := !slot_seq;
   slot.state := WAIT;
+  slot.beats := 0;
   send_mo(slot.owner, FETCH, slot.seg, 0, slot_seq);
 end;
 
@@ -668,53 +879,73 @@
 -- ----------------------------------------------------------------------------
 
 -- The slice takes no UPDATE while its map-out credit is spent, and it may
--- leave one waiting while it serves an owner rewrite
+-- leave one waiting while it serves an owner rewrite. When the UPDATE is
+-- decided, the other miss slots may hold the buffer entry (crowded), and a
+-- slot refused the bank takes its place in the turn behind some of the
+-- waiting slots (place).
+ruleset crowded : boolean; place : 0..OTHERS do
 rule "slice takes UPDATE"
   update_queue.count > 0 & !syncs_pending() & mo_room(1)
+  & (!crowded | (slot.state != IDLE & slot.seg = update_queue.msg[0].seg
+                 & hold.count < HOLD_LIST & held_updates() < UPD_BUFFER))
+  & (place = 0 | (slot_pending() & slot.seg = update_queue.msg[0].seg
+                  & !slot_waits() & place <= others_waiting))
 ==>
 var c : ctrl_t;
 var s : seg_t;
 var v : ver_t;
-var n : 0..HOLD_LIST;
+var room : boolean;
+var allowed : boolean;
 begin
   c := update_queue.msg[0].sender;
   s := update_queue.msg[0].seg;
   v := update_queue.msg[0].val;
   if slot.state != IDLE & slot.seg = s then
-    if hold.count < HOLD_LIST & held_updates() < UPD_BUFFER then
-      hold.entry[hold.count].is_update := true;
-      undefine hold.entry[hold.count].lookup;
-      hold.entry[hold.count].val := v;
-      hold.count := hold.count + 1;
-    else
-      -- no hold space: write through, cancel older held updates, refetch
+    room := hold.count < HOLD_LIST & held_updates() < UPD_BUFFER & !crowded;
+    allowed := BANK & slot_pending() & (bank.owner = B_MINE | (!room & bank_allowed()));
+    if allowed & !slot.written then
+      -- banked: the lane keeps the newest codeword of the entry
+      bank.owner := B_MINE;
+      bank.valid := true;
+      bank.val := v;
+      bank.dirty := true;
+      slot.waiting := false;
+      ahead := 0;
+      passed := 0;
+    elsif allowed & EARLY_APPLY then
+      -- applied early to the row already written
+      cancel_older();
+      write_entry(s, v, HOLD_LIST);
+      if bank.owner != B_MINE then
+        bank.owner := B_MINE;
+        bank.valid := false;
+      end;
+      bank.dirty := true;
+      slot.waiting := false;
+      ahead := 0;
+      passed := 0;
+    elsif room then
+      hold_update(v);
+    elsif slot_pending() then
+      -- written through, older held UPDATEs cancelled, fill dropped
       if !mo_room(REFETCH_AFTER_DRAIN ? 1 : 2) then return; end;
       send_mo(c, WT, s, v, false);
-      if CANCEL_OLDER then
-        n := 0;
-        for i : 0..HOLD_LIST-1 do
-          if i < hold.count then
-            if !hold.entry[i].is_update then
-              hold.entry[n] := hold.entry[i];
-              n := n + 1;
-            end;
-          end;
-        end;
-        for i : 0..HOLD_LIST-1 do
-          if i >= n then undefine hold.entry[i]; end;
-        end;
-        hold.count := n;
-      end;
-      if REFETCH_AFTER_DRAIN then
-        if slot.state = WAIT then slot.state := DRAIN; end;
-      else
-        slot_seq := !slot_seq;
-        slot.state := WAIT;
-        send_mo(slot.owner, FETCH, s, 0, slot_seq);
+      if CANCEL_OLDER then cancel_older(); end;
+      if BANK & !slot.waiting then
+        ahead := place;
+        passed := 0;
       end;
+      drop_fill();
+    elsif LATE_APPLY then
+      -- replaying with no room: applied as for a cached segment
+      cancel_older();
+      write_entry(s, v, HOLD_LIST);
+      way.dirty := true;
+    else
+      error "an UPDATE waits at the head of the update queue for a replay";
     end;
   elsif way.valid & way.seg = s then
-    way.val := v;
+    write_entry(s, v, HOLD_LIST);
     way.dirty := true;
   else
     send_mo(c, WT, s, v, false);
@@ -723,6 +954,86 @@
   pop_update();
   if fence > 0 then fence := fence - 1; end;
 end;
+end;
+
+-- ----------------------------------------------------------------------------
+-- Slice: hold list replay
+-- ----------------------------------------------------------------------------
+
+-- dead nodes replay without a write
+rule "slice replays hold list"
+  slot.state = REPLAY
+==>
+begin
+  alias h : hold.entry[0] do
+    if !h.is_update then
+      complete_lookup(h.lookup, way.val);
+    elsif h.live then
+      write_entry(way.seg, h.val, 1);
+      way.dirty := true;
+    end;
+  end;
+  for i : 0..HOLD_LIST-2 do
+    if i + 1 < hold.count then hold.entry[i] := hold.entry[i+1]; end;
+  end;
+  hold.count := hold.count - 1;
+  undefine hold.entry[hold.count];
+  if hold.count = 0 then
+    undefine slot;
+    slot.state := IDLE;
+  end;
+end;
+
+-- ----------------------------------------------------------------------------
+-- Other miss slots: the bank and the turn of the waiting marks
+-- ----------------------------------------------------------------------------
+
+-- Allowed to every slot while none waits, else to the first waiting slot
+-- in turn, which passes this slot at most once
+rule "other slot takes the bank"
+  bank.owner = B_FREE & (slot_waits() -> ahead > 0)
+==>
+begin
+  if slot_waits() then
+    ahead := ahead - 1;
+    passed := passed + 1;
+  end;
+  if others_waiting > 0 then others_waiting := others_waiting - 1; end;
+  undefine bank;
+  bank.owner := B_OTHER;
+  bank.valid := false;
+end;
+
+rule "other owner completes its fill"
+  bank.owner = B_OTHER
+==>
+begin
+  undefine bank;
+  bank.owner := B_FREE;
+  bank.valid := false;
+end;
+
+ruleset first : boolean do
+  rule "other slot is refused the bank"
+    others_waiting < OTHERS
+    & !(bank.owner = B_FREE & others_waiting = 0 & !slot_waits())
+    & (first -> (slot_waits() & ahead + passed < OTHERS))
+  ==>
+  begin
+    others_waiting := others_waiting + 1;
+    if first then ahead := ahead + 1; end;
+  end;
+
+  rule "other waiting slot completes its fill"
+    others_waiting > 0
+    & (first -> ahead > 0)
+    & (!first -> ahead < others_waiting)
+  ==>
+  begin
+    others_waiting := others_waiting - 1;
+    if first then ahead := ahead - 1; end;
+  end;
+end;
 
 -- ----------------------------------------------------------------------------
 -- Block: registers, advance, flip, flush, reset
@@ -778,6 +1089,7 @@
     fence := update_queue.count;
     if fence > 0 then return; end;
   end;
+  if REWRITE_AFTER_REPLAY & slot.state = REPLAY then return; end;
   fenced := false;
 
   -- rewrite the owner field of the bucket's cached segments
@@ -797,7 +1109,7 @@
 begin
   if way.valid & way.dirty then
     if !mo_room(1) then return; end;
-    send_mo(way.owner, WB, way.seg, way.val, false);
+    write_back(way.owner);
     way.dirty := false;
   end;
   if TOP_DRAIN & top.count > 0 then
@@ -869,6 +1181,12 @@
     undefine lookup[l];
     lookup[l].state := FREE;
   end;
+  undefine bank;
+  bank.owner := B_FREE;
+  bank.valid := false;
+  others_waiting := 0;
+  ahead := 0;
+  passed := 0;
   -- a write in progress is performed at most once more
   if wr.active then wr.performed := false; end;
   fw_restore := 1;
@@ -888,7 +1206,8 @@
     m := mo[c].msg[0];
     assert ctl[c].holds "FETCH to a controller that does not hold the bucket";
     pop_mo(c);
-    send_mi(c, FILL, m.seg, ctl[c].map[m.seg], m.seq);
+    send_mi(c, FILL, m.seg, ctl[c].map[m.seg], m.seq, 0);
+    send_mi(c, FILL, m.seg, 0, m.seq, 1);
   end;
 
   rule "controller takes WB or WRITE_THROUGH"
@@ -919,7 +1238,7 @@
       end;
     end;
     pop_mo(c);
-    send_mi(c, ECHO, 0, 0, false);
+    send_mi(c, ECHO, 0, 0, false, 0);
   end;
 
   ruleset s : seg_t do
@@ -930,7 +1249,7 @@
     begin
       next_version := next_version + 1;
       latest[s] := next_version;
-      send_mi(c, UPDATE, s, next_version, false);
+      send_mi(c, UPDATE, s, next_version, false, 0);
       if KEEP_UPDATES then
         ctl[c].kept.seg[ctl[c].kept.count] := s;
         ctl[c].kept.val[ctl[c].kept.count] := next_version;
@@ -1070,6 +1389,12 @@
 invariant "newest value never lost"
   forall s : seg_t do recoverable(s) end;
 
+invariant "the bank is owned only by a pending slot"
+  bank.owner = B_MINE -> slot_pending();
+
+invariant "a dropped slot waits for the bank until it owns it"
+  (slot_pending() & slot.drops > 0) -> (slot.waiting | bank.owner = B_MINE);
+
 invariant "one controller holds the bucket"
   (ctl[0].holds & !ctl[1].holds) | (!ctl[0].holds & ctl[1].holds);
 
diff -ruN a/model/run.sh b/model/run.sh
--- a/model/run.sh
+++ b/model/run.sh
@@ -17,14 +17,20 @@
   fi
 done
 
-# Build one model, or a variant with some of its switches false
+# Build one model, or a variant with some of its switches false and some
+# sizes given as NAME=VALUE
 build() {
   local name=$1 source=$2 constants=$3 threads=${4:-1}
   local text="$out/$name.m"
   cp "$source" "$text"
   for constant in $constants; do
-    sed -i "s/^\(  $constant *: *\)true;/\1false;/" "$text"
-    grep -q "^  $constant *: *false;" "$text"
+    if [[ $constant == *=* ]]; then
+      sed -i "s/^\(  ${constant%%=*} *: *\)[0-9]*;/\1${constant#*=};/" "$text"
+      grep -q "^  ${constant%%=*} *: *${constant#*=};" "$text"
+    else
+      sed -i "s/^\(  $constant *: *\)true;/\1false;/" "$text"
+      grep -q "^  $constant *: *false;" "$text"
+    fi
   done
   rumur --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$text"
   cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
@@ -46,12 +52,13 @@
 # Run a known-bad variant that must fail with the given message
 refute() {
   local name=$1 message=$2
+  local start=$SECONDS
   timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || true
   if ! grep -q "$message" "$out/$name.log"; then
     echo "model: $name did not show '$message' (log in $out/$name.log)" >&2
     exit 1
   fi
-  echo "model: $name failed as expected: $message"
+  echo "model: $name failed as expected: $message, $(grep -o '[0-9]* states,' "$out/$name.log" | tail -1) $((SECONDS - start)) s"
 }
 
 # ----------------------------------------------------------------------------
@@ -61,6 +68,33 @@
   build l2p_protocol "$root/model/l2p_protocol.m" "" 4
   check l2p_protocol
 
+  # The core reset fits in time only with one UPDATE and no other slot waiting
+  build l2p_protocol_reset "$root/model/l2p_protocol.m" "MAX_RESETS=1 MAX_VERSION=1 OTHERS=0" 4
+  check l2p_protocol_reset
+
+  # Release 1.1 writes an UPDATE through and drops the fill while the bank
+  # is free
+  build l2p_protocol_release_1_1 "$root/model/l2p_protocol.m" "BANK LATE_APPLY"
+  refute l2p_protocol_release_1_1 "fill dropped while the bank was allowed to its slot"
+
+  build l2p_protocol_no_bank "$root/model/l2p_protocol.m" BANK
+  refute l2p_protocol_no_bank "fill dropped while the bank was allowed to its slot"
+
+  # A replaying slot with no room leaves its UPDATE at the head of the queue
+  build l2p_protocol_no_late_apply "$root/model/l2p_protocol.m" LATE_APPLY
+  refute l2p_protocol_no_late_apply "an UPDATE waits at the head of the update queue for a replay"
+
+  build l2p_protocol_no_early_apply "$root/model/l2p_protocol.m" EARLY_APPLY
+  refute l2p_protocol_no_early_apply "fill dropped while the bank was allowed to its slot"
+
+  build l2p_protocol_buffer_first "$root/model/l2p_protocol.m" BANK_FIRST
+  refute l2p_protocol_buffer_first "an older UPDATE was written over a later one"
+
+  # Without the rewrite's wait a flush between the rewrite and a late
+  # UPDATE's replay loses the UPDATE
+  build l2p_protocol_no_rewrite_wait "$root/model/l2p_protocol.m" REWRITE_AFTER_REPLAY
+  refute l2p_protocol_no_rewrite_wait "moved update newer than a write-back taken before the move"
+
   # Without the fence an UPDATE of the old owner can be decided after the rewrite
   build l2p_protocol_no_fence "$root/model/l2p_protocol.m" UPDATE_FENCE
   refute l2p_protocol_no_fence "map written to a controller that does not hold the bucket"
@@ -70,7 +104,7 @@
   refute l2p_protocol_release_1_0 "map written to a controller that does not hold the bucket"
 
   build l2p_protocol_no_cancel "$root/model/l2p_protocol.m" CANCEL_OLDER
-  refute l2p_protocol_no_cancel "lookup returned a value older than an update taken before it"
+  refute l2p_protocol_no_cancel "an older UPDATE was written over a later one"
 
   build l2p_protocol_no_early_wb "$root/model/l2p_protocol.m" KEEP_EARLY_WB
   refute l2p_protocol_no_early_wb "map written to a controller that does not hold the bucket"
