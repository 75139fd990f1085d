// One of four values, chosen by a one-hot select.
module mdu_bank_select_four #(
  parameter WIDTH = 2
) (
  input  wire [3:0]         choice,
  input  wire [4*WIDTH-1:0] value,
  output wire [WIDTH-1:0]   picked
);

  assign picked = (value[0 +: WIDTH] & {WIDTH{choice[0]}}) |
                  (value[WIDTH +: WIDTH] & {WIDTH{choice[1]}}) |
                  (value[2*WIDTH +: WIDTH] & {WIDTH{choice[2]}}) |
                  (value[3*WIDTH +: WIDTH] & {WIDTH{choice[3]}});

endmodule
