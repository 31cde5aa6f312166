-- SIZES
const
  INPUTS: 2;
  OUTPUTS: 2;
  CELLS: 4;
  MCQ_DEPTH: 2;
  WINDOW: 2;
  BOX: 2;                -- inbox depth of every agent
  DRAIN_FRAMES: 6;       -- idle frames after which every cell must be free again
  SHARE: 2;              -- unicast cells an output may hold

  ALLOC: 0;
  SCHED: 1;
  MCQ: 2;
  FIRST_INPUT: 3;
  FIRST_LIST: FIRST_INPUT + INPUTS;
  FIRST_OUTPUT: FIRST_LIST + OUTPUTS;
  AGENTS: FIRST_OUTPUT + OUTPUTS;

type
  Input: 0..INPUTS-1;
  Output: 0..OUTPUTS-1;
  Cell: 0..CELLS-1;
  Entry: 0..MCQ_DEPTH-1;
  Agent: 0..AGENTS-1;
  Count: 0..CELLS;
  Bitmap: array[Output] of boolean;
  CellSet: array[Cell] of boolean;

  Kind: enum { REQ, GRANT, NOBUF, APPEND, PUSH, DROP, FREE_BATCH, POINT, WINDOW_OUT, TAKE, HEAD_CELL, NO_CELL, READ_START };

  Msg: record
    kind: Kind;
    cell: Cell;
    input: Input;
    output: Output;
    mcast: boolean;
    bitmap: Bitmap;
    window: array[0..WINDOW-1] of Cell;
    used: 0..WINDOW;
    returned: CellSet;
  end;

  Inbox: record
    count: 0..BOX;
    msg: array[0..BOX-1] of Msg;
  end;

  -- ghost ownership of a cell
  Owner: enum { G_FREE, G_PENDING, G_ALLOCATED, G_QUEUED, G_SCHEDULED, G_RETURNING };

  Content: record
    src: Input;
    mcast: boolean;
    dest: Output;
    bitmap: Bitmap;
  end;

  InputState: enum { IN_IDLE, IN_WAIT, IN_DONE };
  OutputState: enum { OUT_IDLE, OUT_READING };
  SchedState: enum { S_IDLE, S_WAIT_WINDOW, S_WAIT_HEADS };

var
  box: array[Agent] of Inbox;
  slot: 0..INPUTS;                       -- INPUTS = the scheduling point
  rotate: Input;                         -- fair sharing index r
  quiet: 0..DRAIN_FRAMES;

  -- ALLOCATOR
  free: CellSet;
  pending: CellSet;
  returning: CellSet;
  held: array[Output] of 0..SHARE;       -- unicast cells counted against each output
  given: Bitmap;                         -- lists that gave a cell at the last point

  -- INPUTS
  input: array[Input] of record
    state: InputState;
    mcast: boolean;
    dest: Output;
    bitmap: Bitmap;
  end;

  -- LISTS
  list: array[Output] of record
    head: Cell;
    tail: Cell;
    length: Count;
  end;
  next: array[Cell] of Cell;

  -- MULTICAST QUEUE
  mcq: array[Entry] of record
    cell: Cell;
    bitmap: Bitmap;
  end;
  mcq_count: 0..MCQ_DEPTH;

  -- SCHEDULER
  sched: SchedState;
  waiting: 0..OUTPUTS;
  reading: CellSet;

  -- OUTPUTS
  output: array[Output] of record
    state: OutputState;
    cell: Cell;
  end;

  -- CELL BUFFER AND GHOSTS
  content: array[Cell] of Content;
  owner: array[Cell] of Owner;
  readers: array[Cell] of Bitmap;
  expected: array[Cell] of Bitmap;      -- outputs that still have to read the cell
  rank: array[Cell] of Count;           -- older queued cells of the same input and output (unicast) or in the queue (multicast)

-- HELPERS
function InputAgent(i: Input): Agent; begin return FIRST_INPUT + i; end;
function ListAgent(j: Output): Agent; begin return FIRST_LIST + j; end;
function OutputAgent(j: Output): Agent; begin return FIRST_OUTPUT + j; end;

function Empty(b: Bitmap): boolean;
begin
  for j: Output do if b[j] then return false; endif; endfor;
  return true;
end;

function Disjoint(a: Bitmap; b: Bitmap): boolean;
begin
  for j: Output do if a[j] & b[j] then return false; endif; endfor;
  return true;
end;

procedure Send(a: Agent; m: Msg);
begin
  if box[a].count = BOX then error "inbox overflow"; endif;
  box[a].msg[box[a].count] := m;
  box[a].count := box[a].count + 1;
end;

procedure Pop(a: Agent);
begin
  for k: 0..BOX-2 do
    if k + 1 < box[a].count then box[a].msg[k] := box[a].msg[k+1]; endif;
  endfor;
  box[a].count := box[a].count - 1;
  undefine box[a].msg[box[a].count];
end;

procedure SendCell(a: Agent; k: Kind; c: Cell);
var m: Msg;
begin
  undefine m;
  m.kind := k;
  m.cell := c;
  Send(a, m);
end;

procedure SendKind(a: Agent; k: Kind);
var m: Msg;
begin
  undefine m;
  m.kind := k;
  Send(a, m);
end;

function Quiet(): boolean;
begin
  for a: Agent do
    if a < FIRST_OUTPUT & box[a].count > 0 then return false; endif;
  endfor;
  return true;
end;

-- Pending addresses join the allocatable set at input r's allocation.
procedure Join();
begin
  for j: Output do
    if given[j] then
      held[j] := held[j] - 1;
      given[j] := false;
    endif;
  endfor;

  for c: Cell do
    if pending[c] then
      if owner[c] != G_PENDING then error "joined a cell that is not pending"; endif;
      owner[c] := G_FREE;
      free[c] := true;
      pending[c] := false;
      undefine content[c];
      undefine next[c];
    endif;
  endfor;
end;

-- Unicast order ranks are kept per input and output.
procedure Unqueue(c: Cell);
begin
  for d: Cell do
    if d != c & owner[d] = G_QUEUED & !content[d].mcast & !content[c].mcast
       & content[d].src = content[c].src & content[d].dest = content[c].dest then
      rank[d] := rank[d] - 1;
    endif;
    if d != c & owner[d] = G_QUEUED & content[d].mcast & content[c].mcast then
      rank[d] := rank[d] - 1;
    endif;
  endfor;
end;

function Older(c: Cell): Count;
var n: Count;
begin
  n := 0;
  for d: Cell do
    if d != c & owner[d] = G_QUEUED then
      if content[c].mcast & content[d].mcast then n := n + 1; endif;
      if !content[c].mcast & !content[d].mcast & content[d].src = content[c].src
         & content[d].dest = content[c].dest then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- Unicast cells of output j from their grant to the point that takes them off the list.
-- A granted cell is still unwritten while its grant waits in the input's inbox.
function Charged(j: Output): 0..CELLS+1;
var n: 0..CELLS+1;
begin
  n := 0;
  for c: Cell do
    if (owner[c] = G_ALLOCATED | owner[c] = G_QUEUED) & !isundefined(content[c].mcast) then
      if !content[c].mcast & content[c].dest = j then n := n + 1; endif;
    endif;
  endfor;
  for i: Input do
    if box[InputAgent(i)].count > 0 & box[InputAgent(i)].msg[0].kind = GRANT
       & !input[i].mcast & input[i].dest = j then
      n := n + 1;
    endif;
  endfor;
  if given[j] then n := n + 1; endif;
  return n;
end;

function QueuedCells(): Count;
var n: Count;
begin
  n := 0;
  for c: Cell do if owner[c] = G_QUEUED then n := n + 1; endif; endfor;
  return n;
end;

-- ALLOCATOR
procedure AllocReceive(m: Msg);
var c: Cell; found: boolean;
begin
  switch m.kind
  case REQ:
    found := false;
    for d: Cell do
      if !found & free[d] then c := d; found := true; endif;
    endfor;
    if !m.mcast & held[m.output] = SHARE then
      cover "unicast refused with a cell free" found;
      SendKind(InputAgent(m.input), NOBUF);
    elsif found then
      if owner[c] != G_FREE then error "cell handed out while in use"; endif;
      free[c] := false;
      owner[c] := G_ALLOCATED;
      if !m.mcast then held[m.output] := held[m.output] + 1; endif;
      SendCell(InputAgent(m.input), GRANT, c);
    else
      SendKind(InputAgent(m.input), NOBUF);
    endif;
  case DROP:
    if owner[m.cell] != G_ALLOCATED | returning[m.cell] then error "dropped cell not owned by a writer"; endif;
    owner[m.cell] := G_RETURNING;
    returning[m.cell] := true;
  case FREE_BATCH:
    for c2: Cell do
      if m.returned[c2] then
        if owner[c2] != G_SCHEDULED | pending[c2] | free[c2] then error "cell freed twice"; endif;
        if !Empty(expected[c2]) then error "cell freed before every output read it"; endif;
        owner[c2] := G_PENDING;
        pending[c2] := true;
      endif;
      if returning[c2] then
        owner[c2] := G_PENDING;
        pending[c2] := true;
        returning[c2] := false;
      endif;
    endfor;
  else
    error "allocator: unexpected message";
  endswitch;
end;

-- INPUT
procedure InputReceive(i: Input; m: Msg);
var c: Cell; p: Msg;
begin
  switch input[i].state
  case IN_WAIT:
    switch m.kind
    case GRANT:
      c := m.cell;
      if owner[c] != G_ALLOCATED then error "write to a cell the input does not own"; endif;
      if !Empty(readers[c]) then error "cell rewritten while an output reads it"; endif;
      content[c].src := i;
      content[c].mcast := input[i].mcast;
      if input[i].mcast then
        content[c].bitmap := input[i].bitmap;
        undefine content[c].dest;
      else
        content[c].dest := input[i].dest;
        undefine content[c].bitmap;
      endif;

      if !input[i].mcast then
        SendCell(ListAgent(input[i].dest), APPEND, c);
      elsif Empty(input[i].bitmap) then
        SendCell(ALLOC, DROP, c);
      else
        undefine p;
        p.kind := PUSH;
        p.cell := c;
        p.bitmap := input[i].bitmap;
        Send(MCQ, p);
      endif;
      input[i].state := IN_DONE;
    case NOBUF:
      input[i].state := IN_DONE;
    else
      error "input: unexpected message";
    endswitch;
  else
    error "input: message while not waiting";
  endswitch;
end;

-- OUTPUT LISTS
procedure ListReceive(j: Output; m: Msg);
var c: Cell; r: Msg;
begin
  switch m.kind
  case APPEND:
    c := m.cell;
    if owner[c] != G_ALLOCATED then error "appended cell not owned by a writer"; endif;
    rank[c] := Older(c);
    owner[c] := G_QUEUED;
    if list[j].length = 0 then
      list[j].head := c;
    else
      next[list[j].tail] := c;
    endif;
    list[j].tail := c;
    list[j].length := list[j].length + 1;
  case TAKE:
    undefine r;
    r.output := j;
    if list[j].length = 0 then
      r.kind := NO_CELL;
    else
      c := list[j].head;
      r.kind := HEAD_CELL;
      r.cell := c;
      list[j].length := list[j].length - 1;
      if list[j].length = 0 then
        undefine list[j].head;
        undefine list[j].tail;
      else
        list[j].head := next[c];
      endif;
    endif;
    Send(SCHED, r);
  else
    error "list: unexpected message";
  endswitch;
end;

-- MULTICAST QUEUE
procedure McqReceive(m: Msg);
var r: Msg; taken: Bitmap; stop: boolean; n: 0..WINDOW;
begin
  switch m.kind
  case PUSH:
    if owner[m.cell] != G_ALLOCATED then error "pushed cell not owned by a writer"; endif;
    if mcq_count = MCQ_DEPTH then
      SendCell(ALLOC, DROP, m.cell);
    else
      rank[m.cell] := Older(m.cell);
      owner[m.cell] := G_QUEUED;
      mcq[mcq_count].cell := m.cell;
      mcq[mcq_count].bitmap := m.bitmap;
      mcq_count := mcq_count + 1;
    endif;
  case POINT:
    undefine r;
    r.kind := WINDOW_OUT;
    for j: Output do taken[j] := false; endfor;
    stop := false;
    n := 0;
    for k: 0..WINDOW-1 do
      if !stop & k < mcq_count & Disjoint(taken, mcq[k].bitmap) then
        r.window[n] := mcq[k].cell;
        for j: Output do taken[j] := taken[j] | mcq[k].bitmap[j]; endfor;
        n := n + 1;
      else
        stop := true;
      endif;
    endfor;
    r.used := n;
    r.bitmap := taken;

    for k: 0..MCQ_DEPTH-1 do
      if k + n < mcq_count then
        mcq[k] := mcq[k + n];
      endif;
    endfor;
    mcq_count := mcq_count - n;
    for k: 0..MCQ_DEPTH-1 do
      if k >= mcq_count then undefine mcq[k]; endif;
    endfor;
    Send(SCHED, r);
  else
    error "multicast queue: unexpected message";
  endswitch;
end;

-- SCHEDULER
procedure Release(c: Cell; j: Output);
begin
  if owner[c] != G_SCHEDULED then
    if owner[c] != G_QUEUED then error "released cell is not queued"; endif;
    if rank[c] != 0 then error "cell released out of order"; endif;
    Unqueue(c);
    owner[c] := G_SCHEDULED;
    for k: Output do expected[c][k] := false; endfor;
  endif;
  expected[c][j] := true;
  reading[c] := true;
  SendCell(OutputAgent(j), READ_START, c);
end;

procedure FinishPoint();
begin
  sched := S_IDLE;
  undefine waiting;
  if quiet < DRAIN_FRAMES then quiet := quiet + 1; endif;
  rotate := (rotate + 1) % INPUTS;
  slot := 0;
  if rotate = 0 then Join(); endif;
end;

procedure SchedReceive(m: Msg);
var c: Cell;
begin
  switch sched
  case S_WAIT_WINDOW:
    if m.kind != WINDOW_OUT then error "scheduler: unexpected message"; endif;
    for k: 0..WINDOW-1 do
      if k < m.used then
        c := m.window[k];
        for j: Output do
          if content[c].bitmap[j] then Release(c, j); endif;
        endfor;
      endif;
    endfor;
    waiting := 0;
    for j: Output do
      if !m.bitmap[j] then
        SendKind(ListAgent(j), TAKE);
        waiting := waiting + 1;
      endif;
    endfor;
    sched := S_WAIT_HEADS;
    if waiting = 0 then FinishPoint(); endif;
  case S_WAIT_HEADS:
    switch m.kind
    case HEAD_CELL:
      Release(m.cell, m.output);
      given[m.output] := true;
    case NO_CELL:
    else
      error "scheduler: unexpected message";
    endswitch;
    waiting := waiting - 1;
    if waiting = 0 then FinishPoint(); endif;
  else
    error "scheduler: message while idle";
  endswitch;
end;

-- OUTPUTS
-- An output reads its cell over the whole frame, until the next point.
procedure OutputReceive(j: Output; m: Msg);
var c: Cell;
begin
  if output[j].state != OUT_IDLE | m.kind != READ_START then error "output: unexpected message"; endif;
  c := m.cell;
  if owner[c] != G_SCHEDULED | !expected[c][j] then error "output reads a cell not scheduled for it"; endif;
  if isundefined(content[c].mcast) then error "output reads an unwritten cell"; endif;
  if content[c].mcast then
    if !content[c].bitmap[j] then error "multicast cell read by an output outside its bitmap"; endif;
  else
    if content[c].dest != j then error "unicast cell read by the wrong output"; endif;
  endif;
  readers[c][j] := true;
  output[j].state := OUT_READING;
  output[j].cell := c;
end;

procedure EndReads();
var c: Cell;
begin
  for j: Output do
    if output[j].state = OUT_READING then
      c := output[j].cell;
      readers[c][j] := false;
      expected[c][j] := false;
      output[j].state := OUT_IDLE;
      undefine output[j].cell;
    endif;
  endfor;
end;

-- DELIVERY
-- Inboxes are served lowest agent first, as the hardware steps are ordered in the slot.
ruleset a: Agent do
  rule "deliver"
    box[a].count > 0 & forall b: Agent do b < a -> box[b].count = 0 endforall
  ==>
  var m: Msg;
  begin
    m := box[a].msg[0];
    Pop(a);
    if a = ALLOC then AllocReceive(m);
    elsif a = SCHED then SchedReceive(m);
    elsif a = MCQ then McqReceive(m);
    elsif a < FIRST_LIST then InputReceive(a - FIRST_INPUT, m);
    elsif a < FIRST_OUTPUT then ListReceive(a - FIRST_LIST, m);
    else OutputReceive(a - FIRST_OUTPUT, m);
    endif;
  end;
endruleset;

-- ARRIVALS
ruleset i: Input; j: Output do
  rule "unicast arrival"
    slot = i & input[i].state = IN_IDLE
  ==>
  var m: Msg;
  begin
    input[i].state := IN_WAIT;
    input[i].mcast := false;
    input[i].dest := j;
    undefine input[i].bitmap;
    quiet := 0;
    undefine m;
    m.kind := REQ;
    m.input := i;
    m.mcast := false;
    m.output := j;
    Send(ALLOC, m);
  end;
endruleset;

ruleset i: Input; group: 0..3 do
  rule "multicast arrival"
    slot = i & input[i].state = IN_IDLE
  ==>
  var m: Msg;
  begin
    input[i].state := IN_WAIT;
    input[i].mcast := true;
    undefine input[i].dest;
    for j: Output do input[i].bitmap[j] := (group / (j + 1)) % 2 = 1; endfor;
    quiet := 0;
    undefine m;
    m.kind := REQ;
    m.input := i;
    m.mcast := true;
    Send(ALLOC, m);
  end;
endruleset;

-- FRAME SEQUENCE
rule "next phase"
  slot < INPUTS & Quiet() & input[slot].state != IN_WAIT
==>
begin
  input[slot].state := IN_IDLE;
  undefine input[slot].mcast;
  undefine input[slot].dest;
  undefine input[slot].bitmap;
  slot := slot + 1;
  if slot < INPUTS & slot = rotate then Join(); endif;
end;

-- The frame ends when every output has finished its read.
rule "scheduling point"
  slot = INPUTS & Quiet() & sched = S_IDLE
  & forall j: Output do box[OutputAgent(j)].count = 0 endforall
==>
var m: Msg;
begin
  EndReads();
  undefine m;
  m.kind := FREE_BATCH;
  m.returned := reading;
  Send(ALLOC, m);
  for c: Cell do reading[c] := false; endfor;
  SendKind(MCQ, POINT);
  sched := S_WAIT_WINDOW;
end;

-- RESET
startstate
begin
  undefine box;
  for a: Agent do box[a].count := 0; endfor;
  slot := 0;
  rotate := 0;
  quiet := 0;
  for c: Cell do
    free[c] := true;
    pending[c] := false;
    returning[c] := false;
    reading[c] := false;
    owner[c] := G_FREE;
    for j: Output do readers[c][j] := false; expected[c][j] := false; endfor;
  endfor;
  for j: Output do held[j] := 0; given[j] := false; endfor;
  undefine input;
  for i: Input do input[i].state := IN_IDLE; endfor;
  undefine list;
  for j: Output do list[j].length := 0; endfor;
  undefine next;
  undefine mcq;
  mcq_count := 0;
  sched := S_IDLE;
  undefine waiting;
  undefine output;
  for j: Output do output[j].state := OUT_IDLE; endfor;
  undefine content;
  undefine rank;
end;

-- CHECKS
invariant "allocator and owner agree"
  forall c: Cell do
    free[c] = (owner[c] = G_FREE) & pending[c] = (owner[c] = G_PENDING)
    & returning[c] = (owner[c] = G_RETURNING)
  endforall;

invariant "queued cells are held once"
  sched = S_IDLE & Quiet() ->
  forall c: Cell do owner[c] = G_QUEUED ->
    ((exists k: Entry do k < mcq_count & mcq[k].cell = c endexists)
     | (!content[c].mcast & list[content[c].dest].length > 0))
  endforall;

invariant "queued cells are counted once"
  sched = S_IDLE & Quiet() ->
  mcq_count + list[0].length + list[1].length = QueuedCells();

invariant "every cell free after idle frames"
  quiet = DRAIN_FRAMES & slot = INPUTS ->
    forall c: Cell do owner[c] = G_FREE | owner[c] = G_PENDING endforall
    & mcq_count = 0 & list[0].length = 0 & list[1].length = 0;

invariant "unicast share counts its cells"
  forall j: Output do held[j] = Charged(j) endforall;
