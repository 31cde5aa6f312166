// IEEE 1149.1 TAP with IDCODE, BYPASS and the two MBIST instructions.
module tap_controller (
  input  logic        tck,
  input  logic        rst_n,          // asynchronous, from tap_trst_n

  // TAP PINS
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST
  input  logic        mbist_done,     // core domain
  input  logic [10:0] mbist_fail,     // core domain, stable while done is high
  output logic        start,
  output logic [10:0] mask
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1B5F_0C4D;

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  // STATE MACHINE
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state_q;
  state_t state_next;

  always_comb begin
    state_next = TEST_LOGIC_RESET;
    case (state_q)
      TEST_LOGIC_RESET:
        if (tms)
          state_next = TEST_LOGIC_RESET;
        else
          state_next = RUN_TEST_IDLE;
      RUN_TEST_IDLE:
        if (tms)
          state_next = SELECT_DR;
        else
          state_next = RUN_TEST_IDLE;
      SELECT_DR:
        if (tms)
          state_next = SELECT_IR;
        else
          state_next = CAPTURE_DR;
      CAPTURE_DR:
        if (tms)
          state_next = EXIT1_DR;
        else
          state_next = SHIFT_DR;
      SHIFT_DR:
        if (tms)
          state_next = EXIT1_DR;
        else
          state_next = SHIFT_DR;
      EXIT1_DR:
        if (tms)
          state_next = UPDATE_DR;
        else
          state_next = PAUSE_DR;
      PAUSE_DR:
        if (tms)
          state_next = EXIT2_DR;
        else
          state_next = PAUSE_DR;
      EXIT2_DR:
        if (tms)
          state_next = UPDATE_DR;
        else
          state_next = SHIFT_DR;
      UPDATE_DR:
        if (tms)
          state_next = SELECT_DR;
        else
          state_next = RUN_TEST_IDLE;
      SELECT_IR:
        if (tms)
          state_next = TEST_LOGIC_RESET;
        else
          state_next = CAPTURE_IR;
      CAPTURE_IR:
        if (tms)
          state_next = EXIT1_IR;
        else
          state_next = SHIFT_IR;
      SHIFT_IR:
        if (tms)
          state_next = EXIT1_IR;
        else
          state_next = SHIFT_IR;
      EXIT1_IR:
        if (tms)
          state_next = UPDATE_IR;
        else
          state_next = PAUSE_IR;
      PAUSE_IR:
        if (tms)
          state_next = EXIT2_IR;
        else
          state_next = PAUSE_IR;
      EXIT2_IR:
        if (tms)
          state_next = UPDATE_IR;
        else
          state_next = SHIFT_IR;
      UPDATE_IR:
        if (tms)
          state_next = SELECT_DR;
        else
          state_next = RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      state_q <= TEST_LOGIC_RESET;
    else
      state_q <= state_next;
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift_q <= 4'h0;
      ir_q       <= IR_IDCODE;
    end else begin
      if (state_q == CAPTURE_IR)
        ir_shift_q <= 4'b0001;
      else if (state_q == SHIFT_IR)
        ir_shift_q <= {tdi, ir_shift_q[3:1]};

      if (state_q == TEST_LOGIC_RESET)
        ir_q <= IR_IDCODE;
      else if (state_q == UPDATE_IR)
        ir_q <= ir_shift_q;
    end
  end

  // MBIST STATUS
  // Fail bits are a held word from the core, taken only while the synchronized done is
  // high, because they never change while done is high.
  logic        done_sync;
  logic [11:0] status;

  sync_2ff u_done_sync (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  assign status = {mbist_fail & {11{done_sync}}, done_sync};

  // DATA REGISTERS
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic [31:0] dr_shift_q;
  logic [10:0] mask_q;
  logic        start_q;

  assign select_idcode = (ir_q == IR_IDCODE);
  assign select_ctrl   = (ir_q == IR_MBIST_CTRL);
  assign select_status = (ir_q == IR_MBIST_STATUS);

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift_q <= '0;
      mask_q     <= '1;
      start_q    <= 1'b0;
    end else begin
      start_q <= 1'b0;

      if (state_q == CAPTURE_DR) begin
        if (select_idcode)
          dr_shift_q <= IDCODE_VALUE;
        else if (select_ctrl)
          dr_shift_q <= {20'h0, mask_q, 1'b0};
        else if (select_status)
          dr_shift_q <= {20'h0, status};
        else
          dr_shift_q <= '0;
      end else if (state_q == SHIFT_DR) begin
        if (select_idcode)
          dr_shift_q <= {tdi, dr_shift_q[31:1]};
        else if (select_ctrl || select_status)
          dr_shift_q[11:0] <= {tdi, dr_shift_q[11:1]};
        else
          dr_shift_q[0] <= tdi;
      end

      if (state_q == UPDATE_DR && select_ctrl) begin
        mask_q  <= dr_shift_q[11:1];
        start_q <= dr_shift_q[0];
      end
    end
  end

  assign start = start_q;
  assign mask  = mask_q;

  // TDO
  // Changes on the falling edge of tck and is low outside the shift states. Its flop takes the
  // reset from a rising-edge flop that follows the pin, because the pin's budget counts from
  // the rising edge and leaves no time before the falling one.
  logic tdo_rst_n;
  logic tdo_q;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      tdo_rst_n <= 1'b0;
    else
      tdo_rst_n <= 1'b1;
  end

  always_ff @(negedge tck or negedge tdo_rst_n) begin
    if (!tdo_rst_n)
      tdo_q <= 1'b0;
    else if (state_q == SHIFT_IR)
      tdo_q <= ir_shift_q[0];
    else if (state_q == SHIFT_DR)
      tdo_q <= dr_shift_q[0];
    else
      tdo_q <= 1'b0;
  end

  assign tdo = tdo_q;

endmodule
