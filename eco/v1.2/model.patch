diff -ruN a/model/l2p_protocol.m b/model/l2p_protocol.m
--- a/model/l2p_protocol.m
+++ b/model/l2p_protocol.m
@@ -14,12 +14,21 @@
 -- beat in each fabric queue to the controllers keep the run within five
 -- minutes.
 
+-- The hold list of three nodes and the held-UPDATE buffer of one entry are
+-- shared with the slice's other miss slots. These are seen only when an
+-- UPDATE is decided, holding either nothing or one buffered UPDATE, which
+-- takes a node and the buffer entry. A fill merges the buffered UPDATEs and
+-- makes the way valid, and the list then replays one node at a time, so a
+-- flush can reach the way between replays. A segment is one entry, so the
+-- kill mask is one bit.
+
 const
   CTRLS        : 2;
   SEGS         : 2;
   LOOKUPS      : 2;
-  HOLD_LIST    : 2;
+  HOLD_LIST    : 3;
   UPD_BUFFER   : 1;
+  KEEP_BACK    : 1;
   MAX_VERSION  : 2;
   MO_DEPTH     : 1;
   TOP_DEPTH    : 2;
@@ -49,6 +58,19 @@
   -- in the block when the old lookups had left (release 1.1)
   UPDATE_FENCE         : true;
 
+  -- An UPDATE that finds the buffer full is kept in a node (release 1.2);
+  -- false writes it through and drops the fill, as release 1.1 does
+  SPILL                : true;
+
+  -- Release 1.2 rules of a spilled slot
+  SPILLED_NO_BUFFER    : true;
+  KILL                 : true;
+  FLUSH_WAIT           : true;
+
+  -- The owner rewrite of a way waits until its miss slot is idle, so that
+  -- a flush after the rewrite carries every UPDATE of the old owner
+  REWRITE_AFTER_REPLAY : true;
+
 type
   ctrl_t    : 0..CTRLS-1;
   seg_t     : 0..SEGS-1;
@@ -119,12 +141,14 @@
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
+    spilled : boolean;
+    killed  : boolean;
   end;
 
   way_t : record
@@ -133,12 +157,16 @@
     val   : ver_t;
     dirty : boolean;
     owner : ctrl_t;
+    floor : ver_t;
   end;
 
   held_t : record
     is_update : boolean;
+    spilled   : boolean;
     lookup    : lk_t;
     val       : ver_t;
+    live      : boolean;
+    early     : boolean;
   end;
 
   hold_t : record
@@ -244,18 +272,75 @@
   return top.count + n <= TOP_DEPTH;
 end;
 
-function held_updates() : 0..HOLD_LIST;
+function buffered() : 0..HOLD_LIST;
 var n : 0..HOLD_LIST;
 begin
   n := 0;
   for i : 0..HOLD_LIST-1 do
     if i < hold.count then
-      if hold.entry[i].is_update then n := n + 1; end;
+      if hold.entry[i].is_update & !hold.entry[i].spilled then n := n + 1; end;
     end;
   end;
   return n;
 end;
 
+function slot_pending() : boolean;
+begin
+  return slot.state = WAIT | slot.state = DRAIN | slot.state = REFETCH;
+end;
+
+-- early spilled UPDATE not yet replayed
+function owes_early() : boolean;
+begin
+  for i : 0..HOLD_LIST-1 do
+    if i < hold.count then
+      if hold.entry[i].is_update & hold.entry[i].spilled & hold.entry[i].early then return true; end;
+    end;
+  end;
+  return false;
+end;
+
+procedure hold_update(v : ver_t; spill : boolean);
+begin
+  alias h : hold.entry[hold.count] do
+    undefine h;
+    h.is_update := true;
+    h.spilled := spill;
+    h.val := v;
+    if spill then h.early := slot_pending(); else h.live := true; end;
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
+-- An UPDATE taken after the one written must still be held behind it. The
+-- fill can carry a newer entry that a controller replayed on SYNC while the
+-- UPDATE waited in the block, so the cached entry is not the reference.
+procedure write_entry(v : ver_t; from : 0..HOLD_LIST);
+var behind : boolean;
+begin
+  behind := v >= taken[way.seg];
+  for i : 0..HOLD_LIST-1 do
+    if i >= from & i < hold.count then
+      alias h : hold.entry[i] do
+        if h.is_update & h.val = taken[way.seg] & (h.spilled ? !slot.killed : h.live) then
+          behind := true;
+        end;
+      end;
+    end;
+  end;
+  assert behind "an older UPDATE was written over a later one";
+  way.val := v;
+  way.dirty := true;
+end;
+
 function updates_in_flight(c : ctrl_t) : boolean;
 begin
   for i : 0..MI_DEPTH-1 do
@@ -288,6 +373,13 @@
   end;
 end;
 
+procedure write_back(c : ctrl_t);
+begin
+  assert way.val >= way.floor
+    "write-back carries an entry older than an UPDATE held before its fill row was written";
+  send_mo(c, WB, way.seg, way.val, false);
+end;
+
 procedure send_mi(c : ctrl_t; k : mi_kind_t; s : seg_t; v : ver_t; q : boolean);
 begin
   assert mi[c].count < MI_DEPTH "map-in queue overflow";
@@ -385,7 +477,7 @@
   wr.performed := false;
 end;
 
--- Fill accepted: install the segment and replay the hold list in order
+-- Fill accepted: merge the live buffered UPDATEs, then replay the list
 procedure install_fill(v : ver_t);
 begin
   way.valid := true;
@@ -393,20 +485,21 @@
   way.val := v;
   way.dirty := false;
   way.owner := slot.owner;
+  way.floor := 0;
   for i : 0..HOLD_LIST-1 do
     if i < hold.count then
-      if hold.entry[i].is_update then
-        way.val := hold.entry[i].val;
-        way.dirty := true;
-      else
-        complete_lookup(hold.entry[i].lookup, way.val);
+      alias h : hold.entry[i] do
+        if h.is_update then
+          way.floor := max_version(way.floor, h.val);
+          if !h.spilled then
+            if h.live then write_entry(h.val, i + 1); end;
+            h.live := false;
+          end;
+        end;
       end;
     end;
   end;
-  undefine hold;
-  hold.count := 0;
-  undefine slot;
-  slot.state := IDLE;
+  slot.state := REPLAY;
 end;
 
 -- ----------------------------------------------------------------------------
@@ -422,7 +515,9 @@
   if slot.state != IDLE & slot.seg = s then
     for i : 0..HOLD_LIST-1 do
       if i < hold.count then
-        if hold.entry[i].is_update & hold.entry[i].val = v then return true; end;
+        alias h : hold.entry[i] do
+          if h.is_update & h.val = v & (h.spilled ? !slot.killed : h.live) then return true; end;
+        end;
       end;
     end;
   end;
@@ -555,7 +650,7 @@
 
     -- stall at the slice input until the lookup can go somewhere
     if pend then
-      if hold.count = HOLD_LIST then return; end;
+      if hold.count + 1 + KEEP_BACK > HOLD_LIST then return; end;
     elsif !hit then
       if slot.state != IDLE | syncs_pending() then return; end;
       if !mo_room((way.valid & way.dirty) ? 2 : 1) then return; end;
@@ -571,28 +666,22 @@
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
+      slot.spilled := false;
+      slot.killed := false;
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
@@ -668,43 +757,46 @@
 -- ----------------------------------------------------------------------------
 
 -- The slice takes no UPDATE while its map-out credit is spent, and it may
--- leave one waiting while it serves an owner rewrite
+-- leave one waiting while it serves an owner rewrite. The other miss slots
+-- hold, when the UPDATE is decided, either nothing or one buffered UPDATE,
+-- which needs a free node and the free buffer entry.
+ruleset other : boolean do
 rule "slice takes UPDATE"
   update_queue.count > 0 & !syncs_pending() & mo_room(1)
+  & !(other & (hold.count = HOLD_LIST | buffered() = UPD_BUFFER))
 ==>
 var c : ctrl_t;
 var s : seg_t;
 var v : ver_t;
-var n : 0..HOLD_LIST;
+var node : boolean;
 begin
   c := update_queue.msg[0].sender;
   s := update_queue.msg[0].seg;
   v := update_queue.msg[0].val;
+  node := hold.count + (other ? 1 : 0) < HOLD_LIST;
   if slot.state != IDLE & slot.seg = s then
-    if hold.count < HOLD_LIST & held_updates() < UPD_BUFFER then
-      hold.entry[hold.count].is_update := true;
-      undefine hold.entry[hold.count].lookup;
-      hold.entry[hold.count].val := v;
-      hold.count := hold.count + 1;
+    if node & !other & buffered() < UPD_BUFFER & !(SPILLED_NO_BUFFER & slot.spilled) then
+      hold_update(v, false);
+    elsif SPILL & node & !slot.killed then
+      hold_update(v, true);
+      slot.spilled := true;
+    elsif slot.state = REPLAY then
+      -- a replaying slot needs no fill, so the UPDATE waits for replays
+      return;
     else
-      -- no hold space: write through, cancel older held updates, refetch
+      -- no node, or a killed entry: write through, cancel older buffered
+      -- UPDATEs, kill the spilled ones, refetch
       if !mo_room(REFETCH_AFTER_DRAIN ? 1 : 2) then return; end;
+      assert !node | slot.killed "fill dropped while a hold list node was free";
       send_mo(c, WT, s, v, false);
       if CANCEL_OLDER then
-        n := 0;
         for i : 0..HOLD_LIST-1 do
           if i < hold.count then
-            if !hold.entry[i].is_update then
-              hold.entry[n] := hold.entry[i];
-              n := n + 1;
-            end;
+            if hold.entry[i].is_update & !hold.entry[i].spilled then hold.entry[i].live := false; end;
           end;
         end;
-        for i : 0..HOLD_LIST-1 do
-          if i >= n then undefine hold.entry[i]; end;
-        end;
-        hold.count := n;
       end;
+      if KILL & slot.spilled then slot.killed := true; end;
       if REFETCH_AFTER_DRAIN then
         if slot.state = WAIT then slot.state := DRAIN; end;
       else
@@ -714,8 +806,7 @@
       end;
     end;
   elsif way.valid & way.seg = s then
-    way.val := v;
-    way.dirty := true;
+    write_entry(v, HOLD_LIST);
   else
     send_mo(c, WT, s, v, false);
   end;
@@ -723,6 +814,34 @@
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
+    elsif h.spilled ? !slot.killed : h.live then
+      write_entry(h.val, 1);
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
 
 -- ----------------------------------------------------------------------------
 -- Block: registers, advance, flip, flush, reset
@@ -778,6 +897,7 @@
     fence := update_queue.count;
     if fence > 0 then return; end;
   end;
+  if REWRITE_AFTER_REPLAY & slot.state = REPLAY then return; end;
   fenced := false;
 
   -- rewrite the owner field of the bucket's cached segments
@@ -796,8 +916,9 @@
 ==>
 begin
   if way.valid & way.dirty then
+    if FLUSH_WAIT & slot.state = REPLAY & owes_early() then return; end;
     if !mo_room(1) then return; end;
-    send_mo(way.owner, WB, way.seg, way.val, false);
+    write_back(way.owner);
     way.dirty := false;
   end;
   if TOP_DRAIN & top.count > 0 then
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
@@ -32,9 +38,9 @@
 
 # Run a model that must pass
 check() {
-  local name=$1
+  local name=$1 limit=${2:-300}
   local start=$SECONDS
-  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || true
+  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || true
   if ! grep -q "No error found" "$out/$name.log"; then
     grep -A3 "error trace for\|violated" "$out/$name.log" | head -5 >&2 || true
     echo "model: $name FAILED (log in $out/$name.log)" >&2
@@ -58,8 +64,32 @@
 # Message protocol
 # ----------------------------------------------------------------------------
 if [[ " $models " == *" protocol "* ]]; then
+  # The liveness check runs on one thread and takes most of the time
   build l2p_protocol "$root/model/l2p_protocol.m" "" 4
-  check l2p_protocol
+  check l2p_protocol 600
+
+  # A third UPDATE reaches an entry already killed, and the run fits in time
+  # only without the core reset
+  build l2p_protocol_three_updates "$root/model/l2p_protocol.m" "MAX_VERSION=3 MAX_RESETS=0" 4
+  check l2p_protocol_three_updates
+
+  # Release 1.1 writes an UPDATE through while a node is free
+  build l2p_protocol_release_1_1 "$root/model/l2p_protocol.m" "SPILL REWRITE_AFTER_REPLAY"
+  refute l2p_protocol_release_1_1 "fill dropped while a hold list node was free"
+
+  build l2p_protocol_buffer_after_spill "$root/model/l2p_protocol.m" SPILLED_NO_BUFFER
+  refute l2p_protocol_buffer_after_spill "an older UPDATE was written over a later one"
+
+  build l2p_protocol_no_kill "$root/model/l2p_protocol.m" KILL
+  refute l2p_protocol_no_kill "an older UPDATE was written over a later one"
+
+  build l2p_protocol_no_flush_wait "$root/model/l2p_protocol.m" FLUSH_WAIT
+  refute l2p_protocol_no_flush_wait "write-back carries an entry older than an UPDATE held before its fill row was written"
+
+  # A flush between the owner rewrite and a late UPDATE's replay writes the
+  # segment back to the new owner without it
+  build l2p_protocol_no_rewrite_wait "$root/model/l2p_protocol.m" REWRITE_AFTER_REPLAY
+  refute l2p_protocol_no_rewrite_wait "moved update newer than a write-back taken before the move"
 
   # Without the fence an UPDATE of the old owner can be decided after the rewrite
   build l2p_protocol_no_fence "$root/model/l2p_protocol.m" UPDATE_FENCE
@@ -70,7 +100,7 @@
   refute l2p_protocol_release_1_0 "map written to a controller that does not hold the bucket"
 
   build l2p_protocol_no_cancel "$root/model/l2p_protocol.m" CANCEL_OLDER
-  refute l2p_protocol_no_cancel "lookup returned a value older than an update taken before it"
+  refute l2p_protocol_no_cancel "an older UPDATE was written over a later one"
 
   build l2p_protocol_no_early_wb "$root/model/l2p_protocol.m" KEEP_EARLY_WB
   refute l2p_protocol_no_early_wb "map written to a controller that does not hold the bucket"
