// Frame scheduler: windowed multicast release with the bitmap conflict check, then unicast fill.
module scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  slot,
  input  logic        flush,
  input  logic        stop,

  // MULTICAST WINDOW
  input  logic [31:0] head_addr,
  input  logic [31:0] head_bitmap,
  input  logic [3:0]  head_present,

  // UNICAST LISTS
  input  logic [63:0] list_head,
  input  logic [7:0]  list_nonempty,

  // DECISION, HELD FROM SLOT 15 TO SLOT 14 OF THE NEXT FRAME (REMOVALS IN SLOT 15 ONLY)
  output logic [7:0]  sched_valid,
  output logic [63:0] sched_addr,
  output logic [7:0]  sched_unicast,
  output logic [2:0]  sched_release
);

  // WINDOW
  // Conflicts are checked pairwise in parallel. A cell is released only when every cell
  // ahead of it was released and it overlaps none of them, so the window stops at the
  // first conflict and multicast order is kept.
  logic [7:0] bitmap [4];
  logic [7:0] addr   [4];
  logic       clash  [4][4];
  logic [3:0] release_cell;

  for (genvar k = 0; k < 4; k++) begin : g_cell
    assign bitmap[k] = head_bitmap[8*k +: 8];
    assign addr[k]   = head_addr[8*k +: 8];
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++)
        clash[a][b] = (bitmap[a] & bitmap[b]) != 8'd0;
    end
    release_cell[0] = head_present[0];
    release_cell[1] = release_cell[0] && head_present[1] && !clash[0][1];
    release_cell[2] = release_cell[1] && head_present[2] && !clash[0][2] && !clash[1][2];
    release_cell[3] = release_cell[2] && head_present[3] && !clash[0][3] && !clash[1][3] && !clash[2][3];
  end

  // OUTPUT SELECTION
  logic [7:0]  next_valid;
  logic [63:0] next_addr;
  logic [7:0]  next_unicast;
  logic [2:0]  next_release;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic       multicast_hit;
      logic [7:0] multicast_addr;
      multicast_hit  = 1'b0;
      multicast_addr = 8'd0;
      for (int k = 0; k < 4; k++) begin
        if (release_cell[k] && bitmap[k][j]) begin
          multicast_hit  = 1'b1;
          multicast_addr = multicast_addr | addr[k];
        end
      end
      next_valid[j]        = multicast_hit || list_nonempty[j];
      next_unicast[j]      = !multicast_hit && list_nonempty[j];
      next_addr[8*j +: 8]  = multicast_hit ? multicast_addr : list_head[8*j +: 8];
    end
    next_release = 3'(release_cell[0]) + 3'(release_cell[1]) + 3'(release_cell[2]) + 3'(release_cell[3]);
  end

  // DECISION REGISTERS
  // The removals are valid in slot 15 only, so the lists and the queue apply them at the
  // point without decoding the slot themselves.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sched_valid   <= '0;
      sched_unicast <= '0;
      sched_release <= 3'd0;
    end else if (slot == 4'd14) begin
      sched_valid   <= stop ? 8'd0 : next_valid;
      sched_unicast <= stop ? 8'd0 : next_unicast;
      sched_release <= stop ? 3'd0 : next_release;
    end else begin
      sched_unicast <= '0;
      sched_release <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 4'd14)
      sched_addr <= next_addr;
  end

endmodule
