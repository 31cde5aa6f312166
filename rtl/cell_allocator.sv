// Buffer address allocator: free and pending bitmaps, lowest-free search and the rotating merge of returns.
module cell_allocator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  slot,
  input  logic        flush,

  // ALLOCATION (odd cycles)
  input  logic        request,
  output logic        grant,
  output logic [7:0]  grant_addr,

  // RETURNS
  // The cells read in a frame, held from the scheduling point that starts the frame to the
  // point that returns them, and a cell dropped after allocation, in the cycle of its drop
  input  logic [7:0]   read_valid,
  input  logic [63:0]  read_addr,
  input  logic         drop_valid,
  input  logic [7:0]   drop_addr,

  // FIRST INPUT OF THE FRAME, for the multicast queue's room rule
  output logic [2:0]   first_input,

  // HIGH IN THE EVEN CYCLE BEFORE THAT INPUT'S ALLOCATION, for the unicast share
  output logic         merge
);

  // Positions 0 to 15 whose index has bit k set
  function automatic logic [15:0] index_mask(input int k);
    for (int n = 0; n < 16; n++) begin
      index_mask[n] = n[k];
    end
  endfunction

  logic [255:0] free_q;
  logic [255:0] pending_q;
  logic [2:0]   rotate_q;
  logic         point;

  assign point = (slot == 4'd15);
  assign first_input = rotate_q;

  // SEARCH, FIRST LEVEL
  // Runs in the even cycle before each allocation. The pending set joins the search for the
  // input whose turn it is, so that input is the first to see the returned batch.
  logic         merge_now;
  logic [2:0]   rotate_next;
  logic [255:0] search;
  logic [255:0] first_bit;
  logic [15:0]  group_any;
  logic [63:0]  group_low;

  // Merge flag registered from the next slot and index, to keep the search short
  assign rotate_next = point ? rotate_q + 3'd1 : rotate_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      merge_now <= 1'b0;
    else
      merge_now <= (4'(slot + 4'd1) == {rotate_next, 1'b0});
  end

  assign search = merge_now ? (free_q | pending_q) : free_q;
  assign merge  = merge_now;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign first_bit[16*g] = search[16*g];
    for (genvar b = 1; b < 16; b++) begin : g_bit
      assign first_bit[16*g + b] = search[16*g + b] && !(|search[16*g +: b]);
    end
    assign group_any[g] = |search[16*g +: 16];
    for (genvar k = 0; k < 4; k++) begin : g_low
      assign group_low[4*g + k] = |(first_bit[16*g +: 16] & index_mask(k));
    end
  end

  logic [15:0] group_any_q;
  logic [63:0] group_low_q;
  logic        merge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any_q <= '0;
      merge_q     <= 1'b0;
    end else begin
      group_any_q <= group_any;
      merge_q     <= merge_now;
    end
  end

  always_ff @(posedge clk) begin
    group_low_q <= group_low;
  end

  // SEARCH, SECOND LEVEL
  // Written as reductions so that every term is a balanced tree rather than a priority chain.
  logic [15:0]  group_first;
  logic [3:0]   group_index;
  logic [3:0]   low_index;
  logic [15:0]  low_bit [4];
  logic [255:0] take;

  assign group_first[0] = group_any_q[0];

  for (genvar g = 1; g < 16; g++) begin : g_first
    assign group_first[g] = group_any_q[g] && !(|group_any_q[g-1:0]);
  end

  for (genvar k = 0; k < 4; k++) begin : g_index
    for (genvar g = 0; g < 16; g++) begin : g_bit
      assign low_bit[k][g] = group_low_q[4*g + k];
    end
    assign group_index[k] = |(group_first & index_mask(k));
    assign low_index[k]   = |(group_first & low_bit[k]);
  end

  assign grant      = request && (|group_any_q) && !flush;
  assign grant_addr = {group_index, low_index};

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int b = 0; b < 16; b++)
        take[16*g + b] = grant && group_first[g] && (group_low_q[4*g +: 4] == 4'(b));
    end
  end

  // RETURNED ADDRESSES
  // Gathered over the frame into returning_q, which becomes the pending set at the point.
  // Read j is taken in slots j and j+8, since the read addresses do not change between
  // points; a dropped cell is taken in the cycle of its drop. Two one-address decodes
  // replace a decode of sixteen addresses at the point.
  logic [255:0] returning_q;
  logic [255:0] read_hit;
  logic [255:0] drop_hit;
  logic [2:0]   read_pick;

  assign read_pick = slot[2:0];

  always_comb begin
    read_hit = '0;
    drop_hit = '0;
    if (read_valid[read_pick])
      read_hit[read_addr[8*read_pick +: 8]] = 1'b1;
    if (drop_valid)
      drop_hit[drop_addr] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || point)
      returning_q <= '0;
    else
      returning_q <= returning_q | read_hit | drop_hit;
  end

  // BITMAPS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      free_q    <= '1;
      pending_q <= '0;
      rotate_q  <= 3'd0;
    end else begin
      free_q <= (merge_q ? (free_q | pending_q) : free_q) & ~take;
      if (point)
        pending_q <= returning_q;
      else if (merge_q)
        pending_q <= '0;
      if (point)
        rotate_q <= rotate_q + 3'd1;
    end
  end

endmodule
