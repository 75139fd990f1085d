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

  // AGED HEADS
  // With age_limit 0 every head is aged and plain priority order decides.
  wire       plain = (age_limit == 8'd0);
  wire [3:0] aged;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      assign aged[b] = head_valid[b] & (age[b] >= age_limit);
    end
  endgenerate

  // OLDEST AGED HEAD
  // An aged head wins when no other aged head is older; between equal ages
  // the more urgent priority wins.
  wire [3:0] oldest;

  generate
    for (b = 0; b < 4; b = b + 1) begin : oldest_head
      wire [3:0] beaten;
      genvar j;
      for (j = 0; j < 4; j = j + 1) begin : other
        if (j == b) begin : self
          assign beaten[j] = 1'b0;
        end else if (j < b) begin : more_urgent
          assign beaten[j] = aged[j] & (age[j] >= age[b]);
        end else begin : less_urgent
          assign beaten[j] = aged[j] & (age[j] > age[b]);
        end
      end
      assign oldest[b] = aged[b] & ~|beaten;
    end
  endgenerate

  // MOST URGENT PRIORITY
  wire [3:0] urgent;

  assign urgent[0] = head_valid[0];
  assign urgent[1] = head_valid[1] & ~head_valid[0];
  assign urgent[2] = head_valid[2] & ~|head_valid[1:0];
  assign urgent[3] = head_valid[3] & ~|head_valid[2:0];

  assign choice = (|aged && !plain) ? oldest : urgent;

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
