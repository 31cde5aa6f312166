// March C- controller driving every macro wrapper in parallel over the BIST bus.
module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // START AND STATUS
  input  logic        start,
  input  logic [10:0] mask,
  output logic        close,
  output logic        stop,
  output logic        active,
  output logic        done,
  output logic        busy,
  output logic [10:0] fail,

  // BIST BUS
  output logic        bist_active,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic [10:0] bist_sel,
  output logic        bist_clear,
  input  logic [10:0] bist_fail
);

  // Drain before the macros are taken, and the read pipeline still to compare after
  // the last operation (macro, read capture, compare, sticky flag).
  localparam int DRAIN_CYCLES = 64;
  localparam int TAIL_CYCLES  = 8;

  // CLOCK GATE
  // The clock also runs during reset, because every register here resets synchronously.
  logic busy_q;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy_q || start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // RUN SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    MARCH,
    TAIL
  } state_t;

  state_t      state_q;
  logic [6:0]  wait_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic [7:0]  step_q;
  logic        last_op;
  logic        two_ops;

  assign two_ops = (element_q != 3'd0) && (element_q != 3'd5);
  assign last_op = (element_q == 3'd5) && (step_q == 8'hFF);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      wait_q    <= '0;
      element_q <= '0;
      second_q  <= 1'b0;
      step_q    <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            wait_q  <= '0;
            state_q <= DRAIN;
          end
        end

        DRAIN: begin
          wait_q <= wait_q + 7'd1;
          if (wait_q == 7'(DRAIN_CYCLES - 1))
            state_q <= CLEAR;
        end

        CLEAR: begin
          element_q <= '0;
          second_q  <= 1'b0;
          step_q    <= '0;
          state_q   <= MARCH;
        end

        MARCH: begin
          if (two_ops && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            step_q   <= step_q + 8'd1;
            if (step_q == 8'hFF)
              element_q <= element_q + 3'd1;
          end
          if (last_op) begin
            wait_q  <= '0;
            state_q <= TAIL;
          end
        end

        TAIL: begin
          wait_q <= wait_q + 7'd1;
          if (wait_q == 7'(TAIL_CYCLES - 1))
            state_q <= IDLE;
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  // MARCH C- OPERATION
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. Odd elements
  // read 0 and write 1, even ones read 1 and write 0, and elements 3 and 4 run downward.
  logic       op_write;
  logic       op_data;
  logic [7:0] op_addr;

  assign op_write = (element_q == 3'd0) || (two_ops && second_q);
  assign op_data  = two_ops && (element_q[0] ? second_q : !second_q);
  assign op_addr  = (element_q == 3'd3 || element_q == 3'd4) ? ~step_q : step_q;

  // BUS AND STATUS REGISTERS
  logic        close_q;
  logic        stop_q;
  logic        active_q;
  logic        bist_active_q;
  logic        bist_ce_q;
  logic        bist_we_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic [10:0] bist_sel_q;
  logic        bist_clear_q;
  logic        done_q;
  logic [10:0] fail_q;
  logic        finish;

  assign finish = (state_q == TAIL) && (wait_q == 7'(TAIL_CYCLES - 1));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      close_q       <= 1'b0;
      stop_q        <= 1'b0;
      active_q      <= 1'b0;
      bist_active_q <= 1'b0;
      bist_ce_q     <= 1'b0;
      bist_we_q     <= 1'b0;
      bist_addr_q   <= '0;
      bist_data_q   <= 1'b0;
      bist_sel_q    <= '0;
      bist_clear_q  <= 1'b0;
      done_q        <= 1'b0;
      fail_q        <= '0;
    end else begin
      bist_clear_q <= 1'b0;
      bist_ce_q    <= (state_q == MARCH);
      bist_we_q    <= (state_q == MARCH) && op_write;
      bist_addr_q  <= (state_q == MARCH) ? op_addr : 8'h0;
      bist_data_q  <= (state_q == MARCH) && op_data;

      if (state_q == IDLE && start) begin
        busy_q     <= 1'b1;
        close_q    <= 1'b1;
        stop_q     <= 1'b1;
        done_q     <= 1'b0;
        bist_sel_q <= mask;
      end

      if (state_q == DRAIN && wait_q == 7'(DRAIN_CYCLES - 1)) begin
        active_q      <= 1'b1;
        bist_active_q <= 1'b1;
        bist_clear_q  <= 1'b1;
      end

      // Fail bits change only here, as done rises, so a reader that qualifies them with
      // a synchronized done never sees them move.
      if (finish) begin
        busy_q        <= 1'b0;
        close_q       <= 1'b0;
        stop_q        <= 1'b0;
        active_q      <= 1'b0;
        bist_active_q <= 1'b0;
        done_q        <= 1'b1;
        fail_q        <= bist_fail & bist_sel_q;
      end
    end
  end

  assign busy        = busy_q;
  assign close       = close_q;
  assign stop        = stop_q;
  assign active      = active_q;
  assign done        = done_q;
  assign fail        = fail_q;
  assign bist_active = bist_active_q;
  assign bist_ce     = bist_ce_q;
  assign bist_we     = bist_we_q;
  assign bist_addr   = bist_addr_q;
  assign bist_data   = bist_data_q;
  assign bist_sel    = bist_sel_q;
  assign bist_clear  = bist_clear_q;

endmodule
