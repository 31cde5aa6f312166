// Egress port: read rotation over the bank captures and the registered cell stream.
module egress_port #(
  parameter int PORT = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_async_n,
  input  logic [3:0]    slot,

  input  logic          start,
  input  logic [24:0]   desc,
  input  logic          err_in,
  input  logic [1023:0] rdata_in,

  output logic          out_valid,
  output logic          out_first,
  output logic          out_last,
  output logic [63:0]   out_data,
  output logic          out_mcast,
  output logic [9:0]    out_dest,
  output logic [7:0]    out_len,
  output logic [2:0]    out_class,
  output logic [2:0]    out_src,
  output logic          out_err,

  output logic          ev_cell_out
);

  localparam logic [3:0] FIRST = 4'(2 * PORT + 3);   // start valid, beat 0 loaded

  // SLOT DECODE
  logic at_start;   // beat 0 loads
  logic at_end;     // beat 15 loads

  assign at_start = (slot == FIRST);
  assign at_end   = (slot == FIRST - 4'd1);

  // READ ROTATION SELECT
  // Beat m of the cell is half m[0] of bank m[3:1], which is slice m of rdata_in.
  logic [3:0]  next_beat;
  logic [15:0] pick_q;

  assign next_beat = slot + 4'd1 - FIRST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= '0;
    end else begin
      for (int m = 0; m < 16; m++) begin
        pick_q[m] <= (next_beat == 4'(m));
      end
    end
  end

  // READ CROSSBAR
  logic [63:0] crossbar;

  always_comb begin
    crossbar = '0;
    for (int m = 0; m < 16; m++) begin
      crossbar = crossbar | (rdata_in[64*m +: 64] & {64{pick_q[m]}});
    end
  end

  // CELL STATE
  logic        valid_q;
  logic        valid_next;
  logic        first_q;
  logic        last_q;
  logic        err_seen_q;   // error flag sampled at slot 0
  logic        err_q;
  logic [63:0] data_q;
  logic [24:0] desc_q;

  assign valid_next = at_start ? start : valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q  <= 1'b0;
      err_q   <= 1'b0;
    end else begin
      valid_q <= valid_next;
      first_q <= at_start & start;
      last_q  <= at_end & valid_q;
      err_q   <= at_end & valid_q & err_seen_q;
    end
  end

  // The flag is held from slot 0 until the last beat loads. For output 7 that load shares its edge
  // with the next sample, so it still sees the held value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_seen_q <= 1'b0;
    end else if (slot == 4'd0) begin
      err_seen_q <= err_in;
    end
  end

  // Zeros are loaded between cells, so the outputs need no gate other than the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_q <= '0;
    end else if (valid_next) begin
      data_q <= crossbar;
    end else begin
      data_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_q <= '0;
    end else if (at_start) begin
      desc_q <= start ? desc : 25'd0;
    end
  end

  // OUTPUTS
  assign out_valid = valid_q & rst_async_n;
  assign out_first = first_q & rst_async_n;
  assign out_last  = last_q & rst_async_n;
  assign out_err   = err_q & rst_async_n;
  assign out_data  = data_q & {64{rst_async_n}};
  assign out_mcast = desc_q[24] & rst_async_n;
  assign out_dest  = desc_q[23:14] & {10{rst_async_n}};
  assign out_len   = desc_q[13:6] & {8{rst_async_n}};
  assign out_class = desc_q[5:3] & {3{rst_async_n}};
  assign out_src   = desc_q[2:0] & {3{rst_async_n}};

  assign ev_cell_out = first_q;

endmodule
