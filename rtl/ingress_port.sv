// Ingress port: cell framing at the port's phase and beat pairing for the bank write rotation.
module ingress_port #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,
  input  logic [3:0]   slot,
  input  logic         close,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [63:0]  in_data,
  input  logic         in_mcast,
  input  logic [9:0]   in_dest,
  input  logic [7:0]   in_len,
  input  logic [2:0]   in_class,

  output logic         hdr_valid,
  output logic         hdr_mcast,
  output logic [9:0]   hdr_dest,
  output logic [7:0]   hdr_len,
  output logic [2:0]   hdr_class,
  output logic         end_valid,
  output logic         end_err,
  output logic [127:0] pair_data,

  output logic         ev_cell,
  output logic         ev_missing,
  output logic         ev_misaligned
);

  localparam logic [3:0] PHASE = 4'(2 * PORT);

  // SLOT DECODE
  logic at_phase;   // first beat of a window
  logic at_last;    // last beat of a window, and the cycle before the next phase

  assign at_phase = (slot == PHASE);
  assign at_last  = (slot == PHASE - 4'd1);

  // READY AND FRAMING
  // This group holds the only logic between the in_valid and in_first pins and a flop. It is kept a
  // few gates deep to fit the input budget.
  logic ready_q;
  logic start;
  logic misaligned;
  logic missing;
  logic err_q;

  assign start      = at_phase & ready_q & in_valid & in_first;
  assign misaligned = at_phase & ready_q & in_valid & ~in_first;
  assign missing    = ~at_phase & ready_q & ~in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (at_last) begin
      ready_q <= ~close;
    end else if (at_phase) begin
      ready_q <= start;
    end
  end

  assign in_ready = ready_q & rst_async_n;

  // The flag is cleared at the phase, so it still holds the whole cell's result during end_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_q <= 1'b0;
    end else if (at_phase) begin
      err_q <= 1'b0;
    end else if (missing) begin
      err_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid     <= 1'b0;
      end_valid     <= 1'b0;
      ev_missing    <= 1'b0;
      ev_misaligned <= 1'b0;
    end else begin
      hdr_valid     <= start;
      end_valid     <= at_last & ready_q;
      ev_missing    <= missing;
      ev_misaligned <= misaligned;
    end
  end

  assign end_err = err_q;
  assign ev_cell = hdr_valid;

  // HEADER
  // Loaded at every phase, whether or not a cell starts, and held until the next phase.
  always_ff @(posedge clk) begin
    if (at_phase) begin
      hdr_mcast <= in_mcast;
      hdr_dest  <= in_dest;
      hdr_len   <= in_len;
      hdr_class <= in_class;
    end
  end

  // BEAT REGISTER
  logic [63:0] beat_q;
  logic        taken_q;   // beat_q holds a transferred beat
  logic        open_q;    // beat_q belongs to a window cycle

  always_ff @(posedge clk) begin
    if (ready_q) begin
      beat_q <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
      open_q  <= 1'b0;
    end else begin
      taken_q <= ready_q & in_valid;
      open_q  <= ready_q;
    end
  end

  // BEAT PAIRING
  // Beat k sits in beat_q while the slot is PHASE+k+1, so an odd slot holds an even beat.
  // A missing beat is written as zeros.
  logic [63:0] pair_low;
  logic [63:0] pair_high;
  logic [63:0] beat_or_zero;

  assign beat_or_zero = taken_q ? beat_q : 64'd0;

  always_ff @(posedge clk) begin
    if (open_q && slot[0]) begin
      pair_low <= beat_or_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (open_q && !slot[0]) begin
      pair_high <= beat_or_zero;
    end
  end

  assign pair_data = {pair_high, pair_low};

endmodule
