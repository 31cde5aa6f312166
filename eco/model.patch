--- a/model/qm_pipeline.m
+++ b/model/qm_pipeline.m
@@ -8,6 +8,15 @@
 -- 5 (r = 6, 7). The model keeps the place, not r. To finish in five minutes it is held at r = 0, the
 -- smallest reuse margin, with three cells, and input 0 sends unicast cells only. Raise MAX_PLACE to 2
 -- and CELLS to 4, and allow every choice on input 0, for the full model (it ran past five minutes).
+--
+-- The multicast queue refuses input p's push when it holds 32 - h cells or more, h at most k =
+-- (p - r) mod 8 (one for each input at a lower place whose push comes later in the frame). A queue
+-- of two entries has no faithful scaled form of that threshold, so the rule is over-approximated. A push
+-- that may sit at a place k above 0 under the frame's join place can be refused at any count, by a
+-- choice taken with the cell's arrival, and every push is refused when the queue is full. Both
+-- outcomes the rule can give at a place above 0 are thus among the model's choices, together with
+-- refusals that the rule never makes. A push at place 0 sees the queue's own full flag, as before.
+-- At r = 0 only input 5 can be refused early.
 
 -- SIZES
 const
@@ -129,6 +138,20 @@
   if j = 0 then return OUT_PORT_0; else return OUT_PORT_1; endif;
 end;
 
+-- true when some r of the join place puts input i at a place k above 0
+function Behind(i: Input): boolean;
+var low, high: Port;
+begin
+  if join_slot = 1 then low := 0; high := 0;
+  elsif join_slot = 3 then low := 1; high := 5;
+  else low := 6; high := 7;
+  endif;
+  for r: Port do
+    if r >= low & r <= high & (InPort(i) + 8 - r) % 8 != 0 then return true; endif;
+  endfor;
+  return false;
+end;
+
 -- cycles since a port's phase 2p
 function Since(p: Port): Slot;
 begin
@@ -231,7 +254,7 @@
 end;
 
 -- ONE CYCLE
-procedure Cycle(choice: 0..6; place: 0..2);
+procedure Cycle(choice: 0..6; place: 0..2; refuse: boolean);
 var
   c: Cell;
   e: Slot;
@@ -243,6 +266,7 @@
   was_pending: CellSet;
   sampled_err: boolean;
   held: boolean;
+  full: boolean;
 begin
   was_pending := pending;
 
@@ -404,7 +428,8 @@
 
     if e = 4 & current[i2].valid & current[i2].allocated & current[i2].mcast then
       c := current[i2].cell;
-      if Empty(current[i2].bitmap) | mcq_count = MCQ_DEPTH then
+      full := mcq_count = MCQ_DEPTH | (refuse & Behind(i2));
+      if Empty(current[i2].bitmap) | full then
         current[i2].dropped := true;
         owner[c] := G_RETURNING;
         GiveBack(c);
@@ -535,15 +560,20 @@
 -- choice 0 idle, 1 and 2 unicast to output 0 or 1, 3 to 5 multicast with bitmap 00, 01 or 11,
 -- 6 unicast to output 0 with a missing beat
 -- Cycles without a choice run inside the rule, so only the phases and the point are stored states.
-ruleset choice: 0..6; place: 0..2 do
+-- The push at 2i+4 falls inside the rule of input i's phase, so refuse is chosen with the cell. It is
+-- offered only where it can change the outcome (a cell to push, room left, a place above 0), since
+-- the push sees the same count as the phase.
+ruleset choice: 0..6; place: 0..2; refuse: boolean do
   rule "cycle"
     (choice = 0 | (slot = 2 * IN_PORT_0 & choice <= 2) | slot = 2 * IN_PORT_1)
     & (place = 0 | slot = POINT) & place <= MAX_PLACE
+    & (!refuse | (choice >= 4 & choice <= 5 & mcq_count < MCQ_DEPTH
+                  & ((slot = 2 * IN_PORT_0 & Behind(0)) | (slot = 2 * IN_PORT_1 & Behind(1)))))
   ==>
   begin
-    Cycle(choice, place);
+    Cycle(choice, place, refuse);
     while slot != 2 * IN_PORT_0 & slot != 2 * IN_PORT_1 & slot != POINT do
-      Cycle(0, 0);
+      Cycle(0, 0, refuse);
     endwhile;
   end;
 endruleset;
