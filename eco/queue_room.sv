// Multicast queue room of release 1.1, from the inverted flop outputs that the routed block offers.
module queue_room (
  input  logic [6:0] count_n,  // u_multicast count, QN
  input  logic [2:0] source_n, // push_src_q, QN
  input  logic [2:0] first_n,  // u_allocator.rotate_q, QN
  output logic       full,
  output logic       room
);

  // The rule of the RTL, count + h(p, r) >= 32, in the form that maps shallow.
  // With t(x) = (x + 2) mod 8, the input's turn in the lookup's order 6, 7, 0 to 5,
  // h(p, r) is 8 - t(r) when p pushes before r under the same r, t(p) < t(r), and 0
  // otherwise, so below 32 cells the queue is full only from 24 + t(r) cells on.
  // The same over every count, 0 to 127, and every p and r (checked by
  // enumeration, and proved by sign-off's equiv against the patched RTL).
  logic [6:0] count;
  logic [2:0] turn_p;
  logic [2:0] turn_r;

  assign count  = ~count_n;
  assign turn_p = (~source_n) + 3'd2;
  assign turn_r = (~first_n) + 3'd2;
  assign full   = count[6] || count[5]
               || (count[4] && count[3] && count[2:0] >= turn_r && turn_p < turn_r);
  assign room   = !full;

endmodule
