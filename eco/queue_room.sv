// Multicast queue room of release 1.1, from the inverted flop outputs that the routed block offers.
module queue_room (
  input  logic [6:0] count_n,  // u_multicast count, QN
  input  logic [2:0] source_n, // push_src_q, QN
  input  logic [2:0] first_n,  // u_allocator.rotate_q, QN
  output logic       full,
  output logic       room
);

  logic [2:0] place;

  assign place = (~source_n) - (~first_n);
  assign full  = (8'(~count_n) + 8'(place)) >= 8'd32;
  assign room  = !full;

endmodule
