module gsoa_eco_b_admit (
  input  logic [9:0] head_max_n,
  input  logic [7:0] ring_free_n,
  input  logic       head_first_n,
  input  logic       head_empty_n,
  input  logic       ring_room_n,
  output logic       ring_room_start_n
);

  // The registers give their inverted outputs. The result stands in for
  // ring_room wherever the admission reads it: a record that opens a
  // non-empty invocation also needs room for its declared maximum (the field
  // holds it less one), capped at the ring size, and every other record sees
  // ring_room as before. The free count never exceeds 128, so its top bit
  // alone means a full ring, and a field below 127 needs a free count above
  // it, which takes a 7-bit compare in place of an adder and an 8-bit one.
  logic [9:0] head_max;
  logic [7:0] ring_free;
  logic       fits;

  assign head_max = ~head_max_n;
  assign ring_free = ~ring_free_n;
  assign fits = head_first_n | ~head_empty_n | ring_free[7] | (head_max[9:7] == 3'd0 && ring_free[6:0] > head_max[6:0]);
  assign ring_room_start_n = ring_room_n | ~fits;

endmodule
