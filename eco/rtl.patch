--- a/rtl/cell_allocator.sv	2026-12-22 07:32:42.631967635 +0000
+++ b/rtl/cell_allocator.sv	2026-12-22 07:32:42.797329842 +0000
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
--- a/rtl/queue_manager.sv	2026-12-22 07:32:42.632513577 +0000
+++ b/rtl/queue_manager.sv	2026-12-22 07:33:55.298619674 +0000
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
@@ -277,9 +279,20 @@
     .head_bitmap  (window_bitmap),
     .head_present (window_present),
     .count        (queue_count),
-    .full         (queue_full)
+    .full         ()
   );
 
+  // MULTICAST QUEUE ROOM
+  // The input that allocates first in this frame (r) is also first to the entries that the
+  // last release freed: input p, at place k = (p - r) mod 8 of the frame's order, finds the
+  // queue full when it holds 32 - k cells or more. Input r can fill the queue, the input
+  // after it all but one entry, and so on to the last, which leaves seven free. r advances
+  // at every point, so under overload each input is first once in eight frames.
+  logic [2:0] push_place;
+
+  assign push_place = push_src_q - first_input;
+  assign queue_full = (8'(queue_count) + 8'(push_place)) >= 8'(MCQ_DEPTH);
+
   // SCHEDULER
   scheduler u_scheduler (
     .clk           (clk),
