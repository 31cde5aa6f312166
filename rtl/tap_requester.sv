// TAP side of the four-phase crossing that carries an MBIST start and mask to the core.
module tap_requester (
  input  logic        tck,
  input  logic        rst_n,          // asynchronous, from tap_trst_n

  // FROM THE TAP
  input  logic        start,
  input  logic [10:0] mask,

  // CROSSING
  output logic        req,
  output logic [10:0] req_mask,
  output logic        flag_ack,
  input  logic        ack,
  input  logic        flag
);

  // SYNCHRONIZERS
  logic ack_sync;
  logic flag_sync;

  sync_2ff u_ack_sync (
    .clk (tck),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_flag_sync (
    .clk (tck),
    .d   (flag),
    .q   (flag_sync)
  );

  // CORE-RESET FLAG ACKNOWLEDGE
  // Not reset, as on the APB side.
  logic flag_ack_q;
  logic blocked;

  always_ff @(posedge tck) begin
    flag_ack_q <= flag_sync;
  end

  assign blocked  = flag_sync || flag_ack_q;
  assign flag_ack = flag_ack_q;

  // HELD MASK
  // Loaded only when idle, one clock before req rises, and never reset.
  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WAIT
  } state_t;

  state_t      state_q;
  logic        req_q;
  logic [10:0] mask_q;

  always_ff @(posedge tck) begin
    if (state_q == IDLE && start)
      mask_q <= mask;
  end

  assign req_mask = mask_q;

  // HANDSHAKE
  // A start that finds the crossing busy or the core in reset is dropped.
  always_ff @(posedge tck or negedge rst_n) begin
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

  assign req = req_q;

endmodule
