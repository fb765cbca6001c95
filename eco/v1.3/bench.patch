diff -ruN a/tb/l2p_fabric_model.sv b/tb/l2p_fabric_model.sv
--- a/tb/l2p_fabric_model.sv	2026-12-25 01:09:32.109424983 +0000
+++ b/tb/l2p_fabric_model.sv	2026-12-25 01:09:32.113690881 +0000
@@ -102,6 +102,8 @@
     logic [5:0]   fill_key[logic [35:0]];
     logic [3:0][127:0] fill_rows[logic [35:0]];
     longint       fill_beat_cycle[logic [37:0]];
+    longint       fetch_cycles[logic [35:0]][$];
+    longint       last_beat_cycles[logic [35:0]][$];
 
     // Write-backs whose every entry the run has fixed
     logic [3:0][127:0] writeback_rows_expected[logic [35:0]];
@@ -393,8 +395,10 @@
               if (list[i].seq == item.beat[130] && list[i].beats_left > 0) begin
                 fill_beat_cycle[{list[i].segment, item.beat[129:128]}] = cycle;
                 list[i].beats_left--;
-                if (list[i].beats_left == 0)
+                if (list[i].beats_left == 0) begin
+                  last_beat_cycles[list[i].segment].push_back(cycle);
                   list.delete(i);
+                end
                 break;
               end
             fetches[key] = list;
@@ -525,6 +529,7 @@
       fetches[key].push_back(outstanding);
       fetched[segment]        = 1;
       fetch_cycle[segment]    = cycle;
+      fetch_cycles[segment].push_back(cycle);
       fetch_key_seen(segment, beat[135:130]);
 
       // four FILL beats after the controller's latency
diff -ruN a/tb/l2p_ref_model.sv b/tb/l2p_ref_model.sv
--- a/tb/l2p_ref_model.sv	2026-12-25 01:09:32.109194581 +0000
+++ b/tb/l2p_ref_model.sv	2026-12-25 01:09:32.113613426 +0000
@@ -235,6 +235,16 @@
   } lookup_t;
 
   typedef struct {
+    logic [39:0] lba;
+    logic [15:0] tag;
+    longint      accepted;
+    longint      serial;
+    longint      answered;
+    logic [1:0]  status;
+    logic [25:0] ppa;
+  } answer_t;
+
+  typedef struct {
     bit          epoch;
     int          pointer;
     int          handover;
@@ -277,6 +287,10 @@
     // Newest version returned for each entry since the last core reset
     int              returned_version[logic [39:0]];
 
+    // Answered lookups, kept while a run asks for them
+    bit              log_answers;
+    answer_t         answers[$];
+
     function new();
       epoch       = 0;
       pointer     = 0;
@@ -285,6 +299,7 @@
       serial      = 0;
       answered    = 0;
       write_open  = 0;
+      log_answers = 0;
       push_config(0);
     endfunction
 
@@ -565,6 +580,17 @@
       void'(pending[segment].pop_front());
       outstanding--;
       answered++;
+      if (log_answers) begin
+        answer_t answer;
+        answer.lba      = head.lba;
+        answer.tag      = head.tag;
+        answer.accepted = head.accepted;
+        answer.serial   = head.serial;
+        answer.answered = cycle;
+        answer.status   = data[27:26];
+        answer.ppa      = data[25:0];
+        answers.push_back(answer);
+      end
       if (!first_answer_cycle.exists(segment)) begin
         first_answer_cycle[segment] = cycle;
         first_answer_dest[segment]  = int'(data[95:92]);
diff -ruN a/tb/l2p_tb.sv b/tb/l2p_tb.sv
--- a/tb/l2p_tb.sv	2026-12-25 01:09:32.109268750 +0000
+++ b/tb/l2p_tb.sv	2026-12-25 01:09:32.113454589 +0000
@@ -106,6 +106,15 @@
   bit              record_requests  = 0;
   longint          request_cycles[$];
 
+  // map-in waits, and a fabric that holds fab_rq while a map-in beat waits
+  localparam longint MAP_IN_PATIENCE = 64;
+  bit              map_in_offered     = 0;
+  longint          map_in_offered_at  = 0;
+  bit              map_in_rq_low      = 0;
+  longint          map_in_longest     = 0;
+  longint          map_in_longest_any = 0;
+  bit              rq_starve          = 0;
+
   // workload generators
   bit              auto_lookups     = 0;
   bit              auto_updates     = 0;
@@ -283,6 +292,7 @@
       // every lookup accepted before a POINTER write has its request
       if (step1_serial >= 0 && step1_cycle < 0 && model.oldest_open_serial() >= step1_serial)
         step1_cycle = cycle;
+      watch_map_in();
       fabric.clock_edge(cycle, fab_mi_ready === 1'b1, fab_mo_valid === 1'b1, fab_mo_data);
     end
 
@@ -300,9 +310,38 @@
       end
     end
 
-    drive_rq_ready = !rq_hold && random_chance(rq_ready_percent);
+    drive_rq_ready = !rq_hold && !map_in_starves() && random_chance(rq_ready_percent);
   end
 
+  // A beat's wait runs from the first edge that sees it offered on fab_mi
+  // to the edge that transfers it. It counts against fab_rq only if
+  // fab_rq_ready was 0 at one of those edges.
+  function automatic void watch_map_in();
+    longint waited;
+    if (fab_mi_valid !== 1'b1) begin
+      map_in_offered = 0;
+      return;
+    end
+    if (!map_in_offered) begin
+      map_in_offered    = 1;
+      map_in_offered_at = cycle;
+      map_in_rq_low     = 0;
+    end
+    if (fab_rq_ready !== 1'b1)
+      map_in_rq_low = 1;
+    waited = cycle - map_in_offered_at;
+    if (waited > map_in_longest_any)
+      map_in_longest_any = waited;
+    if (map_in_rq_low && waited > map_in_longest)
+      map_in_longest = waited;
+    if (fab_mi_ready === 1'b1)
+      map_in_offered = 0;
+  endfunction
+
+  function automatic bit map_in_starves();
+    return rq_starve && map_in_offered && cycle - map_in_offered_at > MAP_IN_PATIENCE;
+  endfunction
+
   // Inputs change a quarter period after the edge, clear of gated clocks.
   always @(posedge clk) begin
     #(clk_high / 2.0);
@@ -716,6 +755,10 @@
   // empty working set, with the block held in reset until its power-up
   task automatic renew(string what);
     drain(20000, what);
+    start_again();
+  endtask
+
+  task automatic start_again();
     rst_n     = 1'b0;
     reg_rst_n = 1'b0;
     #(40.0);
@@ -4223,6 +4266,557 @@
   endtask
 
   // ==========================================================================
+  // Fills under UPDATEs, map-in against fab_rq, UPDATEs aimed at one slice
+  // ==========================================================================
+
+  // Every held lookup must leave within HELD_BOUND cycles of its
+  // acceptance. A fetch round trip is the owner's delay and its four FILL
+  // beats.
+  localparam int     OWNER_DELAY      = 150;
+  localparam longint FETCH_ROUND_TRIP = OWNER_DELAY + 4;
+  localparam longint HELD_BOUND       = 2 * FETCH_ROUND_TRIP + 200;
+
+  localparam longint SLOW_STREAM      = 40000;
+  localparam int     SLOW_PERIOD      = 100;
+  localparam longint FAST_STREAM      = 10 * FETCH_ROUND_TRIP + 100;
+  localparam int     FAST_PERIOD      = 4;
+  localparam int     LOOKUP_SPACING   = 40;
+  localparam longint HANG_END         = 30000;
+  localparam longint STALL_FROM       = 40;
+  localparam longint STALL_CYCLES     = 2500;
+  localparam longint RATE_FROM        = 800;
+  localparam longint RATE_TO          = 6800;
+  localparam int     RATE_SEGMENTS    = 96;
+  localparam int     RATE_FULL        = 5994;
+  localparam int     RATE_HOT         = 2940;
+  localparam int     RATE_SLICE       = 1;
+
+  typedef struct {
+    longint      offset;
+    bit          update;
+    logic [35:0] segment;
+    logic [3:0]  entry;
+  } scripted_t;
+
+  scripted_t       script[$];
+  string           update_case_only;
+  bit              update_case_started = 0;
+  int              update_serial       = 0;
+  longint          case_start;
+  longint          case_throughs_before;
+
+  function automatic bit update_case_chosen(string name);
+    return update_case_only == "" || update_case_only == name;
+  endfunction
+
+  // Power-up and owners for the case, from a reset if a case ran before
+  task automatic update_case_begin(int bucket_count);
+    if (update_case_started) begin
+      host_queue.delete();
+      drive_host_valid = 1'b0;
+      rq_hold          = 0;
+      rq_starve        = 0;
+      start_again();
+    end
+    update_case_started = 1;
+    standard_setup(bucket_count);
+    model.log_answers = 1;
+    fill_latency(OWNER_DELAY);
+    script.delete();
+    case_throughs_before = fabric.write_throughs_seen;
+    map_in_longest       = 0;
+    map_in_longest_any   = 0;
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Scripted lookups and UPDATEs
+  // ------------------------------------------------------------------------
+
+  function automatic void script_add(longint offset, bit update, logic [35:0] segment, logic [3:0] entry);
+    scripted_t item;
+    int        place;
+    item.offset  = offset;
+    item.update  = update;
+    item.segment = segment;
+    item.entry   = entry;
+    place = script.size();
+    while (place > 0 && script[place - 1].offset > offset)
+      place--;
+    script.insert(place, item);
+  endfunction
+
+  function automatic logic [25:0] next_ppa();
+    update_serial++;
+    return 26'(32'h200_0000 + update_serial);
+  endfunction
+
+  // Four lookups of the segment, then eight UPDATEs of entries 0 to 7 one
+  // every three cycles
+  function automatic void script_fill_start(logic [35:0] segment, longint lookups_at, longint updates_at);
+    int entries[4] = '{0, 1, 8, 9};
+    for (int n = 0; n < 4; n++)
+      script_add(lookups_at + n, 0, segment, 4'(entries[n]));
+    for (int k = 0; k < 8; k++)
+      script_add(updates_at + 3 * k, 1, segment, 4'(k));
+  endfunction
+
+  // UPDATEs of entries 8 to 15 and 0 to 7 in turn
+  function automatic void script_stream(logic [35:0] segment, longint from, longint length, int period);
+    int n;
+    n = 0;
+    for (longint offset = from; offset < from + length; offset += period) begin
+      script_add(offset, 1, segment, 4'((8 + n) % 16));
+      n++;
+    end
+  endfunction
+
+  function automatic void script_lookups(logic [35:0] segment, longint from, longint to, int spacing);
+    for (longint offset = from; offset < to; offset += spacing)
+      script_add(offset, 0, segment, 4'(random_below(16)));
+  endfunction
+
+  // Plays the script with its offset 0 in the next cycle, cycle 0 of the case
+  task automatic play_script();
+    int next;
+    case_start = cycle + 1;
+    next       = 0;
+    while (next < script.size()) begin
+      while (next < script.size() && script[next].offset <= cycle + 1 - case_start) begin
+        if (script[next].update)
+          fabric.send_update(script[next].segment, script[next].entry, next_ppa(), cycle);
+        else
+          push_lookup(script[next].segment, script[next].entry);
+        next++;
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic wait_case_cycle(longint offset);
+    while (cycle + 1 - case_start < offset)
+      @(negedge clk);
+  endtask
+
+  // Waits until every lookup is answered or the limit is reached, with no
+  // verdict of its own, since the case judges the waits
+  task automatic wait_all_answered(longint limit);
+    int guard;
+    guard = 0;
+    while (guard < limit && (host_queue.size() > 0 || host_lk_valid || model.outstanding > 0)) begin
+      @(negedge clk);
+      guard++;
+    end
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Versions of an entry
+  // ------------------------------------------------------------------------
+
+  // Version 0 is the starting word and version i the i-th UPDATE of the
+  // entry in transfer order.
+  function automatic int version_count(logic [35:0] segment, logic [3:0] entry);
+    logic [39:0] key;
+    key = {segment, entry};
+    return model.history.exists(key) ? model.history[key].size() : 0;
+  endfunction
+
+  function automatic longint version_cycle(logic [35:0] segment, logic [3:0] entry, int version);
+    if (version == 0)
+      return -1;
+    return model.history[{segment, entry}][version - 1].cycle;
+  endfunction
+
+  function automatic logic [31:0] version_word(logic [35:0] segment, logic [3:0] entry, int version);
+    if (version == 0)
+      return model.initial_word(segment, entry);
+    return model.history[{segment, entry}][version - 1].word;
+  endfunction
+
+  function automatic int version_of_answer(logic [35:0] segment, logic [3:0] entry, logic [1:0] status,
+                                           logic [25:0] ppa);
+    logic [1:0]  version_status;
+    logic [25:0] version_ppa;
+    for (int version = version_count(segment, entry); version >= 0; version--) begin
+      ecc_decode(version_word(segment, entry, version), version_status, version_ppa);
+      if (version_status == status && version_ppa == ppa)
+        return version;
+    end
+    return -1;
+  endfunction
+
+  // A held lookup returns the entry as changed by every UPDATE that reached
+  // the slice ahead of it, or a newer UPDATE transferred before the FILL
+  // beat of the entry's row in the fill that completed. An UPDATE within 16
+  // cycles of the lookup may have reached the slice on either side.
+  // Release 1.3 may apply an UPDATE at once, ahead of the held entries of
+  // its segment, so a held lookup may return any UPDATE of its entry sent
+  // before its answer (Holt-L2P interface, Section 10).
+  function automatic bit held_value_allowed(logic [35:0] segment, logic [3:0] entry, longint accepted,
+                                            longint answered, int version, output int oldest);
+    longint row_beat;
+    longint sent;
+    row_beat = beat_cycle(segment, entry[3:2]);
+    oldest   = 0;
+    for (int candidate = 1; candidate <= version_count(segment, entry); candidate++)
+      if (version_cycle(segment, entry, candidate) <= accepted - VISIBLE_AFTER)
+        oldest = candidate;
+    if (version < oldest)
+      return 0;
+    if (version == oldest)
+      return 1;
+    sent = version_cycle(segment, entry, version);
+    return sent < accepted + VISIBLE_AFTER || (row_beat >= 0 && sent < row_beat) || sent < answered;
+  endfunction
+
+  // ------------------------------------------------------------------------
+  // Verdicts
+  // ------------------------------------------------------------------------
+
+  // Every lookup of the segments within HELD_BOUND of its acceptance, since
+  // one that comes after the fill can still be held behind UPDATEs, and
+  // each one accepted before the fill with a value that it may return
+  function automatic void judge_held(string what, logic [35:0] segments[$]);
+    logic [35:0] segment;
+    answer_t     answer;
+    lookup_t     waiting[$];
+    longint      filled;
+    longint      waited;
+    longint      longest;
+    longint      worst_accepted;
+    int          lookups;
+    int          held;
+    int          answered;
+    int          late;
+    int          within_hang;
+    int          version;
+    int          oldest;
+    int          fetches;
+    foreach (segments[s]) begin
+      segment = segments[s];
+      fetches = fabric.fetch_cycles.exists(segment) ? fabric.fetch_cycles[segment].size() : 0;
+      filled  = -1;
+      if (fabric.last_beat_cycles.exists(segment) && fabric.last_beat_cycles[segment].size() > 0)
+        filled = fabric.last_beat_cycles[segment][fabric.last_beat_cycles[segment].size() - 1];
+      lookups        = 0;
+      held           = 0;
+      answered       = 0;
+      late           = 0;
+      within_hang    = 0;
+      longest        = 0;
+      worst_accepted = -1;
+      for (int i = 0; i < model.answers.size(); i++) begin
+        answer = model.answers[i];
+        if (answer.lba[39:4] != segment)
+          continue;
+        lookups++;
+        answered++;
+        waited = answer.answered - answer.accepted;
+        if (waited <= HANG_END)
+          within_hang++;
+        if (waited > longest) begin
+          longest        = waited;
+          worst_accepted = answer.accepted;
+        end
+        if (waited > HELD_BOUND)
+          late++;
+        if (filled >= 0 && answer.accepted >= filled)
+          continue;
+        held++;
+        version = version_of_answer(segment, answer.lba[3:0], answer.status, answer.ppa);
+        if (!held_value_allowed(segment, answer.lba[3:0], answer.accepted, answer.answered, version, oldest))
+          fail($sformatf("%s: held lookup lba %h accepted at case cycle %0d returned version %0d of its entry, expected version %0d or a newer one sent before its answer or its row's FILL beat at case cycle %0d",
+                         what, answer.lba, answer.accepted - case_start, version, oldest,
+                         beat_cycle(segment, answer.lba[3:2]) - case_start));
+      end
+      if (model.pending.exists(segment)) begin
+        waiting = model.pending[segment];
+        foreach (waiting[k]) begin
+          lookups++;
+          held++;
+          late++;
+          waited = cycle - waiting[k].accepted;
+          if (waited > longest) begin
+            longest        = waited;
+            worst_accepted = waiting[k].accepted;
+          end
+        end
+      end
+      $display("update_bound: %s: segment %h, %0d lookups (%0d before the fill), %0d answered, %0d within %0d cycles, longest wait %0d cycles (%0d round trips, bound %0d)",
+               what, segment, lookups, held, answered, within_hang, HANG_END, longest,
+               longest / FETCH_ROUND_TRIP, HELD_BOUND);
+      $display("update_bound: %s: segment %h, %0d FETCHes, last fill complete at case cycle %0d, %0d UPDATEs, %0d WRITE_THROUGHs in the case",
+               what, segment, fetches, (filled >= 0) ? filled - case_start : -1, updates_of(segment),
+               fabric.write_throughs_seen - case_throughs_before);
+      if (held == 0)
+        fail($sformatf("%s: case not reached, no lookup of segment %h accepted before its fill", what, segment));
+      if (late > 0)
+        fail($sformatf("%s: %0d of %0d lookups of segment %h answered after %0d cycles or never (%0d unanswered), the longest wait %0d cycles for one accepted at case cycle %0d",
+                       what, late, lookups, segment, HELD_BOUND, lookups - answered, longest,
+                       worst_accepted - case_start));
+    end
+  endfunction
+
+  function automatic int updates_of(logic [35:0] segment);
+    int count;
+    count = 0;
+    for (int e = 0; e < 16; e++)
+      for (int v = 1; v <= version_count(segment, 4'(e)); v++)
+        if (version_cycle(segment, 4'(e), v) >= case_start)
+          count++;
+    return count;
+  endfunction
+
+  // Once traffic stops, every entry returns its newest UPDATE, a flush
+  // writes back those values, and every owner's map holds them.
+  task automatic judge_final_map(string what, logic [35:0] segments[$]);
+    logic [3:0][127:0] rows;
+    drain(20000, what);
+    foreach (segments[s])
+      for (int e = 0; e < 16; e++)
+        push_expected(segments[s], 4'(e), model.latest_word(segments[s], 4'(e)), {what, ", newest UPDATE"});
+    drain(4000, what);
+    foreach (segments[s]) begin
+      for (int e = 0; e < 16; e++)
+        rows[e / 4][32 * (e % 4) +: 32] = model.latest_word(segments[s], 4'(e));
+      fabric.expect_writeback(segments[s], rows, {what, ", flush"});
+    end
+    flush_and_wait(what);
+    drain(4000, what);
+    if (fabric.audit() == 0)
+      $display("update_bound: %s: every entry's newest UPDATE held by its owner after the flush", what);
+    foreach (segments[s]) begin
+      void'(fabric.writeback_rows_expected.delete(segments[s]));
+      void'(fabric.writeback_case.delete(segments[s]));
+    end
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Case 1: a missing segment under UPDATEs
+  // ------------------------------------------------------------------------
+
+  // Four lookups of S, eight UPDATEs that fill the held-UPDATE buffer, then
+  // one UPDATE of S every 100 cycles for 40,000 cycles
+  task automatic bound_slow_stream();
+    string       what;
+    logic [35:0] segments[$];
+    what = "case 1";
+    update_case_begin(8);
+    segments.push_back(segment_in(0, 3000));
+    script_fill_start(segments[0], 0, 20);
+    script_stream(segments[0], 45, SLOW_STREAM, SLOW_PERIOD);
+    play_script();
+    wait_all_answered(4 * FETCH_ROUND_TRIP + 2000);
+    judge_held(what, segments);
+    judge_final_map(what, segments);
+  endtask
+
+  // The same start, then one UPDATE every four cycles over ten round trips,
+  // with a lookup of S every 40 cycles
+  task automatic bound_fast_stream();
+    string       what;
+    logic [35:0] segments[$];
+    what = "case 1b";
+    update_case_begin(8);
+    segments.push_back(segment_in(0, 3010));
+    script_fill_start(segments[0], 0, 20);
+    script_stream(segments[0], 45, FAST_STREAM, FAST_PERIOD);
+    script_lookups(segments[0], 60, 45 + FAST_STREAM, LOOKUP_SPACING);
+    play_script();
+    wait_all_answered(4 * FETCH_ROUND_TRIP + 2000);
+    judge_held(what, segments);
+    judge_final_map(what, segments);
+  endtask
+
+  // S and S2 of one slice, both missing, share the held-UPDATE buffer and
+  // take UPDATEs in turn, together one every four cycles
+  task automatic bound_two_segments();
+    string       what;
+    logic [35:0] segments[$];
+    int          n;
+    what = "case 1c";
+    update_case_begin(8);
+    segments.push_back(segment_in(0, 3020));
+    segments.push_back(segment_in(4, 3021));
+    script_fill_start(segments[0], 0, 20);
+    script_fill_start(segments[1], 4, 21);
+    n = 0;
+    for (longint offset = 45; offset < 45 + FAST_STREAM; offset += FAST_PERIOD) begin
+      script_add(offset, 1, segments[n % 2], 4'((8 + n / 2) % 16));
+      n++;
+    end
+    script_lookups(segments[0], 60, 45 + FAST_STREAM, LOOKUP_SPACING);
+    script_lookups(segments[1], 80, 45 + FAST_STREAM, LOOKUP_SPACING);
+    play_script();
+    wait_all_answered(4 * FETCH_ROUND_TRIP + 2000);
+    judge_held(what, segments);
+    judge_final_map(what, segments);
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Case 2: map-in while fab_rq is held
+  // ------------------------------------------------------------------------
+
+  // 24 lookups and eight UPDATEs of S in slice 0, fab_rq held for 2,500
+  // cycles, ten more UPDATEs of S while its list replays, and misses in
+  // the other slices whose fills come during the stall. The misses start
+  // with the ten UPDATEs, since the 1.1 top takes no lookup once one of
+  // them waits in its map-in buffer. After the 2,500 cycles the fabric
+  // holds fab_rq while a map-in beat has waited over 64 cycles.
+  task automatic bound_map_in();
+    string       what;
+    logic [35:0] segments[$];
+    logic [35:0] others[$];
+    int          lookups;
+    bit          hung;
+    what = "case 2";
+    update_case_begin(8);
+    segments.push_back(segment_in(0, 3100));
+    for (int i = 1; i < 4; i++)
+      for (int k = 0; k < 2; k++)
+        others.push_back(segment_in(i + 4 * k, 3110 + 2 * i + k));
+    for (int n = 0; n < 24; n++)
+      script_add(n, 0, segments[0], 4'(n % 16));
+    for (int k = 0; k < 8; k++)
+      script_add(20 + 2 * k, 1, segments[0], 4'(k));
+    for (int k = 0; k < 10; k++)
+      script_add(290 + 3 * k, 1, segments[0], 4'((8 + k) % 16));
+    foreach (others[i])
+      script_add(291 + i, 0, others[i], 4'(i));
+    fork
+      play_script();
+      begin
+        wait_case_cycle(STALL_FROM);
+        rq_hold = 1;
+        wait_case_cycle(STALL_FROM + STALL_CYCLES);
+        rq_starve = 1;
+        rq_hold   = 0;
+      end
+    join
+    lookups = 24 + others.size();
+    foreach (others[i])
+      if (!fabric.fetch_cycles.exists(others[i]) ||
+          fabric.fetch_cycles[others[i]][0] + OWNER_DELAY >= case_start + STALL_FROM + STALL_CYCLES)
+        fail($sformatf("%s: case not reached, segment %h of slice %0d not fetched early enough for its fill to come during the stall",
+                       what, others[i], slice_of(others[i])));
+    while (cycle + 1 - case_start < HANG_END &&
+           (host_queue.size() > 0 || host_lk_valid || model.outstanding > 0 || fabric.queued_total() > 0))
+      @(negedge clk);
+    hung = model.outstanding > 0 || host_queue.size() > 0 || host_lk_valid;
+    $display("update_bound: %s: longest map-in wait with fab_rq_ready 0 during it %0d cycles (limit %0d), longest of any beat %0d cycles",
+             what, map_in_longest, MAP_IN_PATIENCE, map_in_longest_any);
+    $display("update_bound: %s: %0d of %0d lookups answered by case cycle %0d, %0d map-in beats waiting, fab_mi_ready %b, fab_rq_valid %b",
+             what, lookups - model.outstanding - host_queue.size() - int'(host_lk_valid), lookups, cycle + 1 - case_start,
+             fabric.queued_total(), fab_mi_ready, fab_rq_valid);
+    if (map_in_longest > MAP_IN_PATIENCE)
+      fail($sformatf("%s: a map-in beat waited %0d cycles on fab_mi with fab_rq_ready 0, the limit is %0d", what,
+                     map_in_longest, MAP_IN_PATIENCE));
+    if (hung) begin
+      fail($sformatf("%s: %0d of %0d lookups unanswered at case cycle %0d, the block has stopped", what,
+                     model.outstanding + host_queue.size() + int'(host_lk_valid), lookups, cycle + 1 - case_start));
+      return;
+    end
+    rq_starve = 0;
+    foreach (others[i])
+      segments.push_back(others[i]);
+    judge_final_map(what, segments);
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Case 3: UPDATEs aimed at one slice
+  // ------------------------------------------------------------------------
+
+  // 96 cached segments, 24 in each slice, a lookup offered in every cycle,
+  // and UPDATEs of slice 1 by the kind: 0 eight back to back and then one
+  // every fourth cycle, 1 at random one in five cycles, 2 one every fourth
+  // cycle with every lookup on one segment of the slice
+  task automatic rate_case(string what, int kind, int seed, int least);
+    logic [35:0] segments[$];
+    logic [35:0] own_slice[$];
+    logic [35:0] hot;
+    longint      lookups_before;
+    longint      updates_before;
+    longint      lookups;
+    longint      updates;
+    int          offered;
+    if (kind == 1)
+      random_seed(seed);
+    update_case_begin(16);
+    foreach (buckets[i])
+      for (int k = 0; k < RATE_SEGMENTS / 16; k++)
+        segments.push_back(segment_in(i, 3200 + 16 * i + k));
+    warm(segments);
+    foreach (segments[i])
+      if (slice_of(segments[i]) == RATE_SLICE)
+        own_slice.push_back(segments[i]);
+    hot = own_slice[0];
+    if (kind == 2) begin
+      resident.push_back(hot);
+      own_slice.delete(0);
+    end else begin
+      resident = segments;
+    end
+    update_targets     = own_slice;
+    sequential_percent = 0;
+    host_gap_percent   = 0;
+
+    // lookups from case cycle 0, measured over cycles 800 to 6,800
+    case_start   = cycle + 1;
+    auto_lookups = 1;
+    offered      = 0;
+    for (longint t = 0; t < RATE_TO; t++) begin
+      if (t == RATE_FROM) begin
+        lookups_before = lookups_accepted;
+        updates_before = fabric.updates_delivered;
+      end
+      if ((kind == 0 && (t < 8 || t % 4 == 0)) || (kind == 1 && random_chance(20)) || (kind == 2 && t % 4 == 0)) begin
+        generate_update();
+        if (t >= RATE_FROM)
+          offered++;
+      end
+      @(negedge clk);
+    end
+    lookups      = lookups_accepted - lookups_before;
+    updates      = fabric.updates_delivered - updates_before;
+    auto_lookups = 0;
+    $display("update_bound: %s: %0d lookups and %0d UPDATEs (%0d sent) in %0d cycles (%0d.%03d lookups a cycle, at least %0d needed)",
+             what, lookups, updates, offered, RATE_TO - RATE_FROM, lookups / (RATE_TO - RATE_FROM),
+             (1000 * lookups / (RATE_TO - RATE_FROM)) % 1000, least);
+    if (lookups < least)
+      fail($sformatf("%s: %0d lookups accepted in cycles %0d to %0d, at least %0d needed", what, lookups, RATE_FROM,
+                     RATE_TO, least));
+
+    // The lookups must not gain their rate by leaving UPDATEs waiting.
+    if (updates + 8 < offered)
+      fail($sformatf("%s: %0d UPDATEs taken in cycles %0d to %0d of %0d sent, so the backlog grew by more than 8",
+                     what, updates, RATE_FROM, RATE_TO, offered));
+    host_queue.delete();
+    final_audit(what);
+  endtask
+
+  task automatic run_update_bound();
+    int seed;
+    if (!$value$plusargs("update_case=%s", update_case_only))
+      update_case_only = "";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (update_case_chosen("1"))
+      bound_slow_stream();
+    if (update_case_chosen("1b"))
+      bound_fast_stream();
+    if (update_case_chosen("1c"))
+      bound_two_segments();
+    if (update_case_chosen("2"))
+      bound_map_in();
+    if (update_case_chosen("3a"))
+      rate_case("case 3a", 0, 0, RATE_FULL);
+    if (update_case_chosen("3b"))
+      for (int run = 0; run < 4; run++)
+        rate_case($sformatf("case 3b run %0d, seed %0d", run + 1, 1000 * seed + run), 1, 1000 * seed + run, RATE_FULL);
+    if (update_case_chosen("3c"))
+      rate_case("case 3c", 2, 0, RATE_HOT);
+  endtask
+
+  // ==========================================================================
   // Run selection, watchdog and verdict
   // ==========================================================================
 
@@ -4265,6 +4859,7 @@
       "full":           run_full();
       "eco_merge":      run_eco_merge();
       "drain":          run_drain();
+      "update_bound":   run_update_bound();
       default:          fail($sformatf("unknown run %s", test_name));
     endcase
 
@@ -4287,10 +4882,11 @@
 
   // Watchdog
   // The rebalance run also holds the drain cases, which start again from
-  // power-up, so it gets the time of both.
+  // power-up, so it gets the time of both. The update_bound run holds a
+  // 40,000-cycle stream, a 30,000-cycle stall and six rate cases.
   initial begin
     #(1.0);
-    #(test_name == "rebalance" ? 125000.0 : 60000.0);
+    #(test_name == "rebalance" ? 125000.0 : test_name == "update_bound" ? 250000.0 : 60000.0);
     $display("BENCH FAIL watchdog: run %s still going at cycle %0d", test_name, cycle);
     $error("watchdog");
     $finish;
