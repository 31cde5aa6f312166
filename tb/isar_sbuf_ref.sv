package isar_sbuf_ref_pkg;

  // SIZES
  localparam int PORTS     = 8;
  localparam int CELLS     = 256;
  localparam int MCQ_DEPTH = 32;
  localparam int UC_SHARE  = 28;      // unicast cells an output may hold
  localparam int WINDOW    = 4;
  localparam int GROUP_WORDS = 256;

  // DROP KINDS
  localparam int DROP_NOBUF = 0;
  localparam int DROP_MCQ   = 1;
  localparam int DROP_ZERO  = 2;

  // Cells are kept by handle and never change once their last beat is in, so every model
  // instance shares them.
  class sbuf_cell;
    int        id;
    int        port;
    int        seq;
    int        t0;                    // cycle of the beat 0 transfer
    bit        mcast;
    bit [9:0]  dest;
    bit [7:0]  len;
    bit [2:0]  cls;
    bit [63:0] beat [16];
    bit        err;
    bit        probe;                 // counts for the latency figure

    function new();
      id    = 0;
      port  = 0;
      seq   = 0;
      t0    = 0;
      mcast = 0;
      dest  = '0;
      len   = '0;
      cls   = '0;
      err   = 0;
      probe = 0;
      foreach (beat[k]) beat[k] = '0;
    endfunction
  endclass

  // GROUP TABLE
  // Writes come over APB, so the cycle at which one lands in the macro is only known to lie
  // inside the transfer. A lookup inside that interval may see either word, and the model
  // instance that reads it forks (see sbuf_model.lookup).
  class group_table;
    int        wr_word   [$];
    bit [31:0] wr_old    [$];
    bit [31:0] wr_new    [$];
    bit        wr_known  [$];         // old word known (written before)
    int        wr_lo     [$];
    int        wr_hi     [$];         // -1 while the outcome is open
    bit        wr_cancel [$];
    bit [31:0] word  [GROUP_WORDS];
    bit        known [GROUP_WORDS];
    int        margin;
    int        unknown_uses;          // lookups of a word never written

    function new();
      margin = 4;
      unknown_uses = 0;
      foreach (word[w]) begin
        word[w]  = '0;
        known[w] = 0;
      end
    endfunction

    // write issued at cycle lo, returning its id
    function int write_start(int w, bit [31:0] value, int lo);
      wr_word.push_back(w);
      wr_old.push_back(word[w]);
      wr_new.push_back(value);
      wr_known.push_back(known[w]);
      wr_lo.push_back(lo);
      wr_hi.push_back(-1);
      wr_cancel.push_back(0);
      word[w]  = value;
      known[w] = 1;
      return wr_word.size() - 1;
    endfunction

    // write acknowledged at cycle hi
    function void write_done(int id, int hi);
      wr_hi[id] = hi;
    endfunction

    // Outcome of an interrupted write, from a read back at cycle t. Returns 0 when the word
    // is neither the old nor the new value.
    function bit resolve(int id, bit [31:0] value, int t);
      wr_hi[id] = t;
      if (value == wr_new[id]) return 1;
      word[wr_word[id]]  = wr_old[id];
      known[wr_word[id]] = wr_known[id];
      wr_cancel[id] = 1;
      return value == wr_old[id];
    endfunction

    function bit cancelled(int id);
      return wr_cancel[id];
    endfunction

    function bit [31:0] current(int w);
      return word[w];
    endfunction

    // March C- ends with a w0 pass, so a run over the group macro leaves every word zero
    function void mbist_overwrite(int lo, int hi);
      for (int w = 0; w < GROUP_WORDS; w++) begin
        int id;
        id = write_start(w, '0, lo);
        write_done(id, hi);
      end
    endfunction

    // Byte b of word w as a lookup at cycle t reads it. Returns the id of a write whose
    // outcome is still open at t and changes the byte, else -1 with the settled byte in
    // new_value. valid is low when the macro had never been written.
    function int value_at(int w, int b, int t, output bit [7:0] old_value,
                          output bit [7:0] new_value, output bit valid);
      int last;
      int first;
      last  = -1;
      first = -1;
      for (int k = wr_word.size() - 1; k >= 0; k--) begin
        if (wr_word[k] != w || wr_cancel[k]) continue;
        first = k;
        if (last < 0 && wr_lo[k] - margin <= t) last = k;
      end
      if (last < 0) begin
        new_value = (first < 0) ? word[w][8*b +: 8] : wr_old[first][8*b +: 8];
        old_value = new_value;
        valid = (first < 0) ? known[w] : wr_known[first];
        return -1;
      end
      new_value = wr_new[last][8*b +: 8];
      old_value = wr_old[last][8*b +: 8];
      valid = 1;
      if (wr_hi[last] >= 0 && wr_hi[last] + margin < t) return -1;
      valid = wr_known[last];
      if (old_value == new_value) return -1;
      return last;
    endfunction
  endclass

  // BUFFER AND SCHEDULER
  // One instance is one consistent history. Where the specification leaves a choice open the
  // manager runs one instance per outcome, and the egress and counter checks drop the
  // instances that disagree with the design. Open choices:
  //   - the phase of r in the frame in which ingress reopens after MBIST (0, or 1 when the
  //     hold ended in the last two slots of the frame before). A core reset fixes r outright.
  //   - the bitmap seen by a lookup that races an APB group write
  //   - the scheduling point at which an MBIST start stops the scheduler
  class sbuf_model;
    int        free_cells;
    int        pending;               // returned at the last point, joins at input r
    int        returns;               // dropped after allocation, returns at the next point
    int        reading;               // distinct cells read in the current frame
    bit [7:0]  rmask;                 // possible offsets of r against the frame count
    int        frame;
    int        share_held [PORTS];    // unicast cells counted against each output
    int        share_leaving [PORTS]; // taken off at the last point, leave at input r

    sbuf_cell  ulist [PORTS][$];
    sbuf_cell  mcq_cell [$];
    bit [7:0]  mcq_map [$];

    sbuf_cell  fl_cell [$];           // accepted, not yet linked or pushed
    bit        fl_ok [$];
    bit [7:0]  fl_map [$];

    sbuf_cell  out_cell [PORTS][$];
    int        out_start [PORTS][$];

    int        drops [PORTS][3];
    int        drop_log [$];          // {cycle, port, kind}
    int        discards;
    int        last_discard;

    bit        switched [int];
    bit        stopped;

    int        choice [$];
    int        chosen;
    int        need;

    function new();
      free_cells = CELLS;
      pending    = 0;
      returns    = 0;
      reading    = 0;
      rmask      = 8'hFF;
      frame      = 0;
      discards   = 0;
      last_discard = 0;
      stopped    = 0;
      chosen     = 0;
      need       = 0;
      foreach (drops[p, k]) drops[p][k] = 0;
      foreach (share_held[j]) begin
        share_held[j]    = 0;
        share_leaving[j] = 0;
      end
    endfunction

    function sbuf_model clone();
      sbuf_model m;
      m = new();
      m.free_cells = free_cells;
      m.pending    = pending;
      m.returns    = returns;
      m.reading    = reading;
      m.rmask      = rmask;
      m.frame      = frame;
      for (int j = 0; j < PORTS; j++) begin
        m.ulist[j]     = ulist[j];
        m.out_cell[j]  = out_cell[j];
        m.out_start[j] = out_start[j];
        m.share_held[j]    = share_held[j];
        m.share_leaving[j] = share_leaving[j];
        for (int k = 0; k < 3; k++) m.drops[j][k] = drops[j][k];
      end
      m.drop_log = drop_log;
      m.mcq_cell = mcq_cell;
      m.mcq_map  = mcq_map;
      m.fl_cell  = fl_cell;
      m.fl_ok    = fl_ok;
      m.fl_map   = fl_map;
      m.discards = discards;
      m.last_discard = last_discard;
      m.switched = switched;
      m.stopped  = stopped;
      return m;
    endfunction

    function void accept(sbuf_cell c);
      fl_cell.push_back(c);
      fl_ok.push_back(0);
      fl_map.push_back('0);
    endfunction

    // next open choice with n outcomes, or -1 when the caller must fork
    local function int take_choice(int n);
      if (n <= 1) return 0;
      if (chosen < choice.size()) begin
        chosen++;
        return choice[chosen - 1];
      end
      need = n;
      return -1;
    endfunction

    local function void drop(int port, int kind, int t);
      drops[port][kind]++;
      drop_log.push_back(t * 32 + port * 4 + kind);
    endfunction

    // Entries that the input at port holds back under index r: one for each input at a lower
    // place, (q - r) mod 8 < (port - r) mod 8, whose push comes later in the order of the
    // lookup (inputs 6, 7, 0, 1 to 5).
    local function int held(int port, int r);
      int n;
      n = 0;
      for (int q = 0; q < 8; q++)
        if (((q - r) & 7) < ((port - r) & 7) && ((q + 2) & 7) > ((port + 2) & 7)) n++;
      return n;
    endfunction

    // Queue room at a push from input port. The queue is full for that input once it holds
    // MCQ_DEPTH - held(port, r) cells. Phases of r that disagree on the outcome are a choice,
    // and the history keeps only the phases of the outcome taken.
    // Returns 1 for full, 0 for room, -1 when the caller must fork.
    local function int queue_full(int port);
      bit [7:0] full_at;
      int       pick;
      for (int o = 0; o < 8; o++)
        full_at[o] = mcq_cell.size() + held(port, (frame + o) & 7) >= MCQ_DEPTH;
      if ((full_at & rmask) == rmask) return 1;
      if ((full_at & rmask) == 0) return 0;
      pick = take_choice(2);
      if (pick < 0) return -1;
      rmask = pick ? rmask & full_at : rmask & ~full_at;
      return pick;
    endfunction

    // Allocation of one frame, inputs in phase order. The batch returned at the last point
    // joins the allocatable set just before input r picks, and the unicast cells taken off
    // at that point leave their outputs' shares at the same moment.
    local function bit [7:0] allocate(int r, bit [7:0] req, bit [7:0] unicast, bit [2:0] target [PORTS]);
      int       avail;
      int       late;
      int       held [PORTS];
      bit [7:0] ok;
      avail = free_cells;
      late  = pending;
      ok    = '0;
      foreach (held[j]) held[j] = share_held[j];
      for (int i = 0; i < PORTS; i++) begin
        if (i == r) begin
          avail += late;
          late = 0;
          foreach (held[j]) held[j] -= share_leaving[j];
        end
        if (req[i] && unicast[i] && held[target[i]] >= UC_SHARE) continue;
        if (req[i] && avail > 0) begin
          ok[i] = 1;
          avail--;
          if (unicast[i]) held[target[i]]++;
        end
      end
      return ok;
    endfunction

    // Steps one frame starting at cycle fs, scheduling point at fs+15. Returns 0 when done,
    // -1 when this history is impossible, or the number of outcomes of an open choice that
    // needs a fork (the instance is then left half-stepped and must be dropped).
    function int frame_step(int fs, group_table groups, bit stop_window);
      bit [7:0] req;
      bit [7:0] unicast_req;
      bit [2:0] target [PORTS];
      bit [7:0] outcome [8];
      bit [7:0] distinct [$];
      bit [7:0] ok;
      int       pick;
      int       last_slot;
      sbuf_cell sched [PORTS];
      bit [7:0] taken;
      int       released;
      int       unicast;
      bit       any;

      need = 0;
      last_slot = fs + 15;
      foreach (switched[id]) if (groups.cancelled(id)) return -1;

      // allocation outcome for every possible phase of r
      req = '0;
      unicast_req = '0;
      foreach (target[i]) target[i] = '0;
      foreach (fl_cell[k]) begin
        if (fl_cell[k].t0 >= fs && fl_cell[k].t0 + 1 <= last_slot) begin
          req[fl_cell[k].port] = 1;
          unicast_req[fl_cell[k].port] = !fl_cell[k].mcast;
          target[fl_cell[k].port] = fl_cell[k].dest[2:0];
        end
      end
      for (int o = 0; o < 8; o++) begin
        outcome[o] = allocate((frame + o) % 8, req, unicast_req, target);
        if (rmask[o]) begin
          bit seen;
          seen = 0;
          foreach (distinct[d]) if (distinct[d] == outcome[o]) seen = 1;
          if (!seen) distinct.push_back(outcome[o]);
        end
      end
      pick = take_choice(distinct.size());
      if (pick < 0) return need;
      ok = distinct[pick];
      for (int o = 0; o < 8; o++) if (outcome[o] != ok) rmask[o] = 0;
      free_cells = free_cells + pending - $countones(ok);
      pending = 0;

      // shares after the frame, whatever the phase of r
      for (int j = 0; j < PORTS; j++) begin
        share_held[j] -= share_leaving[j];
        share_leaving[j] = 0;
      end
      for (int i = 0; i < PORTS; i++) if (ok[i] && unicast_req[i]) share_held[target[i]]++;

      // cell events in time order (allocate t0+1, lookup t0+2, link t0+3, push t0+4)
      for (int k = 0; k < fl_cell.size(); k++) begin
        sbuf_cell c;
        c = fl_cell[k];
        if (c.t0 + 1 >= fs && c.t0 + 1 <= last_slot) begin
          fl_ok[k] = ok[c.port];
          if (!ok[c.port]) drop(c.port, DROP_NOBUF, c.t0 + 1);
        end
        if (!fl_ok[k]) continue;
        if (c.mcast && c.t0 + 2 >= fs && c.t0 + 2 <= last_slot) begin
          if (lookup(groups, c, fl_map[k]) < 0) return need;
        end
        if (!c.mcast && c.t0 + 3 >= fs && c.t0 + 3 <= last_slot) ulist[c.dest[2:0]].push_back(c);
        if (c.mcast && c.t0 + 4 >= fs && c.t0 + 4 <= last_slot) begin
          int full;

          // a zero bitmap is charged as such whatever the count, and room is judged at the
          // push, after the pops of the point before it
          if (fl_map[k] == 0) begin
            drop(c.port, DROP_ZERO, c.t0 + 4);
            returns++;
          end
          else begin
            full = queue_full(c.port);
            if (full < 0) return need;
            if (full == 1) begin
              drop(c.port, DROP_MCQ, c.t0 + 4);
              returns++;
            end
            else begin
              mcq_cell.push_back(c);
              mcq_map.push_back(fl_map[k]);
            end
          end
        end
      end

      // scheduling point, which sees what is visible by fs+14
      taken = '0;
      released = 0;
      unicast = 0;
      foreach (sched[j]) sched[j] = null;
      for (int k = 0; k < WINDOW && k < mcq_cell.size(); k++) begin
        if (mcq_cell[k].t0 + 5 > fs + 14) break;
        if ((mcq_map[k] & taken) != 0) break;
        taken |= mcq_map[k];
        for (int j = 0; j < PORTS; j++) if (mcq_map[k][j]) sched[j] = mcq_cell[k];
        released++;
      end
      for (int j = 0; j < PORTS; j++) begin
        if (!taken[j] && ulist[j].size() > 0 && ulist[j][0].t0 + 3 <= fs + 14) begin
          sched[j] = ulist[j][0];
          unicast++;
        end
      end
      any = (released + unicast) > 0;

      // an MBIST start may stop this point or a later one
      if (any && stop_window && !stopped) begin
        pick = take_choice(2);
        if (pick < 0) return need;
        if (pick == 1) stopped = 1;
      end
      if (stopped) begin
        released = 0;
        unicast = 0;
        foreach (sched[j]) sched[j] = null;
      end

      for (int k = 0; k < released; k++) begin
        void'(mcq_cell.pop_front());
        void'(mcq_map.pop_front());
      end
      for (int j = 0; j < PORTS; j++) begin
        if (sched[j] != null && !taken[j]) begin
          void'(ulist[j].pop_front());
          share_leaving[j] = 1;
        end
        if (sched[j] != null) begin
          out_cell[j].push_back(sched[j]);
          out_start[j].push_back(fs + 16 + 2*j + 4);
        end
      end

      // free at the end of the frame
      pending = returns + reading;
      returns = 0;
      reading = released + unicast;

      // retire cells whose last event is done
      for (int k = fl_cell.size() - 1; k >= 0; k--) begin
        sbuf_cell c;
        c = fl_cell[k];
        if (!fl_ok[k] && c.t0 + 1 <= last_slot || !c.mcast && c.t0 + 3 <= last_slot || c.mcast && c.t0 + 4 <= last_slot) begin
          fl_cell.delete(k);
          fl_ok.delete(k);
          fl_map.delete(k);
        end
      end
      frame++;
      return 0;
    endfunction

    // Bitmap read at lookup. A lookup inside an open write interval sees the old byte until
    // this history has taken the new one, then the new byte for good.
    local function int lookup(group_table groups, sbuf_cell c, output bit [7:0] bitmap);
      bit [7:0] old_value;
      bit [7:0] new_value;
      bit       valid;
      int       id;
      int       pick;
      id = groups.value_at(c.dest[9:2], c.dest[1:0], c.t0 + 2, old_value, new_value, valid);
      bitmap = new_value;
      if (!valid) groups.unknown_uses++;
      if (id < 0) return 0;
      if (switched.exists(id)) return 0;
      pick = take_choice(2);
      if (pick < 0) return -1;
      if (pick == 1) switched[id] = 1;
      else bitmap = old_value;
      return 0;
    endfunction

    // expected cell on output j in cycle t, with its beat number
    function sbuf_cell expect_at(int j, int t, output int beat);
      beat = 0;
      while (out_start[j].size() > 0 && out_start[j][0] + 15 < t) begin
        void'(out_start[j].pop_front());
        void'(out_cell[j].pop_front());
      end
      if (out_start[j].size() > 0 && out_start[j][0] <= t) begin
        beat = t - out_start[j][0];
        return out_cell[j][0];
      end
      return null;
    endfunction

    function int queued();
      int n;
      n = mcq_cell.size();
      foreach (ulist[j]) n += ulist[j].size();
      return n;
    endfunction

    function bit idle(int t);
      if (fl_cell.size() > 0 || queued() > 0) return 0;
      foreach (out_start[j]) if (out_start[j].size() > 0 && out_start[j][$] + 15 >= t) return 0;
      return 1;
    endfunction

    // MBIST takes the queue manager, and every queued cell is discarded and counted
    function void mbist_discard();
      last_discard = queued();
      discards += last_discard;
      foreach (ulist[j]) ulist[j].delete();
      mcq_cell.delete();
      mcq_map.delete();
      fl_cell.delete();
      fl_ok.delete();
      fl_map.delete();
      free_cells = CELLS;
      pending = 0;
      returns = 0;
      reading = 0;
      stopped = 0;
      foreach (share_held[j]) begin
        share_held[j]    = 0;
        share_leaving[j] = 0;
      end

      // r is held at 0 through the hold, and a point may pass before the first port reopens
      for (int o = 0; o < 8; o++) rmask[o] = (frame + o) % 8 <= 1;
    endfunction

    // drop count of one kind since cycle from, charged before cycle upto
    function int drops_between(int port, int kind, int from, int upto);
      int n;
      n = 0;
      foreach (drop_log[k]) begin
        int t;
        t = drop_log[k] >>> 5;
        if ((drop_log[k] & 31) == port * 4 + kind && t > from && t < upto) n++;
      end
      return n;
    endfunction
  endclass

  // MANAGER OF THE OPEN HISTORIES
  class sbuf_ref;
    sbuf_model  alive [$];
    group_table groups;
    bit         stop_window;
    bit         running;
    int         limit;

    function new();
      groups = new();
      stop_window = 0;
      running = 0;
      limit = 256;
    endfunction

    // r is cleared by the core reset, so it equals the number of frames since the reset
    function void start(int first_r);
      sbuf_model m;
      alive.delete();
      m = new();
      m.rmask = 8'h01 << (first_r & 7);
      alive.push_back(m);
      running = 1;
    endfunction

    // a core reset ends every history and keeps the group table
    function void halt();
      alive.delete();
      running = 0;
      stop_window = 0;
    endfunction

    function void accept(sbuf_cell c);
      foreach (alive[k]) alive[k].accept(c);
    endfunction

    // returns 0, or -1 when no history is left, or -2 past the instance limit
    function int step(int fs);
      sbuf_model next [$];
      foreach (alive[k]) begin
        longint code [$];
        int     depth [$];
        code.push_back(0);
        depth.push_back(0);
        while (code.size() > 0) begin
          sbuf_model m;
          longint    c;
          int        d;
          int        n;
          c = code.pop_front();
          d = depth.pop_front();
          m = alive[k].clone();
          for (int q = 0; q < d; q++) m.choice.push_back(int'((c >> (4*q)) & 15));
          m.chosen = 0;
          n = m.frame_step(fs, groups, stop_window);
          m.choice.delete();
          if (n == 0) next.push_back(m);
          else if (n > 0) begin
            for (int o = 0; o < n; o++) begin
              code.push_back(c | (longint'(o) << (4*d)));
              depth.push_back(d + 1);
            end
          end
        end
      end
      alive = next;
      if (alive.size() == 0) return -1;
      if (alive.size() > limit) return -2;
      return 0;
    endfunction

    function void mbist_discard();
      foreach (alive[k]) alive[k].mbist_discard();
      stop_window = 0;
    endfunction

    function bit idle(int t);
      foreach (alive[k]) if (!alive[k].idle(t)) return 0;
      return 1;
    endfunction
  endclass

endpackage
