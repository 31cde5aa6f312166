// APB3 slave: local ID register, address check and hand-off to the core crossing.
module apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,

  // APB
  input  logic        psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,        // not needed, a transfer is taken on psel when idle
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // TO THE REQUESTER
  output logic        start,
  output logic        write,
  output logic [9:0]  word,
  output logic [31:0] wdata,
  input  logic        complete,
  input  logic        error,

  // CORE RESPONSE, HELD WHILE THE ACKNOWLEDGE IS HIGH
  input  logic [31:0] resp_data,
  input  logic        resp_error
);

  localparam logic [31:0] ID_VALUE = 32'h15B0_0001;

  // ADDRESS DECODE
  logic is_id;
  logic is_counter;
  logic is_group;
  logic is_core;

  assign is_id      = (paddr == 12'h000);
  assign is_counter = (paddr[11:8] == 4'h1) && (paddr[4:2] != 3'd7) && (paddr[1:0] == 2'b00);
  assign is_group   = (paddr[11:10] == 2'b01) && (paddr[1:0] == 2'b00);
  assign is_core    = (paddr == 12'h004) || (paddr == 12'h010) || (paddr == 12'h014)
                   || (paddr == 12'h020) || is_counter || is_group;

  // TRANSFER CONTROL
  // A transfer is taken in its setup or its access phase. The setup phase of the first
  // transfer after an APB reset can fall in the cycles the reset synchronizer still holds
  // this block in reset, and APB never shows an access phase without a setup phase otherwise.
  typedef enum logic [1:0] {
    IDLE,
    CROSS,
    DONE
  } state_t;

  state_t      state_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  assign start = (state_q == IDLE) && psel && is_core;
  assign write = pwrite;
  assign word  = paddr[11:2];
  assign wdata = pwdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (psel && !is_core) begin
            pready_q  <= 1'b1;
            pslverr_q <= !is_id;
            prdata_q  <= (is_id && !pwrite) ? ID_VALUE : 32'h0;
            state_q   <= DONE;
          end else if (psel) begin
            state_q <= CROSS;
          end
        end

        CROSS: begin
          if (complete) begin
            pready_q  <= 1'b1;
            pslverr_q <= error || resp_error;
            prdata_q  <= (error || resp_error) ? 32'h0 : resp_data;
            state_q   <= DONE;
          end
        end

        DONE: begin
          pready_q  <= 1'b0;
          pslverr_q <= 1'b0;
          prdata_q  <= '0;
          state_q   <= IDLE;
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  // OUTPUTS
  // Gated by the asynchronously asserted reset so that no transfer completes in the
  // cycles the synchronous reset takes to arrive.
  assign pready  = pready_q && rst_async_n;
  assign pslverr = pslverr_q && rst_async_n;
  assign prdata  = prdata_q & {32{rst_async_n}};

endmodule
