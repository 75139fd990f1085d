// First set bit of four, as a one-hot choice and as an index.
module mdu_bank_first_of_four (
  input  wire [3:0] any_in,
  output wire [3:0] first,
  output wire [1:0] index,
  output wire       any_out
);

  assign first[0] = any_in[0];
  assign first[1] = any_in[1] & ~any_in[0];
  assign first[2] = any_in[2] & ~any_in[1] & ~any_in[0];
  assign first[3] = any_in[3] & ~any_in[2] & ~any_in[1] & ~any_in[0];

  assign index[1] = ~any_in[1] & ~any_in[0];
  assign index[0] = ~any_in[0] & (any_in[1] | ~any_in[2]);

  assign any_out = |any_in;

endmodule
