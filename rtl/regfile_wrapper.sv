// Link or descriptor store: one 128x64 1R1W macro with its command registers, read capture and BIST compare.
module regfile_wrapper (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORTS
  input  logic        read_enable,  // macro reads in the next cycle
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,    // valid two cycles after the macro read
  input  logic        write_enable, // macro writes in the next cycle
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,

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

  // BIST MUX
  logic        bist_here;
  logic        next_read;
  logic [6:0]  next_read_addr;
  logic        next_write;
  logic [6:0]  next_write_addr;
  logic [63:0] next_write_data;
  logic [63:0] next_write_mask;

  assign bist_here = bist_sel && bist_ce && !bist_addr[7];

  always_comb begin
    if (bist_active) begin
      next_read       = bist_here && !bist_we;
      next_read_addr  = bist_addr[6:0];
      next_write      = bist_here && bist_we;
      next_write_addr = bist_addr[6:0];
      next_write_data = {64{bist_data}};
      next_write_mask = '1;
    end else begin
      next_read       = read_enable;
      next_read_addr  = read_addr;
      next_write      = write_enable;
      next_write_addr = write_addr;
      next_write_data = write_data;
      next_write_mask = write_mask;
    end
  end

  // COMMAND REGISTERS
  logic        ren_q;
  logic [6:0]  raddr_q;
  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      ren_q <= next_read;
      wen_q <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    raddr_q <= next_read_addr;
    waddr_q <= next_write_addr;
    wdata_q <= next_write_data;
    wmask_q <= next_write_mask;
  end

  // MACRO
  logic [63:0] macro_rdata;

  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren_q),
    .wen_in    (wen_q),
    .raddr_in  (raddr_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  (wmask_q),
    .rdata_out (macro_rdata)
  );

  // READ CAPTURE
  logic        read_done_q;
  logic [63:0] capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_done_q <= 1'b0;
    else
      read_done_q <= ren_q;
  end

  always_ff @(posedge clk) begin
    if (read_done_q)
      capture_q <= macro_rdata;
  end

  assign read_data = capture_q;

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
      bist_read_a <= bist_active && next_read;
      bist_read_b <= bist_read_a;
      bist_read_c <= bist_read_b;
      if (bist_clear)
        fail_q <= 1'b0;
      else if (bist_read_c && (capture_q != {64{expect_c}}))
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
