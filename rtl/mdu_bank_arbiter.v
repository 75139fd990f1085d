// Round robin choice among the read requests of one SRAM.
module mdu_bank_arbiter #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             block,
  input  wire [WIDTH-1:0] request,
  output wire [WIDTH-1:0] grant
);

  reg  [WIDTH-1:0] mask;    // requesters after the last winner

  wire [WIDTH-1:0] upper = request & mask;
  wire [WIDTH-1:0] pool = (|upper) ? upper : request;
  wire [WIDTH-1:0] pick = pool & (~pool + {{(WIDTH-1){1'b0}}, 1'b1});

  assign grant = block ? {WIDTH{1'b0}} : pick;

  always @(posedge clk) begin
    if (reset) begin
      mask <= {WIDTH{1'b1}};
    end else if (|grant) begin
      mask <= ~(grant | (grant - {{(WIDTH-1){1'b0}}, 1'b1}));
    end
  end

endmodule
