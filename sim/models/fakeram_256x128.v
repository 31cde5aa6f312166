// Behavioural model of the kit single-port cell bank macro, 256 words of 128 bits.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= read_word(mem[addr_in]);
  end

  // FAULT HOOK
  // Built only with the bench's fault package, which can make one instance read a stuck bit.
`ifdef ISAR_SBUF_FAULT_PKG
  integer fault_seen = -1;
  reg     fault_here = 1'b0;
`endif

  function [127:0] read_word;
    input [127:0] word;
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
