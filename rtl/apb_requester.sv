// APB side of the four-phase crossing to the core registers.
module apb_requester (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,

  // FROM THE APB SLAVE
  input  logic        start,
  input  logic        write,
  input  logic [9:0]  word,
  input  logic [31:0] wdata,
  output logic        complete,
  output logic        error,

  // CROSSING
  output logic        req,
  output logic [42:0] req_data,
  output logic        flag_ack,
  input  logic        ack,
  input  logic        flag
);

  // SYNCHRONIZERS
  logic ack_sync;
  logic flag_sync;

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_flag_sync (
    .clk (clk),
    .d   (flag),
    .q   (flag_sync)
  );

  // CORE-RESET FLAG ACKNOWLEDGE
  // Every access is answered with an error from the moment the flag is seen until the
  // flag has been seen low again. The acknowledge only mirrors the flag and is not reset,
  // so the exchange after power-on completes while the APB reset is still asserted.
  logic flag_ack_q;
  logic blocked;

  always_ff @(posedge clk) begin
    flag_ack_q <= flag_sync;
  end

  assign blocked  = flag_sync || flag_ack_q;
  assign flag_ack = flag_ack_q;

  // HELD DATA
  // Loaded one clock before req rises and not reset, so an APB reset during a transfer
  // never changes the word the core may be capturing.
  logic [42:0] data_q;

  always_ff @(posedge clk) begin
    if (start)
      data_q <= {write, word, wdata};
  end

  assign req_data = data_q;

  // HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WAIT
  } state_t;

  state_t state_q;
  logic   req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      req_q   <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start)
            state_q <= ARM;
        end

        ARM: begin
          if (blocked) begin
            state_q <= IDLE;
          end else if (!ack_sync) begin
            req_q   <= 1'b1;
            state_q <= WAIT;
          end
        end

        WAIT: begin
          if (flag_sync || ack_sync) begin
            req_q   <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  // The request falls as soon as an APB reset pin asserts, not two clocks later when the
  // synchronous reset arrives.
  assign req = req_q && rst_async_n;

  // RESPONSE
  // A flag seen with the acknowledge gives an error, because the write may or may not
  // have happened.
  assign complete = (state_q == ARM && blocked) || (state_q == WAIT && (flag_sync || ack_sync));
  assign error    = (state_q == ARM) || flag_sync;

endmodule
