diff --git a/tb/isar_sbuf_ref.sv b/tb/isar_sbuf_ref.sv
index 8d30c02..76f141b 100644
--- a/tb/isar_sbuf_ref.sv
+++ b/tb/isar_sbuf_ref.sv
@@ -149,10 +149,10 @@ package isar_sbuf_ref_pkg;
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
@@ -173,8 +173,7 @@ package isar_sbuf_ref_pkg;
     int        out_start [PORTS][$];
 
     int        drops [PORTS][3];
-    int        amb [PORTS];           // zero bitmap and queue full at once
-    int        drop_log [$];          // {cycle, port, kind}, kind 3 for amb
+    int        drop_log [$];          // {cycle, port, kind}
     int        discards;
     int        last_discard;
 
@@ -198,7 +197,6 @@ package isar_sbuf_ref_pkg;
       chosen     = 0;
       need       = 0;
       foreach (drops[p, k]) drops[p][k] = 0;
-      foreach (amb[p]) amb[p] = 0;
     endfunction
 
     function sbuf_model clone();
@@ -214,7 +212,6 @@ package isar_sbuf_ref_pkg;
         m.ulist[j]     = ulist[j];
         m.out_cell[j]  = out_cell[j];
         m.out_start[j] = out_start[j];
-        m.amb[j]       = amb[j];
         for (int k = 0; k < 3; k++) m.drops[j][k] = drops[j][k];
       end
       m.drop_log = drop_log;
@@ -252,6 +249,23 @@ package isar_sbuf_ref_pkg;
       drop_log.push_back(t * 32 + port * 4 + kind);
     endfunction
 
+    // Queue room at a push from input port. The queue is full for the input at place
+    // k = (port - r) mod 8 once it holds MCQ_DEPTH - k cells. Phases of r that disagree on
+    // the outcome are a choice, and the history keeps only the phases of the outcome taken.
+    // Returns 1 for full, 0 for room, -1 when the caller must fork.
+    local function int queue_full(int port);
+      bit [7:0] full_at;
+      int       pick;
+      for (int o = 0; o < 8; o++)
+        full_at[o] = mcq_cell.size() + ((port - frame - o) & 7) >= MCQ_DEPTH;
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
@@ -327,23 +341,25 @@ package isar_sbuf_ref_pkg;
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
@@ -472,8 +488,10 @@ package isar_sbuf_ref_pkg;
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
@@ -487,10 +505,6 @@ package isar_sbuf_ref_pkg;
       end
       return n;
     endfunction
-
-    function int amb_between(int port, int from, int upto);
-      return drops_between(port, 3, from, upto);
-    endfunction
   endclass
 
   // MANAGER OF THE OPEN HISTORIES
@@ -508,10 +522,12 @@ package isar_sbuf_ref_pkg;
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
diff --git a/tb/isar_sbuf_tb.sv b/tb/isar_sbuf_tb.sv
index 3084e5e..a5376de 100644
--- a/tb/isar_sbuf_tb.sv
+++ b/tb/isar_sbuf_tb.sv
@@ -518,7 +518,7 @@ module isar_sbuf_tb;
       end
       frame_base = now - 2 * seen;
       slot_known = 1;
-      model.start();
+      model.start((frame_base - release_cyc - 4) >>> 4);
 
       // two flops release rst_async_n and two more rst_sync_n, so slot 0 is the cycle that
       // starts at the fourth clk edge after the pin rises
@@ -1035,7 +1035,6 @@ module isar_sbuf_tb;
         m = model.alive[k];
         min = m.drops_between(p, kind, from_min, lo - D);
         max = m.drops_between(p, kind, from_max, hi + D);
-        if (c != C_NOBUF) max += m.amb_between(p, from_max, hi + D);
         if (k == 0) range = $sformatf("%0d..%0d", min, max);
         if (value >= min && value <= max) keep.push_back(m);
       end
