--- a/tb/l2p_tb.sv
+++ b/tb/l2p_tb.sv
@@ -3574,20 +3574,26 @@
     wait_cycles(300);
     auto_updates = 0;
     wait_map_in_empty(what);
+
+    // Map-out drains before the hold, and the other slices' write-throughs
+    // go first. A beat left in a lane from the traffic takes room that the
+    // twelve need, and the output buffer must hold other slices' beats so
+    // that all eight of bucket 1 wait in slice 0's lane.
+    wait_map_out_quiet(what);
     hold_map_out();
     taken = fabric.updates_delivered;
+    foreach (loose[i])
+      if (slice_of(loose[i]) != 0)
+        for (int k = 0; k < 2; k++)
+          fabric.send_update(loose[i], 4'(k), 26'(random_next()), cycle);
+    wait_updates_taken(taken + 36, what);
+    taken = fabric.updates_delivered;
     for (int k = 0; k < 8; k++) begin
       beat = send_through(1, k);
       owed_busy.push_back(beat);
       lane_busy.push_back(beat);
     end
     wait_updates_taken(taken + 8, what);
-    taken = fabric.updates_delivered;
-    foreach (loose[i])
-      if (slice_of(loose[i]) != 0)
-        for (int k = 0; k < 2; k++)
-          fabric.send_update(loose[i], 4'(k), 26'(random_next()), cycle);
-    wait_updates_taken(taken + 36, what);
     wait_cycles(40);
     write_pointer(1);
     read_while_held(1, 0, 1, 0, what);
