// Enable of the design's assertions, raised once reset has acted.
module mdu_check_enable (
  input  wire clk,
  input  wire reset,      // active high
  output wire enable
);

  // A random or all-ones start leaves the state unreset for the first
  // cycles, so the checks wait until reset has loaded this key.
  localparam [15:0] KEY = 16'hC35A;

  reg [15:0] key;

  always @(posedge clk) begin
    if (reset)
      key <= KEY;
  end

  assign enable = (key == KEY) & ~reset;

endmodule
