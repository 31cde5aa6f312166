--- a/rtl/cell_allocator.sv
+++ b/rtl/cell_allocator.sv
@@ -12,7 +12,10 @@
 
   // RETURNS AT THE SCHEDULING POINT
   input  logic [15:0]  return_valid,
-  input  logic [127:0] return_addr
+  input  logic [127:0] return_addr,
+
+  // FIRST INPUT OF THE FRAME, for the multicast queue's room rule
+  output logic [2:0]   first_input
 );
 
   // Positions 0 to 15 whose index has bit k set
@@ -28,6 +31,7 @@
   logic         point;
 
   assign point = (slot == 4'd15);
+  assign first_input = rotate_q;
 
   // SEARCH, FIRST LEVEL
   // Runs in the even cycle before each allocation. The pending set joins the search for the
--- a/rtl/queue_manager.sv
+++ b/rtl/queue_manager.sv
@@ -96,6 +96,7 @@
   logic [7:0]   grant_addr;
   logic [15:0]  return_valid;
   logic [127:0] return_addr;
+  logic [2:0]   first_input;
 
   cell_allocator u_allocator (
     .clk          (clk),
@@ -106,7 +107,8 @@
     .grant        (grant),
     .grant_addr   (grant_addr),
     .return_valid (return_valid),
-    .return_addr  (return_addr)
+    .return_addr  (return_addr),
+    .first_input  (first_input)
   );
 
   always_ff @(posedge clk) begin
@@ -277,9 +279,33 @@
     .head_bitmap  (window_bitmap),
     .head_present (window_present),
     .count        (queue_count),
-    .full         (queue_full)
+    .full         ()
   );
 
+  // MULTICAST QUEUE ROOM
+  // The input that allocates first in the frame of r is also first to the entries that the
+  // last release freed, and the others follow in place order, k = (p - r) mod 8. Pushes come
+  // in the fixed order of the lookup, inputs 6, 7, 0, 1 to 5 (cycle 2p+4 of the frame of
+  // allocation), so input p holds back one entry for each input at a lower place whose push
+  // still comes after its own in this r: it finds the queue full when it holds MCQ_DEPTH - h
+  // cells or more, h = held(p, r), at most k. Input r holds back none and can fill the queue.
+  // r is the index in force at the push cycle, which for inputs 6 and 7 is one more than at
+  // their allocation. r advances at every point, so under overload each input is first once
+  // in eight frames.
+  function automatic logic [2:0] held(input logic [2:0] p, input logic [2:0] r);
+    logic [2:0] n;
+    n = '0;
+    for (int q = 0; q < 8; q++)
+      if (3'(3'(q) - r) < 3'(p - r) && 3'(3'(q) + 3'd2) > 3'(p + 3'd2))
+        n = n + 3'd1;
+    return n;
+  endfunction
+
+  logic [2:0] push_held;
+
+  assign push_held  = held(push_src_q, first_input);
+  assign queue_full = (8'(queue_count) + 8'(push_held)) >= 8'(MCQ_DEPTH);
+
   // SCHEDULER
   scheduler u_scheduler (
     .clk           (clk),
