// Core-side register access for APB: counters, control, MBIST and group table words.
module core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS FROM THE CROSSING
  input  logic        take,
  input  logic [42:0] access,         // {write, word[9:0], wdata[31:0]}
  output logic        done,
  output logic [31:0] resp_data,
  output logic        resp_error,

  // COUNTERS
  output logic [5:0]  counter_select,
  input  logic [31:0] counter_data,
  input  logic [31:0] discards,
  output logic        counter_clear,

  // GROUP TABLE
  output logic        grp_cfg_req,
  output logic        grp_cfg_write,
  output logic [7:0]  grp_cfg_word,
  output logic [31:0] grp_cfg_wdata,
  input  logic        grp_cfg_done,
  input  logic [31:0] grp_cfg_rdata,

  // MBIST
  output logic        mbist_start,
  output logic [10:0] mbist_mask,
  input  logic        mbist_active,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [10:0] mbist_fail
);

  // ACCESS FIELDS
  logic        write;
  logic [9:0]  word;
  logic [31:0] wdata;

  assign write = access[42];
  assign word  = access[41:32];
  assign wdata = access[31:0];

  logic is_ctrl;
  logic is_mbist_ctrl;
  logic is_mbist_status;
  logic is_discards;
  logic is_counter;
  logic is_group;

  assign is_ctrl         = (word == 10'd1);
  assign is_mbist_ctrl   = (word == 10'd4);
  assign is_mbist_status = (word == 10'd5);
  assign is_discards     = (word == 10'd8);
  assign is_counter      = (word[9:6] == 4'b0001);
  assign is_group        = (word[9:8] == 2'b01);

  assign counter_select = word[5:0];

  assign grp_cfg_write = write;
  assign grp_cfg_word  = word[7:0];
  assign grp_cfg_wdata = wdata;

  // LOCAL READ VALUES
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'h0;
    if (is_mbist_ctrl)
      local_rdata[26:16] = mbist_mask;
    if (is_mbist_status) begin
      local_rdata[0]     = mbist_done;
      local_rdata[1]     = mbist_busy;
      local_rdata[26:16] = mbist_fail & {11{mbist_done}};
    end
    if (is_discards)
      local_rdata = discards;
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    SELECT,
    COUNTER,
    GROUP
  } state_t;

  state_t      state_q;
  logic        done_q;
  logic        grp_req_q;
  logic        clear_q;
  logic        start_q;
  logic [10:0] mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      done_q    <= 1'b0;
      grp_req_q <= 1'b0;
      clear_q   <= 1'b0;
      start_q   <= 1'b0;
      mask_q    <= '1;
    end else begin
      done_q    <= 1'b0;
      grp_req_q <= 1'b0;
      clear_q   <= 1'b0;
      start_q   <= 1'b0;

      case (state_q)
        IDLE: begin
          if (take && is_counter) begin
            state_q <= SELECT;
          end else if (take && is_group && !(mbist_active || mbist_busy)) begin
            grp_req_q <= 1'b1;
            state_q   <= GROUP;
          end else if (take) begin
            done_q <= 1'b1;
            if (write && is_ctrl)
              clear_q <= wdata[0];
            if (write && is_mbist_ctrl) begin
              mask_q  <= wdata[26:16];
              start_q <= wdata[0];
            end
          end
        end

        // Counter reads wait for the one-hot select and then the registered count.
        SELECT: begin
          state_q <= COUNTER;
        end

        COUNTER: begin
          done_q  <= 1'b1;
          state_q <= IDLE;
        end

        GROUP: begin
          if (grp_cfg_done) begin
            done_q  <= 1'b1;
            state_q <= IDLE;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  // RESPONSE
  // Not reset, so a core reset never changes a word that the APB side may be sampling.
  logic [31:0] resp_data_q;
  logic        resp_error_q;

  always_ff @(posedge clk) begin
    if (state_q == IDLE && take) begin
      resp_data_q  <= write ? 32'h0 : local_rdata;
      resp_error_q <= is_group && (mbist_active || mbist_busy);
    end else if (state_q == COUNTER) begin
      resp_data_q  <= write ? 32'h0 : counter_data;
      resp_error_q <= 1'b0;
    end else if (state_q == GROUP && grp_cfg_done) begin
      resp_data_q  <= write ? 32'h0 : grp_cfg_rdata;
      resp_error_q <= 1'b0;
    end
  end

  assign done          = done_q;
  assign resp_data     = resp_data_q;
  assign resp_error    = resp_error_q;
  assign counter_clear = clear_q;
  assign grp_cfg_req   = grp_req_q;
  assign mbist_start   = start_q;
  assign mbist_mask    = mask_q;

endmodule
