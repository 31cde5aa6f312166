// Per-port event counters and the MBIST discard counter, 32 bits and wrapping.
module counters (
  input  logic        clk,
  input  logic        rst_n,

  // EVENTS
  input  logic [7:0]  ev_cell_in,
  input  logic [7:0]  ev_cell_out,
  input  logic [7:0]  ev_drop_nobuf,
  input  logic [7:0]  ev_drop_mcq,
  input  logic [7:0]  ev_drop_zero,
  input  logic [7:0]  ev_missing,
  input  logic [7:0]  ev_misaligned,
  input  logic        discard_valid,
  input  logic [8:0]  discard_count,

  // ACCESS
  input  logic        clear,
  input  logic [5:0]  select,         // {port, counter}
  output logic [31:0] read_data,
  output logic [31:0] discards
);

  // PORT COUNTERS
  // Each count is kept in two halves. The upper half takes its carry from a flag, set a
  // cycle ahead, that marks a lower half of all ones, so an event from across the block
  // passes a 16-bit increment at most.
  logic [31:0] count_q [8][7];
  logic        wrap_q [8][7];      // lower half is all ones
  logic [6:0]  event_bits [8];

  for (genvar p = 0; p < 8; p++) begin : g_port
    assign event_bits[p] = {ev_misaligned[p], ev_missing[p], ev_drop_zero[p], ev_drop_mcq[p],
                            ev_drop_nobuf[p], ev_cell_out[p], ev_cell_in[p]};

    for (genvar c = 0; c < 7; c++) begin : g_counter
      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          count_q[p][c] <= '0;
          wrap_q[p][c]  <= 1'b0;
        end else if (event_bits[p][c]) begin
          count_q[p][c][15:0] <= count_q[p][c][15:0] + 16'd1;
          if (wrap_q[p][c])
            count_q[p][c][31:16] <= count_q[p][c][31:16] + 16'd1;
          wrap_q[p][c] <= (count_q[p][c][15:0] == 16'hFFFE);
        end
      end
    end
  end

  // DISCARD COUNTER
  logic [31:0] discards_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      discards_q <= '0;
    else if (discard_valid)
      discards_q <= discards_q + {23'h0, discard_count};
  end

  assign discards = discards_q;

  // READ PORT
  // The select is decoded into one-hot enables a cycle ahead, so each enable drives only
  // 32 bits of the AND-OR tree. The count taken is the one held in the cycle after the
  // select changes, before any increment in that cycle.
  logic [55:0] enable_q;
  logic [31:0] read_q;
  logic [31:0] selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      for (int p = 0; p < 8; p++)
        for (int c = 0; c < 7; c++)
          enable_q[7 * p + c] <= (select == 6'(8 * p + c));
    end
  end

  always_comb begin
    selected = '0;
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < 7; c++)
        selected = selected | (count_q[p][c] & {32{enable_q[7 * p + c]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= '0;
    else
      read_q <= selected;
  end

  assign read_data = read_q;

endmodule
