// Cell bank: one 256x128 macro with its command stages, write rotation, read capture and BIST compare.
module bank_wrapper #(
  parameter int BANK = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    slot,

  input  logic          cmd_ce_in,
  input  logic          cmd_we_in,
  input  logic [7:0]    cmd_addr_in,
  output logic          cmd_ce_out,
  output logic          cmd_we_out,
  output logic [7:0]    cmd_addr_out,

  input  logic [1023:0] wdata_in,
  output logic [127:0]  rdata_out,

  input  logic          bist_active,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_data,
  input  logic          bist_sel,
  input  logic          bist_clear,
  output logic          bist_fail
);

  // WRITE ROTATION SELECT
  // One-hot port select, registered from the next slot and empty in even cycles.
  logic [3:0] next_slot;
  logic [2:0] next_port;
  logic [7:0] pick_q;

  assign next_slot = slot + 4'd1;
  assign next_port = next_slot[3:1] - 3'd1 - 3'(BANK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        pick_q[i] <= next_slot[0] & (next_port == 3'(i));
      end
    end
  end

  // WRITE CROSSBAR
  logic [127:0] crossbar;

  always_comb begin
    crossbar = '0;
    for (int i = 0; i < 8; i++) begin
      crossbar = crossbar | (wdata_in[128*i +: 128] & {128{pick_q[i]}});
    end
  end

  // STAGE A AND WRITE DATA
  // While BIST is active it owns the macro, and an unselected bank stays idle. The write data
  // register loads zeros after every even cycle, which is harmless because the next cycle is a read.
  logic         ce_a;
  logic         we_a;
  logic [7:0]   addr_a;
  logic         test_a;   // stage A holds a BIST operation
  logic [127:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_a   <= 1'b0;
      test_a <= 1'b0;
    end else if (bist_active) begin
      ce_a   <= bist_ce & bist_sel;
      test_a <= 1'b1;
    end else begin
      ce_a   <= cmd_ce_in;
      test_a <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_active) begin
      we_a    <= bist_we;
      addr_a  <= bist_addr;
      wdata_q <= {128{bist_data}};
    end else begin
      we_a    <= cmd_we_in;
      addr_a  <= cmd_addr_in;
      wdata_q <= crossbar;
    end
  end

  // STAGE B
  // BIST operations are not passed on, so none reaches the next bank as bist_active falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ce_out <= 1'b0;
    end else begin
      cmd_ce_out <= ce_a & ~test_a;
    end
  end

  always_ff @(posedge clk) begin
    cmd_we_out   <= we_a;
    cmd_addr_out <= addr_a;
  end

  // MACRO
  logic [127:0] ram_rdata;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce_a),
    .we_in   (we_a),
    .addr_in (addr_a),
    .wd_in   (wdata_q),
    .rd_out  (ram_rdata)
  );

  // READ CAPTURE
  logic read_q;   // the macro read in the previous cycle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce_a & ~we_a;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_out <= ram_rdata;
    end
  end

  // BIST COMPARE
  // The expected bit is delayed to meet its read data in the capture register.
  logic check_b;
  logic check_c;
  logic expect_a;
  logic expect_b;
  logic expect_c;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_b <= 1'b0;
      check_c <= 1'b0;
    end else begin
      check_b <= test_a & ce_a & ~we_a;
      check_c <= check_b;
    end
  end

  always_ff @(posedge clk) begin
    expect_a <= bist_data;
    expect_b <= expect_a;
    expect_c <= expect_b;
  end

  assign mismatch = check_c & (rdata_out != {128{expect_c}});

  // A clear acts on every bank, selected or not, so a bank left out of a run reports no stale fail.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
