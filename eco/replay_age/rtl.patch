diff -ru a/rtl/l2c_cache.sv b/rtl/l2c_cache.sv
--- a/rtl/l2c_cache.sv	2026-12-24 14:49:37.847585860 +0000
+++ b/rtl/l2c_cache.sv	2026-12-24 14:49:53.990311423 +0000
@@ -628,6 +628,11 @@
         .wb_free_index     (wb_free_index),
         .walk_waiting      (walk_waiting),
         .walk_set          (walk_set),
+        .next_valid        (next_valid),
+        .next_window       (next_window),
+        .next_line         (next_line),
+        .next_age          (next_age),
+        .next_issue        (port_issue),
         .window_try        (window_try),
         .window_line       (next_line),
         .window_write      (next_write),
diff -ru a/rtl/l2c_hb_resolve.sv b/rtl/l2c_hb_resolve.sv
--- a/rtl/l2c_hb_resolve.sv	2026-12-24 14:49:37.873911681 +0000
+++ b/rtl/l2c_hb_resolve.sv	2026-12-24 14:49:53.989729542 +0000
@@ -54,6 +54,13 @@
     input  logic                             walk_waiting,
     input  logic [7:0]                       walk_set,
 
+    // Next request of each port, for a replayed request on its way back to TA
+    input  logic [1:0]                       next_valid,
+    input  logic [1:0]                       next_window,
+    input  logic [1:0][LINE_BITS-1:0]        next_line,
+    input  logic [1:0][AGE_BITS-1:0]         next_age,
+    input  logic [1:0]                       next_issue,
+
     // Check window accesses against the split
     input  logic [1:0]                       window_try,
     input  logic [1:0][LINE_BITS-1:0]        window_line,
@@ -339,6 +346,38 @@
         end
     end
 
+    // Keep a core request that HB sent back to its queue in sight of the age rule until it enters
+    // TA again. In the cycle after the replay the HB registers still hold its line and age, and
+    // from then on it is the next request of its port. Without this a younger decision of the
+    // other lane could replay it again while it is in no stage.
+    logic [1:0] replayed;
+    logic [1:0] returning;
+    logic [1:0] replay_ahead;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            replayed <= '0;
+            returning <= '0;
+        end else begin
+            for (int lane = 0; lane < 2; lane++) begin
+                replayed[lane] <= hb_valid[lane] & ~hb_op[lane].maint & hb_back[lane] & ~park[lane];
+                returning[lane] <= replayed[lane] | (returning[lane] & ~next_issue[lane]);
+            end
+        end
+    end
+
+    // Compare the replayed request with the other lane's HB request, strictly older only
+    always_comb begin
+        for (int lane = 0; lane < 2; lane++) begin
+            logic sent_back;
+            logic on_its_way;
+            sent_back = replayed[1-lane] & (set[1-lane] == set[lane]) & (hb_age[1-lane] > hb_age[lane]);
+            on_its_way = returning[1-lane] & next_valid[1-lane] & ~next_window[1-lane] &
+                         (next_line[1-lane][7:0] == set[lane]) & (next_age[1-lane] > hb_age[lane]);
+            replay_ahead[lane] = (sent_back | on_its_way) & ~waiting[1-lane];
+        end
+    end
+
     // Find an older request of the same set in TA, TR or HB of the other lane. Requests of an
     // agent that waits in the allocation queue do not count, nor does an older miss that cannot
     // allocate now or that gives way because its victim is this lane's hit: each of them may be
@@ -364,7 +403,8 @@
                                  ~ta_waits) |
                                 (tr_valid[1-lane] & (tr_op[1-lane].line[7:0] == set[lane]) & tr_older &
                                  ~tr_waits) |
-                                (same_set & older[1-lane] & (~hb_waits | (touch[1-lane] & ready[1-lane])));
+                                (same_set & older[1-lane] & (~hb_waits | (touch[1-lane] & ready[1-lane]))) |
+                                replay_ahead[lane];
         end
     end
 
