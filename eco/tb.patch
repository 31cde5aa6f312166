--- a/tb/isar_sbuf_ref.sv
+++ b/tb/isar_sbuf_ref.sv
@@ -149,10 +149,10 @@
   // One instance is one consistent history. Where the specification leaves a choice open the
   // manager runs one instance per outcome, and the egress and counter checks drop the
   // instances that disagree with the design. Open choices:
-  //   - the phase of the rotating index r (its reset value is not specified)
+  //   - the phase of r in the frame in which ingress reopens after MBIST (0, or 1 when the
+  //     hold ended in the last two slots of the frame before). A core reset fixes r outright.
   //   - the bitmap seen by a lookup that races an APB group write
   //   - the scheduling point at which an MBIST start stops the scheduler
-  //   - the counter charged when a multicast cell has a zero bitmap and finds the queue full
   class sbuf_model;
     int        free_cells;
     int        pending;               // returned at the last point, joins at input r
@@ -173,8 +173,7 @@
     int        out_start [PORTS][$];
 
     int        drops [PORTS][3];
-    int        amb [PORTS];           // zero bitmap and queue full at once
-    int        drop_log [$];          // {cycle, port, kind}, kind 3 for amb
+    int        drop_log [$];          // {cycle, port, kind}
     int        discards;
     int        last_discard;
 
@@ -198,7 +197,6 @@
       chosen     = 0;
       need       = 0;
       foreach (drops[p, k]) drops[p][k] = 0;
-      foreach (amb[p]) amb[p] = 0;
     endfunction
 
     function sbuf_model clone();
@@ -214,7 +212,6 @@
         m.ulist[j]     = ulist[j];
         m.out_cell[j]  = out_cell[j];
         m.out_start[j] = out_start[j];
-        m.amb[j]       = amb[j];
         for (int k = 0; k < 3; k++) m.drops[j][k] = drops[j][k];
       end
       m.drop_log = drop_log;
@@ -252,6 +249,34 @@
       drop_log.push_back(t * 32 + port * 4 + kind);
     endfunction
 
+    // Entries that the input at port holds back under index r: one for each input at a lower
+    // place, (q - r) mod 8 < (port - r) mod 8, whose push comes later in the order of the
+    // lookup (inputs 6, 7, 0, 1 to 5).
+    local function int held(int port, int r);
+      int n;
+      n = 0;
+      for (int q = 0; q < 8; q++)
+        if (((q - r) & 7) < ((port - r) & 7) && ((q + 2) & 7) > ((port + 2) & 7)) n++;
+      return n;
+    endfunction
+
+    // Queue room at a push from input port. The queue is full for that input once it holds
+    // MCQ_DEPTH - held(port, r) cells. Phases of r that disagree on the outcome are a choice,
+    // and the history keeps only the phases of the outcome taken.
+    // Returns 1 for full, 0 for room, -1 when the caller must fork.
+    local function int queue_full(int port);
+      bit [7:0] full_at;
+      int       pick;
+      for (int o = 0; o < 8; o++)
+        full_at[o] = mcq_cell.size() + held(port, (frame + o) & 7) >= MCQ_DEPTH;
+      if ((full_at & rmask) == rmask) return 1;
+      if ((full_at & rmask) == 0) return 0;
+      pick = take_choice(2);
+      if (pick < 0) return -1;
+      rmask = pick ? rmask & full_at : rmask & ~full_at;
+      return pick;
+    endfunction
+
     // Allocation of one frame, inputs in phase order. The batch returned at the last point
     // joins the allocatable set just before input r picks.
     local function bit [7:0] allocate(int r, bit [7:0] req);
@@ -327,23 +352,25 @@
         end
         if (!c.mcast && c.t0 + 3 >= fs && c.t0 + 3 <= last_slot) ulist[c.dest[2:0]].push_back(c);
         if (c.mcast && c.t0 + 4 >= fs && c.t0 + 4 <= last_slot) begin
-          // the queue is judged full at the push, after the pops of the point before it
-          if (fl_map[k] == 0 && mcq_cell.size() >= MCQ_DEPTH) begin
-            amb[c.port]++;
-            drop_log.push_back((c.t0 + 4) * 32 + c.port * 4 + 3);
-            returns++;
-          end
-          else if (fl_map[k] == 0) begin
+          int full;
+
+          // a zero bitmap is charged as such whatever the count, and room is judged at the
+          // push, after the pops of the point before it
+          if (fl_map[k] == 0) begin
             drop(c.port, DROP_ZERO, c.t0 + 4);
             returns++;
           end
-          else if (mcq_cell.size() >= MCQ_DEPTH) begin
-            drop(c.port, DROP_MCQ, c.t0 + 4);
-            returns++;
-          end
           else begin
-            mcq_cell.push_back(c);
-            mcq_map.push_back(fl_map[k]);
+            full = queue_full(c.port);
+            if (full < 0) return need;
+            if (full == 1) begin
+              drop(c.port, DROP_MCQ, c.t0 + 4);
+              returns++;
+            end
+            else begin
+              mcq_cell.push_back(c);
+              mcq_map.push_back(fl_map[k]);
+            end
           end
         end
       end
@@ -472,8 +499,10 @@
       pending = 0;
       returns = 0;
       reading = 0;
-      rmask = 8'hFF;
       stopped = 0;
+
+      // r is held at 0 through the hold, and a point may pass before the first port reopens
+      for (int o = 0; o < 8; o++) rmask[o] = (frame + o) % 8 <= 1;
     endfunction
 
     // drop count of one kind since cycle from, charged before cycle upto
@@ -487,10 +516,6 @@
       end
       return n;
     endfunction
-
-    function int amb_between(int port, int from, int upto);
-      return drops_between(port, 3, from, upto);
-    endfunction
   endclass
 
   // MANAGER OF THE OPEN HISTORIES
@@ -508,10 +533,12 @@
       limit = 256;
     endfunction
 
-    function void start();
+    // r is cleared by the core reset, so it equals the number of frames since the reset
+    function void start(int first_r);
       sbuf_model m;
       alive.delete();
       m = new();
+      m.rmask = 8'h01 << (first_r & 7);
       alive.push_back(m);
       running = 1;
     endfunction
--- a/tb/isar_sbuf_tb.sv
+++ b/tb/isar_sbuf_tb.sv
@@ -518,7 +518,7 @@
       end
       frame_base = now - 2 * seen;
       slot_known = 1;
-      model.start();
+      model.start((frame_base - release_cyc - 4) >>> 4);
 
       // two flops release rst_async_n and two more rst_sync_n, so slot 0 is the cycle that
       // starts at the fourth clk edge after the pin rises
@@ -1035,7 +1035,6 @@
         m = model.alive[k];
         min = m.drops_between(p, kind, from_min, lo - D);
         max = m.drops_between(p, kind, from_max, hi + D);
-        if (c != C_NOBUF) max += m.amb_between(p, from_max, hi + D);
         if (k == 0) range = $sformatf("%0d..%0d", min, max);
         if (value >= min && value <= max) keep.push_back(m);
       end
--- a/tb/mcast_share_tb.sv
+++ b/tb/mcast_share_tb.sv
@@ -235,6 +235,7 @@
   string test_name;
   int    errors;
   int    unfair;
+  int    frames;                        // overload frames of each multicast run
 
   function automatic void fail(string msg);
     errors++;
@@ -273,16 +274,24 @@
   task automatic shares(input int c, input string what);
     int in_count [8];
     int drops [8];
+    int other [8];
+    int taken [8];
     int total;
     int cells;
+    int taken_total;
+    int fewest;
     int least;
     total = 0;
     cells = 0;
+    taken_total = 0;
     for (int p = 0; p < 8; p++) begin
       counter_read(p, C_IN, in_count[p]);
       counter_read(p, c, drops[p]);
+      counter_read(p, c == C_MCQ ? C_NOBUF : C_MCQ, other[p]);
+      taken[p] = in_count[p] - drops[p] - other[p];
       total += drops[p];
       cells += in_count[p];
+      taken_total += taken[p];
     end
     for (int p = 0; p < 8; p++)
       $display("%s drop share, input %0d: %0d of %0d (%0.1f %%), %0d cells in", what, p, drops[p], total,
@@ -300,6 +309,21 @@
                drops[least], total);
     end
     else $display("%s: fair, every input took at least half of an even share", what);
+
+    // Long runs (+frames above 64) also judge the cells taken in: each input at least 80% of
+    // an even share of them, so that freed entries that go out of place order show.
+    if (frames > 64 && c == C_MCQ) begin
+      fewest = 0;
+      for (int p = 1; p < 8; p++) if (taken[p] < taken[fewest]) fewest = p;
+      for (int p = 0; p < 8; p++)
+        $display("%s cells taken, input %0d: %0d of %0d", what, p, taken[p], taken_total);
+      if (10 * 8 * taken[fewest] < 8 * taken_total) begin
+        unfair++;
+        $display("%s: NOT FAIR, input %0d took %0d of %0d cells in, under 80%% of an even share",
+                 what, fewest, taken[fewest], taken_total);
+      end
+      else $display("%s: fair, every input took at least 80%% of an even share of the cells in", what);
+    end
   endtask
 
   // RUN
@@ -327,6 +351,9 @@
     apb_paddr = '0;
     apb_pwdata = '0;
     if (!$value$plusargs("test=%s", test_name)) test_name = "mcast_share";
+    // mcast_share_long runs 512 frames of each multicast overload, mcast_share 64;
+    // +frames=N sets another length
+    if (!$value$plusargs("frames=%d", frames)) frames = test_name == "mcast_share_long" ? 512 : 64;
 
     rst_n = 0;
     apb_presetn = 0;
@@ -347,17 +374,14 @@
 
     // multicast queue full, one cell released a frame
     core_reset();
-    overload(TR_SINGLE, 64);
+    overload(TR_SINGLE, frames);
     shares(C_MCQ, "multicast queue full, group {3}");
 
     // multicast queue full, one to four cells released a frame
     core_reset();
-    overload(TR_MIXED, 64);
+    overload(TR_MIXED, frames);
     shares(C_MCQ, "multicast queue full, groups of 2 to 4 outputs");
 
-    if (unfair > 0)
-      $display("KNOWN MISS: %0d of 3 overload runs share their drops unfairly. Multicast-queue-full drops are not shared out, so input 6 keeps every entry a release frees (open weakness in the design review)",
-               unfair);
     if (errors > 0 || unfair > 0) $display("BENCH FAIL %0d errors, %0d unfair shares", errors, unfair);
     else $display("BENCH PASS");
     $finish;
