// Shared multicast queue: cell address and output bitmap per entry, in flops, oldest entry first.
module multicast_queue #(
  parameter int MCQ_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // PUSH
  input  logic        push_valid,
  input  logic [7:0]  push_addr,
  input  logic [7:0]  push_bitmap,

  // RELEASE
  input  logic [2:0]  pop_count,

  // WINDOW
  output logic [31:0] head_addr,
  output logic [31:0] head_bitmap,
  output logic [3:0]  head_present,

  // OCCUPANCY
  output logic [6:0]  count,
  output logic        full
);

  // The queue shifts towards entry 0 on release, so the four window cells sit in fixed flops
  // and the scheduler needs no wide read mux.
  // Pushes fall on even edges and releases on the odd edge ending slot 15, so a push never
  // meets a shift and lands at the current count.
  logic [7:0] addr_q   [MCQ_DEPTH];
  logic [7:0] bitmap_q [MCQ_DEPTH];
  logic [6:0] count_q;

  always_ff @(posedge clk) begin
    for (int n = 0; n < MCQ_DEPTH; n++) begin
      if (push_valid && count_q == 7'(n)) begin
        addr_q[n]   <= push_addr;
        bitmap_q[n] <= push_bitmap;
      end else begin
        for (int k = 1; k <= 4; k++) begin
          if (pop_count == 3'(k) && n + k < MCQ_DEPTH) begin
            addr_q[n]   <= addr_q[(n + k) % MCQ_DEPTH];
            bitmap_q[n] <= bitmap_q[(n + k) % MCQ_DEPTH];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      count_q <= 7'd0;
    else if (push_valid)
      count_q <= count_q + 7'd1;
    else
      count_q <= count_q - 7'(pop_count);
  end

  for (genvar k = 0; k < 4; k++) begin : g_window
    assign head_addr[8*k +: 8]   = addr_q[k];
    assign head_bitmap[8*k +: 8] = bitmap_q[k];
    assign head_present[k]       = (count_q > 7'(k));
  end

  assign count = count_q;
  assign full  = (count_q == 7'(MCQ_DEPTH));

endmodule
