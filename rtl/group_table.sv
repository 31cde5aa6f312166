// Multicast group table: one 256x32 macro shared by lookups and configuration, with its BIST compare.
module group_table (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  slot,           // only the cycle parity is used
  /* verilator lint_on UNUSEDSIGNAL */

  // LOOKUP
  input  logic        lookup_valid,  // taken in odd cycles, macro reads in the next even cycle
  input  logic [7:0]  lookup_word,
  output logic [31:0] lookup_data,   // valid two cycles after the macro read

  // CONFIGURATION
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_word,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,     // valid with cfg_done

  // BIST
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_sel,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // CONFIGURATION REQUEST
  logic        cfg_pending_q;
  logic        cfg_write_q;
  logic [7:0]  cfg_word_q;
  logic [31:0] cfg_wdata_q;
  logic        cfg_issue;

  // Config runs in the odd macro cycles, so it is loaded into the command register at the
  // end of an even cycle. It waits while BIST owns the macro.
  assign cfg_issue = cfg_pending_q && !slot[0] && !bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_pending_q <= 1'b0;
    else if (cfg_req)
      cfg_pending_q <= 1'b1;
    else if (cfg_issue)
      cfg_pending_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      cfg_write_q <= cfg_write;
      cfg_word_q  <= cfg_word;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // BIST MUX
  logic        next_ce;
  logic        next_we;
  logic [7:0]  next_addr;
  logic [31:0] next_wdata;

  always_comb begin
    if (bist_active) begin
      next_ce    = bist_sel && bist_ce;
      next_we    = bist_we;
      next_addr  = bist_addr;
      next_wdata = {32{bist_data}};
    end else if (slot[0]) begin
      next_ce    = lookup_valid;
      next_we    = 1'b0;
      next_addr  = lookup_word;
      next_wdata = cfg_wdata_q;
    end else begin
      next_ce    = cfg_issue;
      next_we    = cfg_write_q;
      next_addr  = cfg_word_q;
      next_wdata = cfg_wdata_q;
    end
  end

  // COMMAND REGISTER
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= next_ce;
      we_q <= next_we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= next_addr;
    wdata_q <= next_wdata;
  end

  // MACRO
  logic [31:0] macro_rdata;

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // READ CAPTURE
  logic        cfg_a;
  logic        cfg_b;
  logic        cfg_c;
  logic        read_done_q;
  logic [31:0] capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_a       <= 1'b0;
      cfg_b       <= 1'b0;
      cfg_c       <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      cfg_a       <= cfg_issue;
      cfg_b       <= cfg_a;
      cfg_c       <= cfg_b;
      read_done_q <= ce_q && !we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done_q)
      capture_q <= macro_rdata;
  end

  assign lookup_data = capture_q;
  assign cfg_rdata   = capture_q;
  assign cfg_done    = cfg_c;

  // BIST COMPARE
  logic bist_read_a;
  logic bist_read_b;
  logic bist_read_c;
  logic expect_a;
  logic expect_b;
  logic expect_c;
  logic fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_read_a <= 1'b0;
      bist_read_b <= 1'b0;
      bist_read_c <= 1'b0;
      fail_q      <= 1'b0;
    end else begin
      bist_read_a <= bist_active && next_ce && !next_we;
      bist_read_b <= bist_read_a;
      bist_read_c <= bist_read_b;
      if (bist_clear)
        fail_q <= 1'b0;
      else if (bist_read_c && (capture_q != {32{expect_c}}))
        fail_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    expect_a <= bist_data;
    expect_b <= expect_a;
    expect_c <= expect_b;
  end

  assign bist_fail = fail_q;

endmodule
