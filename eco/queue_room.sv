// Multicast queue room of release 1.1, from the inverted flop outputs that the routed block offers.
module queue_room (
  input  logic [6:0] count_n,  // u_multicast count, QN
  input  logic [2:0] source_n, // push_src_q, QN
  input  logic [2:0] first_n,  // u_allocator.rotate_q, QN
  output logic       full,
  output logic       room
);

  // Entries that the pushing input holds back: one for each input at a lower place,
  // (q - r) mod 8 < (p - r) mod 8, whose push comes later in the lookup's order 6, 7, 0 to 5.
  function automatic logic [2:0] held(input logic [2:0] p, input logic [2:0] r);
    logic [2:0] n;
    n = '0;
    for (int q = 0; q < 8; q++)
      if (3'(3'(q) - r) < 3'(p - r) && 3'(3'(q) + 3'd2) > 3'(p + 3'd2))
        n = n + 3'd1;
    return n;
  endfunction

  assign full = (8'(~count_n) + 8'(held(~source_n, ~first_n))) >= 8'd32;
  assign room = !full;

endmodule
