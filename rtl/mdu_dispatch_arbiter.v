// Aging arbiter over the four bank queue heads, one grant per cycle.
module mdu_dispatch_arbiter (
  input  wire          clk,
  input  wire          reset,         // registered, active high
  input  wire [3:0]    head_valid,
  input  wire          grant_enable,  // a lookup slot and a free context exist
  input  wire [7:0]    age_limit,
  output wire [3:0]    choice,        // head that wins if a grant is allowed
  output wire [3:0]    grant
);

  reg  [7:0] age [0:3];

  // AGED HEADS FIRST
  wire [3:0] aged;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      assign aged[b] = head_valid[b] & (age[b] >= age_limit);
    end
  endgenerate

  wire [3:0] candidate = (|aged) ? aged : head_valid;

  // MOST URGENT PRIORITY
  assign choice[0] = candidate[0];
  assign choice[1] = candidate[1] & ~candidate[0];
  assign choice[2] = candidate[2] & ~|candidate[1:0];
  assign choice[3] = candidate[3] & ~|candidate[2:0];

  assign grant = grant_enable ? choice : 4'b0000;

  // AGES
  integer k;

  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (reset)
        age[k] <= 8'd0;
      else if (grant[k])
        age[k] <= 8'd0;
      else if ((|grant) && head_valid[k] && (age[k] != 8'hff))
        age[k] <= age[k] + 8'd1;
    end
  end

endmodule
