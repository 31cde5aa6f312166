-- Cycle numbers are the full-size ones (16-cycle frame, eight phases, eight banks). The two modelled
-- inputs stand for ingress ports IN_PORT_0 and IN_PORT_1 and the two outputs for egress ports
-- OUT_PORT_0 and OUT_PORT_1. The other ports are idle, so their phases, link reads and bank slots stay
-- empty but keep their place in the frame.
--
-- The rotating index r picks the join cycle 2r+1. For the modelled inputs only three join places
-- differ: before input 0 picks (r = 0), after it and up to input 5's pick (r = 1..5), and after input
-- 5 (r = 6, 7). The model keeps the place, not r. To finish in five minutes it is held at r = 0, the
-- smallest reuse margin, with three cells, and input 0 sends unicast cells only. Raise MAX_PLACE to 2
-- and CELLS to 4, and allow every choice on input 0, for the full model (it ran past five minutes).
--
-- The multicast queue refuses input p's push when it holds 32 - h cells or more, h at most k =
-- (p - r) mod 8 (one for each input at a lower place whose push comes later in the frame). A queue
-- of two entries has no faithful scaled form of that threshold, so the rule is over-approximated. A push
-- that may sit at a place k above 0 under the frame's join place can be refused at any count, by a
-- choice taken with the cell's arrival, and every push is refused when the queue is full. Both
-- outcomes the rule can give at a place above 0 are thus among the model's choices, together with
-- refusals that the rule never makes. A push at place 0 sees the queue's own full flag, as before.
-- At r = 0 only input 5 can be refused early.

-- SIZES
const
  IN_PORT_0: 0;
  IN_PORT_1: 5;
  OUT_PORT_0: 0;
  OUT_PORT_1: 7;
  INPUTS: 2;
  OUTPUTS: 2;
  CELLS: 3;
  MCQ_DEPTH: 2;
  WINDOW: 2;
  BANKS: 8;
  FRAME: 16;
  POINT: 15;
  DRAIN_FRAMES: 7;       -- idle frames after which every cell must be free again
  MAX_PLACE: 0;          -- join places tried at each point

type
  Input: 0..INPUTS-1;
  Output: 0..OUTPUTS-1;
  Cell: 0..CELLS-1;
  Entry: 0..MCQ_DEPTH-1;
  Bank: 0..BANKS-1;
  Slot: 0..FRAME-1;
  Port: 0..7;
  Count: 0..CELLS;
  Bitmap: array[Output] of boolean;
  CellSet: array[Cell] of boolean;

  -- ghost identity of one allocation of a cell
  Tag: record
    src: Input;
    generation: boolean;
  end;

  Owner: enum { G_FREE, G_PENDING, G_WRITING, G_QUEUED, G_SCHEDULED, G_RETURNING };

  Arrival: record
    valid: boolean;
    allocated: boolean;
    cell: Cell;
    mcast: boolean;
    dest: Output;
    bitmap: Bitmap;     -- group table result
    err: boolean;       -- at least one missing beat
    tag: Tag;
    dropped: boolean;   -- dropped after allocation, banks still written
  end;

  Read: record
    valid: boolean;
    cell: Cell;
    tag: Tag;
    err: boolean;
  end;

var
  slot: Slot;
  join_slot: Slot;       -- 2r+1 of the present frame
  quiet: 0..DRAIN_FRAMES;

  -- ALLOCATOR
  free: CellSet;
  pending: CellSet;
  returning: CellSet;      -- returns at the next point

  -- INGRESS SIDE
  current: array[Input] of Arrival;    -- cell whose beat 0 was at the last phase
  previous: array[Input] of Arrival;   -- its predecessor, still writing banks 6 and 7

  -- LISTS AND LINK MACRO
  head: array[Output] of Cell;
  tail: array[Output] of Cell;
  length: array[Output] of Count;
  advance: array[Output] of boolean;   -- head advance owed after the point
  link: array[Cell] of Cell;

  -- MULTICAST QUEUE
  mcq: array[Entry] of record
    cell: Cell;
    bitmap: Bitmap;
  end;
  mcq_count: 0..MCQ_DEPTH;

  -- SCHEDULER DECISION (taken in cycle 14)
  decided: boolean;
  released: 0..WINDOW;
  covered: Bitmap;
  take: Bitmap;

  -- EGRESS SIDE
  scheduled: array[Output] of Read;    -- chosen at the point, read in the next frame
  reading: array[Output] of Read;      -- descriptor taken at 2j, banks read at 2j+2b+1

  -- MACROS AND FLAGS
  bank: array[Cell] of array[Bank] of Tag;
  descriptor: array[Cell] of Tag;
  err_flag: array[Cell] of boolean;

  -- GHOSTS
  owner: array[Cell] of Owner;
  owner_tag: array[Cell] of Tag;
  owner_err: array[Cell] of boolean;
  owner_mcast: array[Cell] of boolean;
  owner_dest: array[Cell] of Output;
  rank: array[Cell] of Count;
  generation: array[Cell] of boolean;
  fresh: array[Cell] of array[Bank] of boolean;     -- bank written by the present owner

-- HELPERS
function InPort(i: Input): Port;
begin
  if i = 0 then return IN_PORT_0; else return IN_PORT_1; endif;
end;

function OutPort(j: Output): Port;
begin
  if j = 0 then return OUT_PORT_0; else return OUT_PORT_1; endif;
end;

-- true when some r of the join place puts input i at a place k above 0
function Behind(i: Input): boolean;
var low, high: Port;
begin
  if join_slot = 1 then low := 0; high := 0;
  elsif join_slot = 3 then low := 1; high := 5;
  else low := 6; high := 7;
  endif;
  for r: Port do
    if r >= low & r <= high & (InPort(i) + 8 - r) % 8 != 0 then return true; endif;
  endfor;
  return false;
end;

-- cycles since a port's phase 2p
function Since(p: Port): Slot;
begin
  return (slot + FRAME - 2 * p) % FRAME;
end;

function SameTag(a: Tag; b: Tag): boolean;
begin
  return a.src = b.src & a.generation = b.generation;
end;

function Disjoint(a: Bitmap; b: Bitmap): boolean;
begin
  for j: Output do if a[j] & b[j] then return false; endif; endfor;
  return true;
end;

function Empty(b: Bitmap): boolean;
begin
  for j: Output do if b[j] then return false; endif; endfor;
  return true;
end;

function Older(c: Cell): Count;
var n: Count;
begin
  n := 0;
  for d: Cell do
    if d != c & owner[d] = G_QUEUED & owner_mcast[d] = owner_mcast[c] then
      if owner_mcast[c] then
        n := n + 1;
      elsif owner_tag[d].src = owner_tag[c].src & owner_dest[d] = owner_dest[c] then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure Unqueue(c: Cell);
begin
  if rank[c] != 0 then error "cell scheduled out of order"; endif;
  for d: Cell do
    if d != c & owner[d] = G_QUEUED & owner_mcast[d] = owner_mcast[c] then
      if owner_mcast[c] then
        rank[d] := rank[d] - 1;
      elsif owner_tag[d].src = owner_tag[c].src & owner_dest[d] = owner_dest[c] then
        rank[d] := rank[d] - 1;
      endif;
    endif;
  endfor;
  undefine rank[c];
  owner[c] := G_SCHEDULED;
end;

procedure GiveBack(c: Cell);
begin
  if returning[c] | pending[c] | free[c] then error "cell freed twice"; endif;
  returning[c] := true;
end;

-- The generation only has to differ from that of a cell record still in flight, so it is derived
-- from those records instead of counted, to keep allocation history out of the state.
function NewGeneration(c: Cell): boolean;
begin
  for j: Output do
    if reading[j].valid & reading[j].cell = c then return !reading[j].tag.generation; endif;
    if scheduled[j].valid & scheduled[j].cell = c then return !scheduled[j].tag.generation; endif;
  endfor;
  for i: Input do
    if previous[i].valid & previous[i].allocated & previous[i].cell = c then
      return !previous[i].tag.generation;
    endif;
  endfor;
  return true;
end;

-- BANK WRITE
procedure Write(i: Input; a: Arrival; b: Bank);
var c: Cell;
begin
  if a.valid & a.allocated then
    c := a.cell;
    for j: Output do
      if reading[j].valid & reading[j].cell = c & !SameTag(reading[j].tag, a.tag)
         & Since(OutPort(j)) <= 2 * b + 1 then
        error "cell rewritten while an output still reads it";
      endif;
    endfor;
    -- A dropped cell's write commands are already in the bank row, so its last banks may be
    -- written after the address has a new owner. That owner must not have reached the bank yet.
    if !SameTag(owner_tag[c], a.tag) then
      if !a.dropped then error "bank written by a writer that lost the cell"; endif;
      if fresh[c][b] then error "late write of a dropped cell lands on its new owner's data"; endif;
    else
      fresh[c][b] := true;
    endif;
    bank[c][b] := a.tag;
  endif;
end;

-- ONE CYCLE
procedure Cycle(choice: 0..6; place: 0..2; refuse: boolean);
var
  c: Cell;
  e: Slot;
  found: boolean;
  taken: Bitmap;
  stop: boolean;
  n: 0..WINDOW;
  read_set: CellSet;
  was_pending: CellSet;
  sampled_err: boolean;
  held: boolean;
  full: boolean;
begin
  was_pending := pending;

  -- Decision from the state valid in cycle 14
  if slot = POINT - 1 then
    decided := true;
    for j: Output do taken[j] := false; endfor;
    stop := false;
    n := 0;
    for k: 0..WINDOW-1 do
      if !stop & k < mcq_count & Disjoint(taken, mcq[k].bitmap) then
        for j: Output do taken[j] := taken[j] | mcq[k].bitmap[j]; endfor;
        n := n + 1;
      else
        stop := true;
      endif;
    endfor;
    released := n;
    covered := taken;
    for j: Output do
      take[j] := !taken[j] & length[j] > 0;
      if advance[j] then error "head advance still owed at the decision"; endif;
    endfor;
  endif;

  -- Head advance, one output per cycle, port j at slot j
  for j: Output do
    if slot = OutPort(j) & advance[j] then
      head[j] := link[head[j]];
      advance[j] := false;
    endif;
  endfor;

  -- Egress reads, descriptor at 2j, banks at 2j+2b+1
  for j: Output do
    e := Since(OutPort(j));
    if e = 0 then
      reading[j] := scheduled[j];
      undefine scheduled[j];
      scheduled[j].valid := false;
      if reading[j].valid then
        if !SameTag(descriptor[reading[j].cell], reading[j].tag) then error "descriptor read before it was written"; endif;
      else
        undefine reading[j];
        reading[j].valid := false;
      endif;
    endif;
    if e % 2 = 1 & reading[j].valid then
      c := reading[j].cell;
      if !SameTag(bank[c][(e - 1) / 2], reading[j].tag) then
        error "output reads a bank that does not hold its cell";
      endif;
    endif;
  endfor;

  -- Ingress pipeline of each modelled input
  for i2: Input do
    e := Since(InPort(i2));

    -- beat 0 at the phase
    if e = 0 then
      previous[i2] := current[i2];
      undefine current[i2];
      current[i2].valid := false;
      current[i2].dropped := false;
      current[i2].allocated := false;
      if choice > 0 & (i2 = 0 ? slot = 2 * IN_PORT_0 : slot = 2 * IN_PORT_1) then
        current[i2].valid := true;
        current[i2].err := choice = 6;
        if choice <= 2 | choice = 6 then
          current[i2].mcast := false;
          current[i2].dest := (choice = 6 ? 0 : choice - 1);
        else
          current[i2].mcast := true;
          current[i2].bitmap[0] := choice = 5;
          current[i2].bitmap[1] := choice >= 4;
        endif;
        quiet := 0;
      endif;
    endif;

    -- Previous cell tail: bank 6 and the error flag at 2i+16, bank 7 at 2i+18
    if e = 0 & previous[i2].valid & previous[i2].allocated then
      Write(i2, previous[i2], 6);
      err_flag[previous[i2].cell] := previous[i2].err;
      if owner[previous[i2].cell] = G_WRITING & SameTag(owner_tag[previous[i2].cell], previous[i2].tag) then
        error "cell still owned by its writer after the last beat";
      endif;
    endif;
    if e = 2 then
      Write(i2, previous[i2], 7);
      undefine previous[i2];
      previous[i2].valid := false;
      previous[i2].allocated := false;
    endif;

    -- Banks 0 to 5 of the current cell at 2i+2b+4
    if e >= 4 & e % 2 = 0 then
      Write(i2, current[i2], (e - 4) / 2);
    endif;
  endfor;

  -- Pending addresses join at the allocation of input r
  if slot = join_slot then
    for d: Cell do
      if was_pending[d] then
        if owner[d] != G_PENDING then error "joined a cell that is not pending"; endif;
        owner[d] := G_FREE;
        free[d] := true;
        pending[d] := false;
      endif;
    endfor;
  endif;

  -- Allocation at 2i+1, descriptor and link write at 2i+2, lookup back and push at 2i+4
  for i2: Input do
    e := Since(InPort(i2));
    if e = 1 & current[i2].valid then
      found := false;
      for d: Cell do
        if !found & free[d] then c := d; found := true; endif;
      endfor;
      current[i2].allocated := found;
      if found then
        if owner[c] != G_FREE then error "cell handed out while in use"; endif;
        free[c] := false;
        owner[c] := G_WRITING;
        generation[c] := NewGeneration(c);
        undefine link[c];
        for b: Bank do fresh[c][b] := false; endfor;
        owner_tag[c].src := i2;
        owner_tag[c].generation := generation[c];
        owner_err[c] := current[i2].err;
        owner_mcast[c] := current[i2].mcast;
        if current[i2].mcast then undefine owner_dest[c]; else owner_dest[c] := current[i2].dest; endif;
        current[i2].cell := c;
        current[i2].tag := owner_tag[c];
      else
        undefine current[i2].cell;
        current[i2].dropped := true;
      endif;
    endif;

    if e = 2 & current[i2].valid & current[i2].allocated then
      c := current[i2].cell;
      descriptor[c] := current[i2].tag;
      if !current[i2].mcast then
        rank[c] := Older(c);
        owner[c] := G_QUEUED;
        if length[current[i2].dest] = 0 then
          head[current[i2].dest] := c;
        else
          link[tail[current[i2].dest]] := c;
        endif;
        tail[current[i2].dest] := c;
        length[current[i2].dest] := length[current[i2].dest] + 1;
      endif;
    endif;

    if e = 4 & current[i2].valid & current[i2].allocated & current[i2].mcast then
      c := current[i2].cell;
      full := mcq_count = MCQ_DEPTH | (refuse & Behind(i2));
      if Empty(current[i2].bitmap) | full then
        current[i2].dropped := true;
        owner[c] := G_RETURNING;
        GiveBack(c);
      else
        rank[c] := Older(c);
        owner[c] := G_QUEUED;
        mcq[mcq_count].cell := c;
        mcq[mcq_count].bitmap := current[i2].bitmap;
        mcq_count := mcq_count + 1;
      endif;
    endif;
  endfor;

  -- Scheduling point
  if slot = POINT then
    -- every address read in this frame returns
    for d: Cell do read_set[d] := false; endfor;
    for j: Output do
      if reading[j].valid then read_set[reading[j].cell] := true; endif;
    endfor;
    for d: Cell do
      if read_set[d] then
        if owner[d] != G_SCHEDULED then error "returned cell was not scheduled"; endif;
        GiveBack(d);
        owner[d] := G_RETURNING;
      endif;
    endfor;
    for j: Output do
      if reading[j].valid then
        c := reading[j].cell;
        sampled_err := err_flag[c];
        if sampled_err != reading[j].err then error "error flag sampled from another writer"; endif;
      endif;
    endfor;

    for k: 0..WINDOW-1 do
      if k < released then
        c := mcq[k].cell;
        Unqueue(c);
        for j: Output do
          if mcq[k].bitmap[j] then
            scheduled[j].valid := true;
            scheduled[j].cell := c;
            scheduled[j].tag := owner_tag[c];
            scheduled[j].err := owner_err[c];
          endif;
        endfor;
      endif;
    endfor;
    for k: 0..MCQ_DEPTH-1 do
      if k + released < mcq_count then mcq[k] := mcq[k + released]; endif;
    endfor;
    mcq_count := mcq_count - released;
    for k: 0..MCQ_DEPTH-1 do
      if k >= mcq_count then undefine mcq[k]; endif;
    endfor;

    for j: Output do
      if take[j] then
        c := head[j];
        Unqueue(c);
        if owner_mcast[c] | owner_dest[c] != j then error "unicast head is not for this output"; endif;
        scheduled[j].valid := true;
        scheduled[j].cell := c;
        scheduled[j].tag := owner_tag[c];
        scheduled[j].err := owner_err[c];
        length[j] := length[j] - 1;
        advance[j] := length[j] > 0;
        if length[j] = 0 then undefine head[j]; undefine tail[j]; endif;
      elsif !covered[j] then
        undefine scheduled[j];
        scheduled[j].valid := false;
      endif;
    endfor;

    for d: Cell do
      if returning[d] then
        if owner[d] != G_RETURNING then error "returned cell still in use"; endif;
        owner[d] := G_PENDING;
        pending[d] := true;
        returning[d] := false;
      endif;
    endfor;
    decided := false;
    undefine released;
    undefine covered;
    undefine take;
    join_slot := (place = 0 ? 1 : (place = 1 ? 3 : 15));
    if quiet < DRAIN_FRAMES then quiet := quiet + 1; endif;
  endif;

  -- Egress reads end at 2j+15
  for j: Output do
    if Since(OutPort(j)) = FRAME - 1 then
      undefine reading[j];
      reading[j].valid := false;
    endif;
  endfor;

  -- Forget the contents of a free cell nobody reads or writes, to keep the state count down
  for d: Cell do
    held := owner[d] != G_FREE;
    for j: Output do
      if reading[j].valid & reading[j].cell = d then held := true; endif;
    endfor;
    for i2: Input do
      if current[i2].valid & current[i2].allocated & current[i2].cell = d then held := true; endif;
      if previous[i2].valid & previous[i2].allocated & previous[i2].cell = d then held := true; endif;
    endfor;
    if !held then
      undefine bank[d];
      undefine descriptor[d];
      undefine err_flag[d];
      undefine generation[d];
      undefine fresh[d];
      undefine owner_tag[d];
      undefine owner_err[d];
      undefine owner_mcast[d];
      undefine owner_dest[d];
      undefine link[d];
    endif;
  endfor;

  slot := (slot + 1) % FRAME;
end;

-- RULES
-- choice 0 idle, 1 and 2 unicast to output 0 or 1, 3 to 5 multicast with bitmap 00, 01 or 11,
-- 6 unicast to output 0 with a missing beat
-- Cycles without a choice run inside the rule, so only the phases and the point are stored states.
-- The push at 2i+4 falls inside the rule of input i's phase, so refuse is chosen with the cell. It is
-- offered only where it can change the outcome (a cell to push, room left, a place above 0), since
-- the push sees the same count as the phase.
ruleset choice: 0..6; place: 0..2; refuse: boolean do
  rule "cycle"
    (choice = 0 | (slot = 2 * IN_PORT_0 & choice <= 2) | slot = 2 * IN_PORT_1)
    & (place = 0 | slot = POINT) & place <= MAX_PLACE
    & (!refuse | (choice >= 4 & choice <= 5 & mcq_count < MCQ_DEPTH
                  & ((slot = 2 * IN_PORT_0 & Behind(0)) | (slot = 2 * IN_PORT_1 & Behind(1)))))
  ==>
  begin
    Cycle(choice, place, refuse);
    while slot != 2 * IN_PORT_0 & slot != 2 * IN_PORT_1 & slot != POINT do
      Cycle(0, 0, refuse);
    endwhile;
  end;
endruleset;

-- RESET
startstate
begin
  slot := 0;
  join_slot := 1;
  quiet := 0;
  for c: Cell do
    free[c] := true;
    pending[c] := false;
    returning[c] := false;
    owner[c] := G_FREE;
    undefine generation[c];
    undefine err_flag[c];
    undefine fresh[c];
  endfor;
  undefine current;
  undefine previous;
  for i: Input do
    current[i].valid := false;
    current[i].allocated := false;
    previous[i].valid := false;
    previous[i].allocated := false;
  endfor;
  undefine head;
  undefine tail;
  for j: Output do length[j] := 0; advance[j] := false; endfor;
  undefine link;
  undefine mcq;
  mcq_count := 0;
  decided := false;
  undefine released;
  undefine covered;
  undefine take;
  undefine scheduled;
  undefine reading;
  for j: Output do scheduled[j].valid := false; reading[j].valid := false; endfor;
  undefine bank;
  undefine descriptor;
  undefine owner_tag;
  undefine owner_err;
  undefine owner_mcast;
  undefine owner_dest;
  undefine rank;
end;

-- CHECKS
invariant "allocator and owner agree"
  forall c: Cell do
    free[c] = (owner[c] = G_FREE) & pending[c] = (owner[c] = G_PENDING)
  endforall;

invariant "every cell free after idle frames"
  quiet = DRAIN_FRAMES & slot = POINT ->
    forall c: Cell do owner[c] = G_FREE | owner[c] = G_PENDING endforall
    & mcq_count = 0 & length[0] = 0 & length[1] = 0;
