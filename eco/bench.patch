diff -ruN a/tb/l2p_fabric_model.sv b/tb/l2p_fabric_model.sv
--- a/tb/l2p_fabric_model.sv
+++ b/tb/l2p_fabric_model.sv
@@ -79,6 +79,7 @@
     bit           spurious_fills;
     int           echo_held;
     int           sync_hold_at;
+    int           fill_beat_gap;
 
     // Counts
     longint       updates_delivered;
@@ -93,6 +94,14 @@
     longint       fetch_cycle[logic [35:0]];
     longint       write_through_cycle[logic [65:0]];
     longint       sync_cycle[CONTROLLERS];
+    longint       fetches_of[logic [35:0]];
+    logic [5:0]   fill_key[logic [35:0]];
+    logic [3:0][127:0] fill_rows[logic [35:0]];
+    longint       fill_beat_cycle[logic [37:0]];
+
+    // Write-backs whose every entry the run has fixed
+    logic [3:0][127:0] writeback_rows_expected[logic [35:0]];
+    string        writeback_case[logic [35:0]];
 
     function new();
       sync_index        = CONTROLLERS;
@@ -112,6 +121,7 @@
       spurious_fills    = 0;
       echo_held         = -1;
       sync_hold_at      = -1;
+      fill_beat_gap     = 0;
       updates_delivered = 0;
       fills_delivered   = 0;
       fetches_seen      = 0;
@@ -369,6 +379,7 @@
             list = fetches[key];
             foreach (list[i])
               if (list[i].seq == item.beat[130] && list[i].beats_left > 0) begin
+                fill_beat_cycle[{list[i].segment, item.beat[129:128]}] = cycle;
                 list[i].beats_left--;
                 if (list[i].beats_left == 0)
                   list.delete(i);
@@ -502,6 +513,7 @@
       fetches[key].push_back(outstanding);
       fetched[segment]        = 1;
       fetch_cycle[segment]    = cycle;
+      fetch_key_seen(segment, beat[135:130]);
 
       // four FILL beats after the controller's latency
       latency = latency_min + int'(random_below(latency_max - latency_min + 1));
@@ -512,10 +524,21 @@
         send_fill(target, segment, beat[135:131], beat[130], 1, cycle + latency);
     endfunction
 
+    function void fetch_key_seen(logic [35:0] segment, logic [5:0] key);
+      if (!fetches_of.exists(segment))
+        fetches_of[segment] = 0;
+      fetches_of[segment]++;
+      fill_key[segment] = key;
+      for (int row = 0; row < 4; row++)
+        void'(fill_beat_cycle.delete({segment, 2'(row)}));
+    endfunction
+
     // Spurious fills carry inverted words, so a beat that is taken shows.
+    // A set gap spaces the rows of one fill, so UPDATEs can meet beats in flight.
     function void send_fill(int target, logic [35:0] segment, logic [4:0] slice_slot, logic seq, bit spurious,
                             longint ready_cycle);
-      logic [143:0] fill;
+      logic [143:0]      fill;
+      logic [3:0][127:0] rows;
       for (int row = 0; row < 4; row++) begin
         fill          = '0;
         fill[143:140] = BEAT_FILL;
@@ -526,8 +549,16 @@
         for (int k = 0; k < 4; k++)
           fill[32*k +: 32] = spurious ? ~read_word(target, segment, 4'(4 * row + k))
                                       : read_word(target, segment, 4'(4 * row + k));
-        enqueue(target, fill, ready_cycle);
+        rows[row] = fill[127:0];
+        enqueue(target, fill, ready_cycle + longint'(row * fill_beat_gap));
       end
+      if (!spurious)
+        fill_rows[segment] = rows;
+    endfunction
+
+    function void expect_writeback(logic [35:0] segment, logic [3:0][127:0] rows, string what);
+      writeback_rows_expected[segment] = rows;
+      writeback_case[segment]          = what;
     endfunction
 
     function void writeback_done(longint cycle);
@@ -536,6 +567,17 @@
       int          bucket;
       bucket = bucket_of(writeback_segment);
       writeback_cycle[writeback_segment] = cycle;
+      if (writeback_rows_expected.exists(writeback_segment)) begin
+        for (int entry = 0; entry < 16; entry++) begin
+          word = writeback_rows[entry / 4][32 * (entry % 4) +: 32];
+          if (word != writeback_rows_expected[writeback_segment][entry / 4][32 * (entry % 4) +: 32])
+            fail($sformatf("%s: stale write-back of segment %h entry %0d carries %h, expected %h",
+                           writeback_case[writeback_segment], writeback_segment, entry, word,
+                           writeback_rows_expected[writeback_segment][entry / 4][32 * (entry % 4) +: 32]));
+        end
+        writeback_rows_expected.delete(writeback_segment);
+        writeback_case.delete(writeback_segment);
+      end
       for (int entry = 0; entry < 16; entry++) begin
         word = writeback_rows[entry / 4][32 * (entry % 4) +: 32];
         if (!model.written_word_allowed(writeback_segment, 4'(entry), word, cycle))
diff -ruN a/tb/l2p_fill_probe.sv b/tb/l2p_fill_probe.sv
--- a/tb/l2p_fill_probe.sv
+++ b/tb/l2p_fill_probe.sv
@@ -0,0 +1,126 @@
+// ============================================================================
+// l2p_fill_probe.sv : fill latency check at the data SRAM pins
+// ============================================================================
+
+`timescale 1ns / 1ps
+
+module l2p_fill_probe (
+  input  logic                clk,
+  input  logic                rst_n,
+  input  logic [1:0]          slice_id,
+  input  logic                mi_valid,
+  input  logic [143:0]        mi_data,
+  input  logic [7:0]          ram_ce,
+  input  logic [7:0]          ram_we,
+  input  logic [7:0][7:0]     ram_addr,
+  input  logic [7:0][127:0]   ram_wdata
+);
+
+  import l2p_ref_pkg::*;
+
+  localparam int DEPTH = FILL_LATENCY + 2;
+
+  // FILL beats seen at the slice pins, newest first
+  logic [DEPTH-1:0]           beat_seen;
+  logic [DEPTH-1:0][143:0]    beat_data;
+  int                         quiet_edges;
+
+  initial begin
+    beat_seen   = '0;
+    beat_data   = '0;
+    quiet_edges = 0;
+  end
+
+  function automatic int lanes_equal(logic [127:0] first, logic [127:0] second);
+    int count;
+    count = 0;
+    for (int lane = 0; lane < 4; lane++)
+      if (first[32*lane +: 32] == second[32*lane +: 32])
+        count++;
+    return count;
+  endfunction
+
+  // The beat seen at edge E left the top's stage register at edge E-1, so a
+  // latency of 3 puts its write at the SRAM pins at edge E+2.
+  always @(posedge clk) begin
+    logic [7:0]   key;
+    logic [7:0]   address;
+    bit           written;
+    int           way;
+    logic [127:0] wdata;
+    logic [127:0] expected;
+    logic [3:0]   lanes;
+
+    fill_probe_built = 1;
+    beat_seen        = {beat_seen[DEPTH-2:0], (rst_n === 1'b1 && mi_valid === 1'b1 && mi_data[143:140] == BEAT_FILL)};
+    beat_data        = {beat_data[DEPTH-2:0], mi_data};
+    quiet_edges      = (rst_n === 1'b1) ? quiet_edges + 1 : 0;
+
+    // beat presented three cycles ago
+    if (beat_seen[FILL_LATENCY - 1]) begin
+      key     = {slice_id, beat_data[FILL_LATENCY - 1][133:128]};
+      address = fill_row_address.exists(key) ? fill_row_address[key] : {6'd0, key[1:0]};
+      written = 0;
+      way     = -1;
+      wdata   = '0;
+      for (int w = 0; w < 8; w++)
+        if (ram_ce[w] === 1'b1 && ram_we[w] === 1'b1 && ram_addr[w][1:0] == address[1:0] &&
+            (!fill_row_address.exists(key) || ram_addr[w] == address)) begin
+          written = 1;
+          way     = w;
+          wdata   = ram_wdata[w];
+        end
+      if (written)
+        fill_rows_on_time++;
+      if (fill_row_expected.exists(key)) begin
+        expected = fill_row_expected[key];
+        lanes    = fill_row_lanes[key];
+        fill_rows_judged++;
+        if (!written)
+          fail($sformatf("%s: slice %0d slot %0d row %0d not written to address %h at the data SRAM pins %0d cycles after its beat",
+                         fill_row_case[key], slice_id, key[5:3], key[1:0], address, FILL_LATENCY));
+        else
+          for (int lane = 0; lane < 4; lane++)
+            if (lanes[lane] && wdata[32*lane +: 32] != expected[32*lane +: 32])
+              fail($sformatf("%s: slice %0d slot %0d row %0d lane %0d written to way %0d as %h, expected %h",
+                             fill_row_case[key], slice_id, key[5:3], key[1:0], lane, way,
+                             wdata[32*lane +: 32], expected[32*lane +: 32]));
+        fill_row_expected.delete(key);
+        fill_row_address.delete(key);
+        fill_row_lanes.delete(key);
+        fill_row_case.delete(key);
+      end
+    end
+
+    // A row that carries a beat's payload one cycle early or late, with no
+    // write of it at its own edge, is a fill latency other than 3.
+    if (quiet_edges > DEPTH)
+      for (int w = 0; w < 8; w++)
+        if (ram_ce[w] === 1'b1 && ram_we[w] === 1'b1)
+          for (int age = FILL_LATENCY - 2; age <= FILL_LATENCY; age += 2)
+            if (beat_seen[age] && ram_addr[w][1:0] == beat_data[age][129:128] &&
+                lanes_equal(ram_wdata[w], beat_data[age][127:0]) >= 3 &&
+                !(beat_seen[FILL_LATENCY - 1] && beat_data[FILL_LATENCY - 1] == beat_data[age]))
+              fail($sformatf("slice %0d row %0d reached the data SRAM pins %0d cycles after its FILL beat, not %0d",
+                             slice_id, beat_data[age][129:128], age + 1, FILL_LATENCY));
+  end
+
+endmodule
+
+bind l2p_slice l2p_fill_probe u_fill_probe (
+  .clk       (clk),
+  .rst_n     (rst_n),
+  .slice_id  (slice_id),
+  .mi_valid  (mi_valid),
+  .mi_data   (mi_data),
+  .ram_ce    ({g_way[7].u_data_ram.ce, g_way[6].u_data_ram.ce, g_way[5].u_data_ram.ce, g_way[4].u_data_ram.ce,
+               g_way[3].u_data_ram.ce, g_way[2].u_data_ram.ce, g_way[1].u_data_ram.ce, g_way[0].u_data_ram.ce}),
+  .ram_we    ({g_way[7].u_data_ram.we, g_way[6].u_data_ram.we, g_way[5].u_data_ram.we, g_way[4].u_data_ram.we,
+               g_way[3].u_data_ram.we, g_way[2].u_data_ram.we, g_way[1].u_data_ram.we, g_way[0].u_data_ram.we}),
+  .ram_addr  ({g_way[7].u_data_ram.addr, g_way[6].u_data_ram.addr, g_way[5].u_data_ram.addr,
+               g_way[4].u_data_ram.addr, g_way[3].u_data_ram.addr, g_way[2].u_data_ram.addr,
+               g_way[1].u_data_ram.addr, g_way[0].u_data_ram.addr}),
+  .ram_wdata ({g_way[7].u_data_ram.wdata, g_way[6].u_data_ram.wdata, g_way[5].u_data_ram.wdata,
+               g_way[4].u_data_ram.wdata, g_way[3].u_data_ram.wdata, g_way[2].u_data_ram.wdata,
+               g_way[1].u_data_ram.wdata, g_way[0].u_data_ram.wdata})
+);
diff -ruN a/tb/l2p_ref_model.sv b/tb/l2p_ref_model.sv
--- a/tb/l2p_ref_model.sv
+++ b/tb/l2p_ref_model.sv
@@ -56,6 +56,32 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Fill rows at the data SRAM pins
+  // --------------------------------------------------------------------------
+
+  // The fill latency check, where it is built, judges every FILL beat that a
+  // run names here by {slice, slot, seq, beat}: its row must reach the data
+  // SRAM pins exactly 3 cycles after the beat reaches the slice pins, at the
+  // named address and with the lanes that the run has fixed.
+  localparam int FILL_LATENCY = 3;
+
+  bit           fill_probe_built;
+  longint       fill_rows_judged;
+  longint       fill_rows_on_time;
+  logic [127:0] fill_row_expected[logic [7:0]];
+  logic [7:0]   fill_row_address[logic [7:0]];
+  logic [3:0]   fill_row_lanes[logic [7:0]];
+  string        fill_row_case[logic [7:0]];
+
+  function automatic void expect_fill_row(logic [5:0] key, logic [7:0] address, logic [127:0] data,
+                                          logic [3:0] lanes, string what);
+    fill_row_expected[{key, address[1:0]}] = data;
+    fill_row_address[{key, address[1:0]}]  = address;
+    fill_row_lanes[{key, address[1:0]}]    = lanes;
+    fill_row_case[{key, address[1:0]}]     = what;
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Random numbers
   // --------------------------------------------------------------------------
 
@@ -244,6 +270,13 @@
     longint          serial;
     longint          answered;
 
+    // Values fixed by a directed case, by LBA and tag
+    logic [31:0]     expected_word[logic [55:0]];
+    string           expected_case[logic [55:0]];
+
+    // Newest version returned for each entry since the last core reset
+    int              returned_version[logic [39:0]];
+
     function new();
       epoch       = 0;
       pointer     = 0;
@@ -410,6 +443,50 @@
       return 0;
     endfunction
 
+    // Lookups of one entry never return an older value after a newer one.
+    // Versions are the starting word and then each UPDATE in transfer order,
+    // and a value that two versions share is taken as the oldest that fits.
+    function void check_version_order(logic [35:0] segment, logic [3:0] entry, logic [1:0] status,
+                                      logic [25:0] ppa, longint now);
+      logic [39:0]    key;
+      logic [1:0]     version_status;
+      logic [25:0]    version_ppa;
+      int             floor;
+      int             found;
+      int             older;
+      entry_version_t versions[$];
+      key   = {segment, entry};
+      floor = returned_version.exists(key) ? returned_version[key] : 0;
+      found = -1;
+      older = -1;
+      if (history.exists(key))
+        versions = history[key];
+      for (int i = 0; i <= versions.size() && found < 0; i++) begin
+        if (i == 0)
+          ecc_decode(initial_word(segment, entry), version_status, version_ppa);
+        else if (versions[i - 1].cycle <= now)
+          ecc_decode(versions[i - 1].word, version_status, version_ppa);
+        else
+          break;
+        if (version_status == status && version_ppa == ppa) begin
+          if (i >= floor)
+            found = i;
+          else
+            older = i;
+        end
+      end
+      if (found >= 0)
+        returned_version[key] = found;
+      else if (older >= 0)
+        fail($sformatf("lookup of segment %h entry %0d returned version %0d after version %0d", segment, entry,
+                       older, floor));
+    endfunction
+
+    function void expect_lookup(logic [39:0] lba, logic [15:0] tag, logic [31:0] word, string what);
+      expected_word[{lba, tag}] = word;
+      expected_case[{lba, tag}] = what;
+    endfunction
+
     // A written-back entry holds some value that the entry has had.
     function bit written_word_allowed(logic [35:0] segment, logic [3:0] entry, logic [31:0] word, longint now);
       logic [39:0] key;
@@ -491,6 +568,18 @@
       if (!lookup_value_allowed(segment, head.lba[3:0], head.accepted, cycle, data[27:26], data[25:0]))
         fail($sformatf("request lba %h tag %h: status %0d ppa %h, expected status/ppa of %h",
                        head.lba, head.tag, data[27:26], data[25:0], latest_word(segment, head.lba[3:0])));
+      check_version_order(segment, head.lba[3:0], data[27:26], data[25:0], cycle);
+      if (expected_word.exists({head.lba, head.tag})) begin
+        logic [1:0]  expected_status;
+        logic [25:0] expected_ppa;
+        ecc_decode(expected_word[{head.lba, head.tag}], expected_status, expected_ppa);
+        if (data[27:26] != expected_status || data[25:0] != expected_ppa)
+          fail($sformatf("%s: lookup lba %h tag %h returned status %0d ppa %h, expected status %0d ppa %h",
+                         expected_case[{head.lba, head.tag}], head.lba, head.tag, data[27:26], data[25:0],
+                         expected_status, expected_ppa));
+        expected_word.delete({head.lba, head.tag});
+        expected_case.delete({head.lba, head.tag});
+      end
       return first_valid - head.accepted;
     endfunction
 
@@ -498,6 +587,7 @@
     function void drop_outstanding();
       pending.delete();
       outstanding = 0;
+      returned_version.delete();
     endfunction
 
   endclass
diff -ruN a/tb/l2p_tb.f b/tb/l2p_tb.f
--- a/tb/l2p_tb.f
+++ b/tb/l2p_tb.f
@@ -8,3 +8,4 @@
 tb/l2p_ref_model.sv
 tb/l2p_fabric_model.sv
 tb/l2p_tb.sv
+tb/l2p_fill_probe.sv
diff -ruN a/tb/l2p_tb.sv b/tb/l2p_tb.sv
--- a/tb/l2p_tb.sv
+++ b/tb/l2p_tb.sv
@@ -2267,6 +2267,530 @@
   endtask
 
   // ==========================================================================
+  // Held UPDATEs merged into fill rows
+  // ==========================================================================
+
+  // The interface promises a merge 16 cycles ahead of the row only in a
+  // quiet slice. Most cases hold lookups and other UPDATEs behind the one
+  // they judge, so it leaves 60 cycles, well past the 12-cycle UPDATE wait.
+  localparam int MERGE_MARGIN = 60;
+
+  function automatic void push_expected(logic [35:0] segment, logic [3:0] entry, logic [31:0] word, string what);
+    logic [63:0] lookup;
+    lookup = lookup_word(segment, entry);
+    host_queue.push_back(lookup);
+    model.expect_lookup(lookup[39:0], lookup[55:40], word, what);
+  endfunction
+
+  function automatic logic [31:0] fill_word(logic [35:0] segment, int entry);
+    return fabric.fill_rows[segment][entry / 4][32 * (entry % 4) +: 32];
+  endfunction
+
+  // Fill rows of the segment's last fetch with the merged lanes put in
+  function automatic void merged_rows(logic [35:0] segment, logic [31:0] merged[int], output logic [3:0][127:0] rows);
+    rows = fabric.fill_rows[segment];
+    foreach (merged[entry])
+      rows[entry / 4][32 * (entry % 4) +: 32] = merged[entry];
+  endfunction
+
+  function automatic void expect_merged_fill(logic [35:0] segment, logic [31:0] merged[int], string what);
+    logic [3:0][127:0] rows;
+    merged_rows(segment, merged, rows);
+    for (int row = 0; row < 4; row++)
+      expect_fill_row(fabric.fill_key[segment], {6'(set_of(segment)), 2'(row)}, rows[row], 4'hF, what);
+  endfunction
+
+  function automatic longint transfer_cycle(logic [35:0] segment, logic [3:0] entry, logic [25:0] ppa);
+    logic [39:0]    key;
+    entry_version_t versions[$];
+    key = {segment, entry};
+    if (model.history.exists(key))
+      versions = model.history[key];
+    foreach (versions[i])
+      if (versions[i].word == ecc_encode(ppa))
+        return versions[i].cycle;
+    return -1;
+  endfunction
+
+  function automatic longint beat_cycle(logic [35:0] segment, logic [1:0] row);
+    if (fabric.fill_beat_cycle.exists({segment, row}))
+      return fabric.fill_beat_cycle[{segment, row}];
+    return -1;
+  endfunction
+
+  // An UPDATE counts as merged only when it left MERGE_MARGIN cycles ahead
+  // of its row, and as late only when it left after its row.
+  function automatic void check_timing(string what, logic [35:0] segment, logic [3:0] entry, logic [25:0] ppa,
+                                       bit merged, int margin = MERGE_MARGIN);
+    longint sent;
+    longint beat;
+    sent = transfer_cycle(segment, entry, ppa);
+    beat = beat_cycle(segment, entry[3:2]);
+    if (sent < 0 || beat < 0)
+      fail($sformatf("%s: case not reached, UPDATE of entry %0d at cycle %0d, its row at %0d", what, entry, sent, beat));
+    else if (merged && sent + longint'(margin) > beat)
+      fail($sformatf("%s: case not reached, UPDATE of entry %0d only %0d cycles ahead of its row", what, entry,
+                     beat - sent));
+    else if (!merged && sent <= beat)
+      fail($sformatf("%s: case not reached, late UPDATE of entry %0d left %0d cycles ahead of its row", what, entry,
+                     beat - sent));
+  endfunction
+
+  task automatic wait_beat(logic [35:0] segment, logic [1:0] row, int limit, string what);
+    int guard;
+    guard = 0;
+    while (beat_cycle(segment, row) < 0 && guard < limit) begin
+      @(negedge clk);
+      guard++;
+    end
+    if (guard >= limit)
+      fail($sformatf("%s: row %0d of segment %h not delivered after %0d cycles", what, row, segment, limit));
+  endtask
+
+  task automatic wait_fetch_count(logic [35:0] segment, int count, int limit, string what);
+    int guard;
+    guard = 0;
+    while ((!fabric.fetches_of.exists(segment) || fabric.fetches_of[segment] < longint'(count)) && guard < limit) begin
+      @(negedge clk);
+      guard++;
+    end
+    if (guard >= limit)
+      fail($sformatf("%s: %0d FETCHes of segment %h after %0d cycles, expected %0d", what,
+                     fabric.fetches_of.exists(segment) ? fabric.fetches_of[segment] : 0, segment, limit, count));
+  endtask
+
+  function automatic longint writebacks_so_far(logic [35:0] segment);
+    return fabric.writebacks_of.exists(segment) ? fabric.writebacks_of[segment] : 0;
+  endfunction
+
+  task automatic own_set(int set, int owner);
+    int bucket;
+    bucket = set * 16 + 5;
+    program_owner(0, bucket, owner);
+    fabric.set_holder(bucket, owner);
+  endtask
+
+  task automatic fill_latency(int cycles);
+    fabric.latency_min = cycles;
+    fabric.latency_max = cycles;
+  endtask
+
+  // Two UPDATEs of each of two entries held before their rows, lookups between
+  task automatic merge_several_held();
+    string        what;
+    logic [35:0]  segment;
+    logic [31:0]  merged[int];
+    what    = "several UPDATEs held before the row";
+    segment = make_segment(0, 10, 5, 100);
+    fill_latency(160);
+    push_expected(segment, 4'd0, model.initial_word(segment, 4'd0), what);
+    wait_fetched(segment, what);
+    wait_cycles(10);
+    fabric.send_update(segment, 4'd13, 26'h0D1_3001, cycle);
+    wait_cycles(10);
+    fabric.send_update(segment, 4'd13, 26'h0D1_3002, cycle);
+    wait_cycles(10);
+    push_expected(segment, 4'd13, ecc_encode(26'h0D1_3002), what);
+    wait_cycles(10);
+    fabric.send_update(segment, 4'd5, 26'h0A5_0001, cycle);
+    wait_cycles(10);
+    push_expected(segment, 4'd5, ecc_encode(26'h0B5_0002), what);
+    wait_cycles(10);
+    fabric.send_update(segment, 4'd5, 26'h0B5_0002, cycle);
+    wait_cycles(10);
+    push_expected(segment, 4'd5, ecc_encode(26'h0B5_0002), what);
+    merged[5]  = ecc_encode(26'h0B5_0002);
+    merged[13] = ecc_encode(26'h0D1_3002);
+    expect_merged_fill(segment, merged, what);
+    drain(2000, what);
+    check_timing(what, segment, 4'd5, 26'h0B5_0002, 1);
+    check_timing(what, segment, 4'd13, 26'h0D1_3002, 1);
+    push_expected(segment, 4'd5, ecc_encode(26'h0B5_0002), what);
+    push_expected(segment, 4'd13, ecc_encode(26'h0D1_3002), what);
+    drain(2000, what);
+  endtask
+
+  // The interface's own bounds: an UPDATE 16 cycles ahead of its row in a
+  // quiet slice is merged, and one transferred after its row is late.
+  task automatic merge_interface_bounds();
+    string       what;
+    logic [35:0] segment;
+    logic [31:0] merged[int];
+    longint      send_at;
+    what    = "UPDATEs at the interface's bounds";
+    segment = make_segment(0, 16, 5, 800);
+    fill_latency(120);
+    push_expected(segment, 4'd2, model.initial_word(segment, 4'd2), what);
+    wait_fetched(segment, what);
+    merged[0] = ecc_encode(26'h0A0_0016);
+    expect_merged_fill(segment, merged, what);
+    wait_cycles(10);
+    push_expected(segment, 4'd0, ecc_encode(26'h0A0_0016), what);
+    push_expected(segment, 4'd1, model.initial_word(segment, 4'd1), what);
+    send_at = fabric.fetch_cycle[segment] + 120 - 16;
+    while (cycle < send_at)
+      @(negedge clk);
+    fabric.send_update(segment, 4'd0, 26'h0A0_0016, cycle);
+    wait_beat(segment, 0, 400, what);
+    fabric.send_update(segment, 4'd1, 26'h0A1_0001, cycle);
+    wait_cycles(10);
+    push_expected(segment, 4'd1, ecc_encode(26'h0A1_0001), what);
+    drain(2000, what);
+    check_timing(what, segment, 4'd0, 26'h0A0_0016, 1, 16);
+    check_timing(what, segment, 4'd1, 26'h0A1_0001, 0);
+    $display("%s: merged UPDATE %0d cycles ahead of its row, late UPDATE %0d cycles after its row", what,
+             beat_cycle(segment, 2'd0) - transfer_cycle(segment, 4'd0, 26'h0A0_0016),
+             transfer_cycle(segment, 4'd1, 26'h0A1_0001) - beat_cycle(segment, 2'd0));
+  endtask
+
+  // Rows arrive 70 cycles apart. Entry 1 is updated after row 0 (late),
+  // entry 9 well before row 2 (merged), and both again after the last row
+  // while the list is stalled behind held lookups with fab_rq held. A flush
+  // in the stall writes back the merged row alone, and one after the
+  // replays writes back the late UPDATEs too.
+  task automatic merge_beats_in_flight();
+    string             what;
+    logic [35:0]       segment;
+    logic [31:0]       merged[int];
+    logic [31:0]       final_words[int];
+    logic [3:0][127:0] rows;
+    longint            writebacks_earlier;
+    what    = "UPDATEs against beats in flight";
+    segment = make_segment(0, 11, 5, 200);
+    fill_latency(60);
+    fabric.fill_beat_gap = 70;
+    push_expected(segment, 4'd0, model.initial_word(segment, 4'd0), what);
+    for (int n = 0; n < 15; n++)
+      push_lookup(segment, 4'(12 + n % 4));
+    wait_fetched(segment, what);
+    merged[9] = ecc_encode(26'h0D9_0001);
+    expect_merged_fill(segment, merged, what);
+    wait_cycles(20);
+    push_expected(segment, 4'd1, model.initial_word(segment, 4'd1), what);
+    push_expected(segment, 4'd9, ecc_encode(26'h0D9_0001), what);
+    wait_beat(segment, 0, 400, what);
+    wait_cycles(4);
+    fabric.send_update(segment, 4'd1, 26'h0C1_0001, cycle);
+    wait_cycles(10);
+    push_expected(segment, 4'd1, ecc_encode(26'h0C1_0001), what);
+    wait_cycles(6);
+    fabric.send_update(segment, 4'd9, 26'h0D9_0001, cycle);
+    wait_cycles(10);
+    push_expected(segment, 4'd9, ecc_encode(26'h0D9_0001), what);
+
+    // the list stalls on its held lookups once requests back up
+    wait_beat(segment, 2, 400, what);
+    rq_hold = 1;
+    wait_beat(segment, 3, 400, what);
+    wait_cycles(12);
+    if (!model.has_pending(segment) || model.pending[segment].size() < 4)
+      fail($sformatf("%s: case not reached, the list was not stalled after the fill", what));
+    fabric.send_update(segment, 4'd1, 26'h0F1_0001, cycle);
+    wait_cycles(8);
+    push_expected(segment, 4'd1, ecc_encode(26'h0F1_0001), what);
+    fabric.send_update(segment, 4'd9, 26'h0E9_0001, cycle);
+    wait_cycles(8);
+    push_expected(segment, 4'd9, ecc_encode(26'h0E9_0001), what);
+    merged_rows(segment, merged, rows);
+    fabric.expect_writeback(segment, rows, {what, ", flush before the late replays"});
+    writebacks_earlier = writebacks_so_far(segment);
+    flush_and_wait(what);
+    wait_cycles(40);
+    if (writebacks_so_far(segment) != writebacks_earlier + 1)
+      fail($sformatf("%s: the flush before the late replays wrote the segment back %0d times, expected once", what,
+                     writebacks_so_far(segment) - writebacks_earlier));
+    if (!model.has_pending(segment) || model.pending[segment].size() < 6)
+      fail($sformatf("%s: case not reached, the list did not stay stalled during the flush", what));
+    rq_hold = 0;
+    fabric.fill_beat_gap = 0;
+    drain(3000, what);
+    check_timing(what, segment, 4'd1, 26'h0C1_0001, 0);
+    check_timing(what, segment, 4'd9, 26'h0D9_0001, 1);
+    check_timing(what, segment, 4'd1, 26'h0F1_0001, 0);
+    check_timing(what, segment, 4'd9, 26'h0E9_0001, 0);
+
+    // the late UPDATEs replayed in order and left the way dirty
+    push_expected(segment, 4'd1, ecc_encode(26'h0F1_0001), what);
+    push_expected(segment, 4'd9, ecc_encode(26'h0E9_0001), what);
+    drain(2000, what);
+    final_words[1] = ecc_encode(26'h0F1_0001);
+    final_words[9] = ecc_encode(26'h0E9_0001);
+    merged_rows(segment, final_words, rows);
+    fabric.expect_writeback(segment, rows, {what, ", flush after the replays"});
+    writebacks_earlier = writebacks_so_far(segment);
+    flush_and_wait(what);
+    drain(2000, what);
+    if (writebacks_so_far(segment) != writebacks_earlier + 1)
+      fail($sformatf("%s: the flush wrote the segment back %0d times, expected once", what,
+                     writebacks_so_far(segment) - writebacks_earlier));
+  endtask
+
+  // A flush right after the fill, while the replays are stalled, finds the
+  // way dirty and writes back the merged rows, error lanes replaced.
+  task automatic merge_flush_after_fill();
+    string        what;
+    logic [35:0]  segment;
+    logic [35:0]  clean;
+    logic [31:0]  word;
+    logic [31:0]  merged[int];
+    logic [3:0][127:0] rows;
+    logic [31:0]  clean_merged[int];
+    longint       writebacks_earlier;
+    longint       clean_earlier;
+    what    = "flush right after a fill with merged UPDATEs";
+    segment = make_segment(0, 12, 5, 300);
+    clean   = make_segment(0, 12, 5, 301);
+    word    = model.initial_word(segment, 4'd2);
+    word[7] = ~word[7];
+    model.set_initial_word(segment, 4'd2, word);
+    word     = model.initial_word(segment, 4'd6);
+    word[3]  = ~word[3];
+    word[20] = ~word[20];
+    model.set_initial_word(segment, 4'd6, word);
+    word     = model.initial_word(segment, 4'd7);
+    word[28] = ~word[28];
+    model.set_initial_word(segment, 4'd7, word);
+    fill_latency(200);
+    push_expected(segment, 4'd0, model.initial_word(segment, 4'd0), what);
+    push_expected(clean, 4'd0, model.initial_word(clean, 4'd0), what);
+    wait_fetched(segment, what);
+    wait_fetched(clean, what);
+
+    // one UPDATE ahead of the lookups that stall the list, then the rest
+    fabric.send_update(segment, 4'd2, 26'h0A2_0001, cycle);
+    wait_cycles(10);
+    for (int n = 0; n < 15; n++)
+      push_lookup(segment, 4'(8 + n % 2));
+    wait_cycles(20);
+    fabric.send_update(segment, 4'd2, 26'h0A2_0002, cycle);
+    fabric.send_update(segment, 4'd6, 26'h0A6_0006, cycle);
+    fabric.send_update(segment, 4'd10, initial_ppa(segment, 4'd10), cycle);
+    wait_cycles(10);
+    push_expected(segment, 4'd2, ecc_encode(26'h0A2_0002), what);
+    push_expected(segment, 4'd6, ecc_encode(26'h0A6_0006), what);
+    push_expected(segment, 4'd7, model.initial_word(segment, 4'd7), what);
+    push_expected(segment, 4'd10, ecc_encode(initial_ppa(segment, 4'd10)), what);
+    push_expected(clean, 4'd3, model.initial_word(clean, 4'd3), what);
+    merged[2]  = ecc_encode(26'h0A2_0002);
+    merged[6]  = ecc_encode(26'h0A6_0006);
+    merged[10] = ecc_encode(initial_ppa(segment, 4'd10));
+    expect_merged_fill(segment, merged, what);
+    expect_merged_fill(clean, clean_merged, what);
+    wait_beat(segment, 0, 400, what);
+    rq_hold = 1;
+    wait_beat(segment, 3, 400, what);
+    wait_beat(clean, 3, 400, what);
+    wait_cycles(20);
+
+    // dirty at completion, clean without a merge
+    merged_rows(segment, merged, rows);
+    fabric.expect_writeback(segment, rows, what);
+    writebacks_earlier = writebacks_so_far(segment);
+    clean_earlier      = writebacks_so_far(clean);
+    flush_and_wait(what);
+    wait_cycles(40);
+    if (!model.has_pending(segment))
+      fail($sformatf("%s: case not reached, the replays were not stalled during the flush", what));
+    if (writebacks_so_far(segment) != writebacks_earlier + 1)
+      fail($sformatf("%s: segment %h written back %0d times by the flush, expected once (dirty at completion)",
+                     what, segment, writebacks_so_far(segment) - writebacks_earlier));
+    if (writebacks_so_far(clean) != clean_earlier)
+      fail($sformatf("%s: segment %h filled with no merge was written back", what, clean));
+    rq_hold = 0;
+    drain(3000, what);
+    check_timing(what, segment, 4'd2, 26'h0A2_0002, 1);
+
+    // the merged UPDATEs' replays wrote nothing, so the way stays clean
+    writebacks_earlier = writebacks_so_far(segment);
+    flush_and_wait(what);
+    drain(2000, what);
+    if (writebacks_so_far(segment) != writebacks_earlier)
+      fail($sformatf("%s: a replay of a merged UPDATE left segment %h dirty", what, segment));
+  endtask
+
+  // Overflow while the fetch is outstanding, then an UPDATE after the
+  // dropped fill's row that merges into the refetched row.
+  task automatic merge_overflow_refetch();
+    string        what;
+    logic [35:0]  segment;
+    logic [35:0]  filler;
+    logic [31:0]  merged[int];
+    longint       refetch;
+    what    = "overflow while the fetch is outstanding";
+    filler  = make_segment(0, 13, 5, 401);
+    segment = make_segment(0, 13, 5, 400);
+    fill_latency(120);
+    push_expected(filler, 4'd0, ecc_encode(26'h0F0_0000), what);
+    wait_fetched(filler, what);
+    fill_latency(250);
+    push_expected(segment, 4'd0, model.initial_word(segment, 4'd0), what);
+    wait_fetched(segment, what);
+    fill_latency(150);
+    for (int k = 0; k < 7; k++)
+      fabric.send_update(filler, 4'(k), 26'(32'h0F0_0000 + k), cycle);
+    wait_cycles(30);
+    fabric.send_update(segment, 4'd5, 26'h0E5_0001, cycle);
+    wait_cycles(10);
+    push_expected(segment, 4'd5, ecc_encode(26'h0E5_0002), what);
+    push_expected(segment, 4'd6, ecc_encode(26'h0E6_0003), what);
+    wait_cycles(10);
+    fabric.send_update(segment, 4'd5, 26'h0E5_0002, cycle);
+    wait_cycles(40);
+    if (!fabric.write_through_cycle.exists({segment, 4'd5, 26'h0E5_0002}))
+      fail($sformatf("%s: case not reached, the UPDATE that found the buffer full was not written through", what));
+    push_expected(segment, 4'd5, ecc_encode(26'h0E5_0002), what);
+
+    // after the dropped row 1, with the buffer free again
+    wait_beat(segment, 1, 600, what);
+    wait_cycles(4);
+    fabric.send_update(segment, 4'd6, 26'h0E6_0003, cycle);
+    wait_fetch_count(segment, 2, 600, what);
+    refetch = fabric.fetch_cycle[segment];
+    if (fabric.write_through_cycle.exists({segment, 4'd5, 26'h0E5_0002}) &&
+        fabric.write_through_cycle[{segment, 4'd5, 26'h0E5_0002}] > refetch)
+      fail($sformatf("%s: the refetch left before the write-through", what));
+    if (fill_word(segment, 5) != ecc_encode(26'h0E5_0002))
+      fail($sformatf("%s: the refetch was not served after the write-through reached the owner", what));
+    merged[6] = ecc_encode(26'h0E6_0003);
+    expect_merged_fill(segment, merged, what);
+    drain(3000, what);
+    check_timing(what, segment, 4'd6, 26'h0E6_0003, 1);
+    check_timing(what, filler, 4'd0, 26'h0F0_0000, 1);
+    if (fabric.fetches_of[segment] != 2)
+      fail($sformatf("%s: %0d FETCHes of segment %h, expected 2", what, fabric.fetches_of[segment], segment));
+    push_expected(segment, 4'd5, ecc_encode(26'h0E5_0002), what);
+    push_expected(segment, 4'd6, ecc_encode(26'h0E6_0003), what);
+    push_expected(filler, 4'd3, ecc_encode(26'h0F0_0003), what);
+    drain(2000, what);
+  endtask
+
+  // Each fetch round trip meets a new overflow. The fill completes after
+  // the first refetch that meets none, and every held lookup is answered.
+  task automatic merge_repeated_overflow();
+    string        what;
+    logic [35:0]  segment;
+    logic [35:0]  filler;
+    what    = "repeated overflow";
+    filler  = make_segment(0, 14, 5, 501);
+    segment = make_segment(0, 14, 5, 500);
+    fill_latency(1200);
+    push_lookup(filler, 4'd0);
+    wait_fetched(filler, what);
+    fill_latency(100);
+    push_lookup(segment, 4'd0);
+    wait_fetched(segment, what);
+    for (int k = 0; k < 7; k++)
+      fabric.send_update(filler, 4'(k), 26'(32'h0F4_0000 + k), cycle);
+    fabric.send_update(segment, 4'd3, 26'h0E3_0000, cycle);
+    wait_cycles(20);
+    push_expected(segment, 4'd3, ecc_encode(26'h0E3_0003), what);
+    for (int round = 1; round <= 3; round++) begin
+      wait_cycles(30);
+      fabric.send_update(segment, 4'd3, 26'(32'h0E3_0000 + round), cycle);
+      wait_fetch_count(segment, round + 1, 800, what);
+    end
+    drain(4000, what);
+    if (fabric.fetches_of[segment] != 4)
+      fail($sformatf("%s: %0d FETCHes of segment %h, expected 4", what, fabric.fetches_of[segment], segment));
+    push_expected(segment, 4'd3, ecc_encode(26'h0E3_0003), what);
+    drain(2000, what);
+  endtask
+
+  // Core reset between two rows of a fill with a held UPDATE
+  task automatic merge_core_reset();
+    string        what;
+    logic [35:0]  segment;
+    logic [31:0]  merged[int];
+    what    = "core reset in mid-fill";
+    segment = make_segment(0, 15, 5, 600);
+    fill_latency(60);
+    fabric.fill_beat_gap = 60;
+    push_lookup(segment, 4'd0);
+    wait_fetched(segment, what);
+    fabric.send_update(segment, 4'd4, 26'h0C4_0001, cycle);
+    wait_cycles(10);
+    push_lookup(segment, 4'd4);
+    wait_beat(segment, 1, 400, what);
+    wait_cycles(2);
+    core_reset_pulse(20);
+    wait_cycles(1);
+    host_queue.delete();
+    fabric.fill_beat_gap = 0;
+    fill_latency(40);
+    enable_after_reset(0);
+    push_expected(segment, 4'd4, ecc_encode(26'h0C4_0001), what);
+    push_expected(segment, 4'd0, model.initial_word(segment, 4'd0), what);
+    wait_fetch_count(segment, 2, 400, what);
+    expect_merged_fill(segment, merged, what);
+    drain(3000, what);
+  endtask
+
+  // The only way of its set that is not pending is evicted as soon as its
+  // slot is idle, by a miss that waited for that slot.
+  task automatic merge_eviction();
+    string        what;
+    logic [35:0]  blockers[$];
+    logic [35:0]  segment;
+    logic [35:0]  newcomer;
+    logic [31:0]  merged[int];
+    logic [3:0][127:0] rows;
+    longint       writebacks_earlier;
+    what     = "eviction right after the fill";
+    segment  = make_segment(0, 20, 5, 720);
+    newcomer = make_segment(0, 20, 5, 721);
+    fill_latency(1000);
+    for (int j = 0; j < 7; j++) begin
+      blockers.push_back(make_segment(0, 20, 5, 700 + j));
+      push_lookup(blockers[j], 4'd0);
+    end
+    foreach (blockers[j])
+      wait_fetched(blockers[j], what);
+    fill_latency(100);
+    push_expected(segment, 4'd0, model.initial_word(segment, 4'd0), what);
+    wait_fetched(segment, what);
+    fill_latency(40);
+    fabric.send_update(segment, 4'd11, 26'h0B1_1001, cycle);
+    fabric.send_update(segment, 4'd14, 26'h0B1_4001, cycle);
+    wait_cycles(10);
+    push_expected(segment, 4'd11, ecc_encode(26'h0B1_1001), what);
+    merged[11] = ecc_encode(26'h0B1_1001);
+    merged[14] = ecc_encode(26'h0B1_4001);
+    expect_merged_fill(segment, merged, what);
+    merged_rows(segment, merged, rows);
+    fabric.expect_writeback(segment, rows, what);
+    writebacks_earlier = writebacks_so_far(segment);
+    push_lookup(newcomer, 4'd2);
+    wait_fetched(newcomer, what);
+    if (writebacks_so_far(segment) != writebacks_earlier + 1)
+      fail($sformatf("%s: segment %h written back %0d times before the next FETCH of its set, expected once",
+                     what, segment, writebacks_so_far(segment) - writebacks_earlier));
+    check_timing(what, segment, 4'd14, 26'h0B1_4001, 1);
+    drain(4000, what);
+  endtask
+
+  task automatic run_eco_merge();
+    standard_setup(4);
+    for (int set = 10; set <= 20; set++)
+      own_set(set, (set * 7) % CONTROLLERS);
+    merge_several_held();
+    merge_interface_bounds();
+    merge_beats_in_flight();
+    merge_flush_after_fill();
+    merge_overflow_refetch();
+    merge_repeated_overflow();
+    merge_core_reset();
+    merge_eviction();
+    if (fill_probe_built) begin
+      if (fill_row_expected.size() != 0)
+        fail($sformatf("eco_merge: %0d fill rows named by the cases never reached the data SRAM pins",
+                       fill_row_expected.size()));
+    end else begin
+      $display("eco_merge: fill rows not judged at the data SRAM pins, the fill latency check is not built");
+    end
+    final_audit("eco_merge");
+  endtask
+
+  // ==========================================================================
   // Run selection, watchdog and verdict
   // ==========================================================================
 
@@ -2277,8 +2801,11 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     random_seed(seed);
-    model  = new();
-    fabric = new();
+    model             = new();
+    fabric            = new();
+    fill_probe_built  = 0;
+    fill_rows_judged  = 0;
+    fill_rows_on_time = 0;
 
     // hash and inverse of the interface agree
     for (int i = 0; i < 64; i++) begin
@@ -2300,6 +2827,7 @@
       "ecc":            run_ecc();
       "backpressure":   run_backpressure();
       "full":           run_full();
+      "eco_merge":      run_eco_merge();
       default:          fail($sformatf("unknown run %s", test_name));
     endcase
 
@@ -2308,6 +2836,9 @@
     $display("run %s: %0d lookups, %0d requests, %0d fetches, %0d write-backs, %0d write-throughs, %0d updates, %0d cycles",
              test_name, lookups_accepted, requests_seen, fabric.fetches_seen, fabric.writebacks_seen,
              fabric.write_throughs_seen, fabric.updates_delivered, cycle);
+    if (fill_probe_built)
+      $display("fill rows: %0d written at the data SRAM pins %0d cycles after their beat, %0d judged by their lanes",
+               fill_rows_on_time, FILL_LATENCY, fill_rows_judged);
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
