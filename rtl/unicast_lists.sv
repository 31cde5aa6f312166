// Per-output unicast lists: head, tail and length in flops, next pointers in the link store.
module unicast_lists (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  slot,
  input  logic        flush,

  // APPEND (even cycles)
  input  logic        append_valid,
  input  logic [2:0]  append_output,
  input  logic [7:0]  append_addr,

  // REMOVAL AT THE SCHEDULING POINT (valid in slot 15 only)
  input  logic [7:0]  pop,

  // LIST STATE
  output logic [63:0] head,
  output logic [71:0] length,
  output logic [7:0]  nonempty,

  // LINK STORE
  output logic        link_write_enable,
  output logic [6:0]  link_write_addr,
  output logic [63:0] link_write_data,
  output logic [63:0] link_write_mask,
  output logic        link_read_enable,
  output logic [6:0]  link_read_addr,
  input  logic [15:0] link_read_pointer   // pointer bits of the two halves
);

  logic [7:0] head_q   [8];
  logic [7:0] tail_q   [8];
  logic [8:0] length_q [8];
  logic [7:0] advance_q;

  for (genvar j = 0; j < 8; j++) begin : g_state
    assign head[8*j +: 8]   = head_q[j];
    assign length[9*j +: 9] = length_q[j];
    assign nonempty[j]      = (length_q[j] != 9'd0);
  end

  // APPEND
  // An append to a non-empty list writes next[tail] in the entry's own 32-bit half of the
  // packed word. Appends fall on even edges and removals on the odd edge ending slot 15,
  // so the two never meet on one edge.
  logic       append_linked;
  logic [7:0] append_tail;

  assign append_tail       = tail_q[append_output];
  assign append_linked     = append_valid && nonempty[append_output];
  assign link_write_enable = append_linked;
  assign link_write_addr   = append_tail[7:1];
  assign link_write_data   = {24'd0, append_addr, 24'd0, append_addr};
  assign link_write_mask   = append_tail[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // HEAD ADVANCE
  // Output j reads next[head] in slot j and takes the new head in slot j+3, so every head is
  // settled by slot 10. The successor's link was written before the removal, because the
  // list held it at the point.
  logic [2:0] read_output;
  logic       read_slot;
  logic [2:0] update_output;
  logic       update_slot;
  logic [6:0] read_word;
  logic       update_half;
  logic [7:0] next_head;

  assign read_output      = slot[2:0];
  assign read_slot        = !slot[3];
  assign read_word        = head_q[read_output][7:1];
  assign link_read_enable = read_slot && advance_q[read_output];
  assign link_read_addr   = read_word;

  assign update_output = 3'(slot - 4'd3);
  assign update_slot   = (slot >= 4'd3) && (slot <= 4'd10);
  assign update_half   = head_q[update_output][0];
  assign next_head     = update_half ? link_read_pointer[15:8] : link_read_pointer[7:0];

  // LIST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      advance_q <= '0;
      for (int j = 0; j < 8; j++)
        length_q[j] <= 9'd0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        if (pop[j]) begin
          length_q[j]  <= length_q[j] - 9'd1;
          advance_q[j] <= (length_q[j] != 9'd1);
        end else if (append_valid && append_output == 3'(j)) begin
          length_q[j] <= length_q[j] + 9'd1;
        end
        if (update_slot && update_output == 3'(j) && advance_q[j])
          advance_q[j] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (append_valid && append_output == 3'(j))
        tail_q[j] <= append_addr;
      if (append_valid && append_output == 3'(j) && !nonempty[j])
        head_q[j] <= append_addr;
      else if (update_slot && update_output == 3'(j) && advance_q[j])
        head_q[j] <= next_head;
    end
  end

endmodule
