// Behavioural model of the kit 1R1W register file macro, 128 words of 64 bits with a bit write mask.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // Both ports update with nonblocking assignments, so a read meeting a write on one word
  // returns the word as it was before the write.
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= read_word(mem[raddr_in]);
  end

  // FAULT HOOK
  // Built only with the bench's fault package, which can make one instance read a stuck bit.
`ifdef ISAR_SBUF_FAULT_PKG
  integer fault_seen = -1;
  reg     fault_here = 1'b0;
`endif

  function [63:0] read_word;
    input [63:0] word;
    begin
      read_word = word;
`ifdef ISAR_SBUF_FAULT_PKG
      if (isar_sbuf_fault_pkg::fault_on) begin
        if (fault_seen != isar_sbuf_fault_pkg::fault_serial) begin
          fault_seen = isar_sbuf_fault_pkg::fault_serial;
          fault_here = isar_sbuf_fault_pkg::path_matches($sformatf("%m"));
        end
        if (fault_here)
          read_word[isar_sbuf_fault_pkg::fault_bit] = isar_sbuf_fault_pkg::fault_value;
      end
`endif
    end
  endfunction

endmodule
