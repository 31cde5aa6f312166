// Queue manager: buffer allocation, unicast lists, multicast queue, frame scheduling and the bank command stream.
module queue_manager #(
  parameter int MCQ_DEPTH = 32,
  parameter int UC_LIMIT  = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   slot,

  // HEADERS FROM THE INGRESS PORTS
  input  logic [7:0]   hdr_valid,
  input  logic [7:0]   hdr_mcast,
  input  logic [79:0]  hdr_dest,
  input  logic [63:0]  hdr_len,
  input  logic [23:0]  hdr_class,
  input  logic [7:0]   end_valid,
  input  logic [7:0]   end_err,

  // BANK 0 COMMAND
  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,

  // EGRESS PORTS
  output logic [7:0]   eg_start,
  output logic [199:0] eg_desc,
  output logic [7:0]   eg_err,

  // GROUP TABLE
  output logic         lookup_valid,
  output logic [7:0]   lookup_word,
  input  logic [31:0]  lookup_data,

  // MBIST
  input  logic         mbist_stop,
  input  logic         mbist_active,
  output logic         discard_valid,
  output logic [8:0]   discard_count,

  // EVENTS
  output logic [7:0]   ev_drop_nobuf,
  output logic [7:0]   ev_drop_mcq,
  output logic [7:0]   ev_drop_zero,

  // BIST BUS (link, descriptor)
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic [1:0]   bist_sel,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  logic flush;
  logic point;

  // The queue manager holds its reset state while BIST owns the macros.
  assign flush = mbist_active;
  assign point = (slot == 4'd15);

  // HEADER SELECT
  // Only input i presents a header, in cycle 2i+1.
  logic       header_any;
  logic       header_mcast;
  logic [9:0] header_dest;
  logic [7:0] header_len;
  logic [2:0] header_class;
  logic [2:0] header_src;

  always_comb begin
    header_any   = |hdr_valid;
    header_mcast = 1'b0;
    header_dest  = 10'd0;
    header_len   = 8'd0;
    header_class = 3'd0;
    header_src   = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (hdr_valid[i]) begin
        header_mcast = header_mcast | hdr_mcast[i];
        header_dest  = header_dest | hdr_dest[10*i +: 10];
        header_len   = header_len | hdr_len[8*i +: 8];
        header_class = header_class | hdr_class[3*i +: 3];
        header_src   = header_src | 3'(i);
      end
    end
  end

  // The lookup goes to the table straight from the header, so the macro reads in the even
  // cycle 2i+2 and the registered bitmap is back in cycle 2i+4.
  assign lookup_valid = header_any && header_mcast && !flush;
  assign lookup_word  = header_dest[9:2];

  // ALLOCATION
  logic         grant;
  logic [7:0]   grant_addr;
  logic [63:0]  read_addr_flat;
  logic         drop_return;
  logic [7:0]   read_valid_q;
  logic [7:0]   read_addr_q [8];
  logic [7:0]   push_addr_q;
  logic [2:0]   first_input;

  // UNICAST SHARE
  // A unicast cell is held against its output from its allocation until the scheduling
  // point that takes it off the list. An output that holds UC_LIMIT cells takes no more,
  // so the unicast lists cannot fill the buffer between them and one output's backlog
  // does not leave the others with empty lists. The room that a point frees in a share
  // joins in the even cycle before input r's allocation, as the returned cells do, so
  // that the inputs sending to a busy output take its refusals in turn. The full flag is
  // set up from the next count, so the allocation reads a flop. A count rises only while
  // its full flag is clear, and the flag is set in the cycle that the count reaches
  // UC_LIMIT, so a count never passes UC_LIMIT and UC_W bits hold it.
  localparam int UC_W = $clog2(UC_LIMIT + 1);
  logic [UC_W-1:0] uc_held_q [8];
  logic [7:0] uc_taken_q;
  logic [7:0] uc_full_q;
  logic       uc_refused;
  logic       request;
  logic       merge;
  logic [7:0] sched_unicast;

  assign uc_refused = !header_mcast && uc_full_q[header_dest[2:0]];
  assign request    = header_any && !uc_refused;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      uc_taken_q <= '0;
      uc_full_q  <= '0;
      for (int j = 0; j < 8; j++)
        uc_held_q[j] <= '0;
    end else begin
      if (point)
        uc_taken_q <= sched_unicast;
      else if (merge)
        uc_taken_q <= '0;
      for (int j = 0; j < 8; j++) begin
        logic add;
        logic take;
        add  = grant && !header_mcast && header_dest[2:0] == 3'(j);
        take = merge && uc_taken_q[j];
        if (add && !take) begin
          uc_held_q[j] <= uc_held_q[j] + UC_W'(1);
          uc_full_q[j] <= uc_held_q[j] >= UC_W'(UC_LIMIT - 1);
        end else if (take && !add) begin
          uc_held_q[j] <= uc_held_q[j] - UC_W'(1);
          uc_full_q[j] <= uc_held_q[j] >= UC_W'(UC_LIMIT + 1);
        end else begin
          uc_full_q[j] <= uc_held_q[j] >= UC_W'(UC_LIMIT);
        end
      end
    end
  end

  cell_allocator u_allocator (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot         (slot),
    .flush        (flush),
    .request      (request),
    .grant        (grant),
    .grant_addr   (grant_addr),
    .read_valid   (read_valid_q),
    .read_addr    (read_addr_flat),
    .drop_valid   (drop_return),
    .drop_addr    (push_addr_q),
    .first_input  (first_input),
    .merge        (merge)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_drop_nobuf <= '0;
    else
      ev_drop_nobuf <= hdr_valid & {8{!grant && !flush}};
  end

  // ALLOCATED CELL, CYCLE 2i+2
  logic       cell_valid_q;
  logic       cell_mcast_q;
  logic [9:0] cell_dest_q;
  logic [7:0] cell_len_q;
  logic [2:0] cell_class_q;
  logic [2:0] cell_src_q;
  logic [7:0] cell_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cell_valid_q <= 1'b0;
    else
      cell_valid_q <= grant;
  end

  always_ff @(posedge clk) begin
    if (header_any) begin
      cell_mcast_q <= header_mcast;
      cell_dest_q  <= header_dest;
      cell_len_q   <= header_len;
      cell_class_q <= header_class;
      cell_src_q   <= header_src;
      cell_addr_q  <= grant_addr;
    end
  end

  // UNICAST LISTS
  logic [7:0]  sched_valid;
  logic [63:0] sched_addr;
  logic [2:0]  sched_release;

  logic [63:0] list_head;
  logic [71:0] list_length;
  logic [7:0]  list_nonempty;

  logic        link_write_enable;
  logic [6:0]  link_write_addr;
  logic [63:0] link_write_data;
  logic [63:0] link_write_mask;
  logic        link_read_enable;
  logic [6:0]  link_read_addr;
  // Only the pointer bits of each half are used, the rest stay for BIST.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] link_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  unicast_lists u_lists (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot              (slot),
    .flush             (flush),
    .append_valid      (cell_valid_q && !cell_mcast_q),
    .append_output     (cell_dest_q[2:0]),
    .append_addr       (cell_addr_q),
    .pop               (sched_unicast),
    .head              (list_head),
    .length            (list_length),
    .nonempty          (list_nonempty),
    .link_write_enable (link_write_enable),
    .link_write_addr   (link_write_addr),
    .link_write_data   (link_write_data),
    .link_write_mask   (link_write_mask),
    .link_read_enable  (link_read_enable),
    .link_read_addr    (link_read_addr),
    .link_read_pointer ({link_read_data[39:32], link_read_data[7:0]})
  );

  regfile_wrapper u_link (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (link_read_enable),
    .read_addr    (link_read_addr),
    .read_data    (link_read_data),
    .write_enable (link_write_enable),
    .write_addr   (link_write_addr),
    .write_data   (link_write_data),
    .write_mask   (link_write_mask),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_sel     (bist_sel[0]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  // MULTICAST LOOKUP, CYCLES 2i+3 AND 2i+4
  logic       lookup_cell_q;
  logic [7:0] lookup_addr_q;
  logic [2:0] lookup_src_q;
  logic [1:0] lookup_byte_q;
  logic       push_cell_q;
  logic [2:0] push_src_q;
  logic [1:0] push_byte_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lookup_cell_q <= 1'b0;
      push_cell_q   <= 1'b0;
    end else begin
      lookup_cell_q <= cell_valid_q && cell_mcast_q;
      push_cell_q   <= lookup_cell_q;
    end
  end

  always_ff @(posedge clk) begin
    lookup_addr_q <= cell_addr_q;
    lookup_src_q  <= cell_src_q;
    lookup_byte_q <= cell_dest_q[1:0];
    push_addr_q   <= lookup_addr_q;
    push_src_q    <= lookup_src_q;
    push_byte_q   <= lookup_byte_q;
  end

  logic [7:0] push_bitmap;
  logic       queue_full;
  logic       bitmap_zero;
  logic       push_valid;
  logic       drop_zero;
  logic       drop_full;
  logic [7:0] push_input;

  assign push_bitmap = lookup_data[8*push_byte_q +: 8];
  assign bitmap_zero = (push_bitmap == 8'd0);
  assign drop_zero   = push_cell_q && bitmap_zero;
  assign drop_full   = push_cell_q && !bitmap_zero && queue_full;
  assign push_valid  = push_cell_q && !bitmap_zero && !queue_full;
  assign push_input  = 8'd1 << push_src_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_drop_zero <= '0;
      ev_drop_mcq  <= '0;
    end else begin
      ev_drop_zero <= push_input & {8{drop_zero}};
      ev_drop_mcq  <= push_input & {8{drop_full}};
    end
  end

  // MULTICAST QUEUE
  logic [31:0] window_addr;
  logic [31:0] window_bitmap;
  logic [3:0]  window_present;
  logic [6:0]  queue_count;

  multicast_queue #(.MCQ_DEPTH(MCQ_DEPTH)) u_multicast (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .push_valid   (push_valid),
    .push_addr    (push_addr_q),
    .push_bitmap  (push_bitmap),
    .pop_count    (sched_release),
    .head_addr    (window_addr),
    .head_bitmap  (window_bitmap),
    .head_present (window_present),
    .count        (queue_count),
    .full         ()
  );

  // MULTICAST QUEUE ROOM
  // The input that allocates first in the frame of r is also first to the entries that the
  // last release freed, and the others follow in place order, k = (p - r) mod 8. Pushes come
  // in the fixed order of the lookup, inputs 6, 7, 0, 1 to 5 (cycle 2p+4 of the frame of
  // allocation), so input p holds back one entry for each input at a lower place whose push
  // still comes after its own in this r: it finds the queue full when it holds MCQ_DEPTH - h
  // cells or more, h = held(p, r), at most k. Input r holds back none and can fill the queue.
  // r is the index in force at the push cycle, which for inputs 6 and 7 is one more than at
  // their allocation. r advances at every point, so under overload each input is first once
  // in eight frames.
  function automatic logic [2:0] held(input logic [2:0] p, input logic [2:0] r);
    logic [2:0] n;
    n = '0;
    for (int q = 0; q < 8; q++)
      if (3'(3'(q) - r) < 3'(p - r) && 3'(3'(q) + 3'd2) > 3'(p + 3'd2))
        n = n + 3'd1;
    return n;
  endfunction

  logic [2:0] push_held;

  assign push_held  = held(push_src_q, first_input);
  assign queue_full = (8'(queue_count) + 8'(push_held)) >= 8'(MCQ_DEPTH);

  // SCHEDULER
  scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot          (slot),
    .flush         (flush),
    .stop          (mbist_stop),
    .head_addr     (window_addr),
    .head_bitmap   (window_bitmap),
    .head_present  (window_present),
    .list_head     (list_head),
    .list_nonempty (list_nonempty),
    .sched_valid   (sched_valid),
    .sched_addr    (sched_addr),
    .sched_unicast (sched_unicast),
    .sched_release (sched_release)
  );

  // CELLS READ IN THIS FRAME

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      read_valid_q <= '0;
    else if (point)
      read_valid_q <= sched_valid;
  end

  always_ff @(posedge clk) begin
    if (point) begin
      for (int j = 0; j < 8; j++)
        read_addr_q[j] <= sched_addr[8*j +: 8];
    end
  end

  // RETURNS
  // A cell dropped after allocation goes back at the next point, together with every cell
  // read in the frame that the point ends. The allocator gathers both over the frame.
  assign drop_return = drop_zero || drop_full;

  for (genvar k = 0; k < 8; k++) begin : g_return
    assign read_addr_flat[8*k +: 8] = read_addr_q[k];
  end

  // BANK 0 COMMAND
  // Odd cycle 2j-1 loads the read of output j, even cycle 2i+2 the write of input i, so the
  // bank row sees reads in cycles 2j and writes in cycles 2i+3.
  logic [2:0] read_output;

  assign read_output = 3'(slot[3:1] + 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else if (slot[0]) begin
      bank_ce <= sched_valid[read_output];
      bank_we <= 1'b0;
    end else begin
      bank_ce <= cell_valid_q;
      bank_we <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot[0])
      bank_addr <= sched_addr[8*read_output +: 8];
    else
      bank_addr <= cell_addr_q;
  end

  // DESCRIPTORS
  logic [24:0] descriptor;
  logic        desc_read_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] desc_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign descriptor       = {cell_mcast_q, cell_dest_q, cell_len_q, cell_class_q, cell_src_q};
  assign desc_read_enable = slot[0] && sched_valid[read_output];

  regfile_wrapper u_descriptor (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (desc_read_enable),
    .read_addr    (sched_addr[8*read_output + 1 +: 7]),
    .read_data    (desc_read_data),
    .write_enable (cell_valid_q),
    .write_addr   (cell_addr_q[7:1]),
    .write_data   ({7'd0, descriptor, 7'd0, descriptor}),
    .write_mask   (cell_addr_q[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_sel     (bist_sel[1]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // The output index and half travel with the read, because output 7 takes its descriptor
  // after the next decision has replaced the one it was read for.
  logic [2:0] desc_valid_q;
  logic [2:0] desc_half_q;
  logic [2:0] desc_output_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      desc_valid_q <= '0;
    else
      desc_valid_q <= {desc_valid_q[1:0], desc_read_enable};
  end

  always_ff @(posedge clk) begin
    desc_half_q      <= {desc_half_q[1:0], sched_addr[8*read_output]};
    desc_output_q[0] <= read_output;
    desc_output_q[1] <= desc_output_q[0];
    desc_output_q[2] <= desc_output_q[1];
  end

  logic [24:0] desc_selected;

  assign desc_selected = desc_half_q[2] ? desc_read_data[56:32] : desc_read_data[24:0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      eg_start <= '0;
    else
      eg_start <= {7'd0, desc_valid_q[2]} << desc_output_q[2];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (desc_valid_q[2] && desc_output_q[2] == 3'(j))
        eg_desc[25*j +: 25] <= desc_selected;
    end
  end

  // ERROR FLAGS
  // A writer sets or clears its cell's flag with end_valid at its last beat. The flag is
  // sampled at the point that frees the cell, when no new writer can have reached its last beat.
  logic [7:0] input_addr_q [8];
  logic [7:0] input_live_q;
  logic [255:0] error_flag_q;
  logic [7:0] end_addr;
  logic       end_write;
  logic       end_value;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      input_live_q <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (hdr_valid[i])
          input_live_q[i] <= grant;
        else if ((drop_zero || drop_full) && push_src_q == 3'(i))
          input_live_q[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (hdr_valid[i])
        input_addr_q[i] <= grant_addr;
    end
  end

  always_comb begin
    end_addr  = 8'd0;
    end_write = 1'b0;
    end_value = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (end_valid[i]) begin
        end_addr  = end_addr | input_addr_q[i];
        end_write = end_write | input_live_q[i];
        end_value = end_value | end_err[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_write)
      error_flag_q[end_addr] <= end_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      eg_err <= '0;
    end else if (point) begin
      for (int j = 0; j < 8; j++)
        eg_err[j] <= read_valid_q[j] && error_flag_q[read_addr_q[j]];
    end
  end

  // DISCARD COUNT
  // Ingress has been closed and scheduling stopped for the drain before BIST takes the
  // macros, so the queues are still when the sum is taken at the rising edge.
  logic [8:0] pair_sum_q [4];
  logic [8:0] half_sum_q [2];
  logic [6:0] queue_count_q;
  logic [6:0] queue_count_d;
  logic [8:0] queued_total;
  logic       active_q;

  // At most 256 cells are queued, so nine bits hold every partial sum.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      pair_sum_q[k] <= list_length[18*k +: 9] + list_length[18*k + 9 +: 9];
    half_sum_q[0] <= pair_sum_q[0] + pair_sum_q[1];
    half_sum_q[1] <= pair_sum_q[2] + pair_sum_q[3];
    queue_count_q <= queue_count;
    queue_count_d <= queue_count_q;
  end

  assign queued_total = half_sum_q[0] + half_sum_q[1] + 9'(queue_count_d);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      discard_valid <= 1'b0;
      discard_count <= 9'd0;
    end else begin
      active_q      <= mbist_active;
      discard_valid <= mbist_active && !active_q;
      if (mbist_active && !active_q)
        discard_count <= queued_total;
    end
  end

endmodule
