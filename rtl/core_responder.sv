// Core side of a four-phase crossing, with the core-reset flag for its requester.
module core_responder #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // FROM THE REQUESTER DOMAIN
  input  logic             req,
  input  logic [WIDTH-1:0] req_data,       // held by the requester while req is high
  input  logic             flag_ack,

  // TO THE REQUESTER DOMAIN
  output logic             ack,
  output logic             flag,

  // CORE ACCESS
  output logic             take,
  output logic [WIDTH-1:0] data,
  input  logic             done
);

  // SYNCHRONIZERS
  logic req_sync;
  logic flag_ack_sync;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  sync_2ff u_flag_ack_sync (
    .clk (clk),
    .d   (flag_ack),
    .q   (flag_ack_sync)
  );

  // CORE-RESET FLAG
  // Set by every core reset and cleared once the requester has acknowledged it, so the
  // requester learns of a reset however short it was.
  logic flag_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flag_q <= 1'b1;
    else if (flag_ack_sync)
      flag_q <= 1'b0;
  end

  assign flag = flag_q;

  // HANDSHAKE
  // A request still high from before a core reset is ignored until it has been seen low.
  logic armed_q;
  logic busy_q;
  logic ack_q;
  logic take_q;
  logic accept;

  assign accept = req_sync && armed_q && !busy_q && !ack_q && !flag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      busy_q  <= 1'b0;
      ack_q   <= 1'b0;
      take_q  <= 1'b0;
    end else begin
      take_q <= accept;

      if (!req_sync)
        armed_q <= 1'b1;
      else if (accept)
        armed_q <= 1'b0;

      if (accept)
        busy_q <= 1'b1;
      else if (done)
        busy_q <= 1'b0;

      if (busy_q && done)
        ack_q <= 1'b1;
      else if (!req_sync)
        ack_q <= 1'b0;
    end
  end

  // HELD DATA CAPTURE
  // The requester holds req_data from before req rises, so one capture is a whole word.
  logic [WIDTH-1:0] data_q;

  always_ff @(posedge clk) begin
    if (accept)
      data_q <= req_data;
  end

  assign ack  = ack_q;
  assign take = take_q;
  assign data = data_q;

endmodule
