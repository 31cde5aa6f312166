// Free-running 16-cycle slot counter that paces the cell datapath.
module slot_counter (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] slot
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

endmodule
