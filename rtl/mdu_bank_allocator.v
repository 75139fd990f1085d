// Free slot bitmap of a bank with one slot always found ahead.
module mdu_bank_allocator #(
  parameter FREE_PORTS = 5
) (
  input  wire                    clk,
  input  wire                    reset,

  input  wire                    take,
  output reg  [7:0]              alloc_slot,
  output wire [7:0]              found_slot,

  input  wire [FREE_PORTS-1:0]   free_valid,
  input  wire [8*FREE_PORTS-1:0] free_slot,
  output reg  [2:0]              slot_credit
);

  // The slot in alloc_slot is not in the bitmap, so the next slot is found
  // from the bitmap alone and the take only selects whether to load it.
  reg  [255:0] free_map;
  reg          alloc_valid;

  // FIND FIRST FREE
  // Lowest free slot through a tree of four-way choices. Each level picks
  // the first non-empty quarter, so the mask of the found slot is an AND of
  // four shallow terms and needs no decode of the slot number.
  wire [63:0] any_4;        // per 4 slots
  wire [15:0] any_16;
  wire [3:0]  any_64;
  wire [255:0] first_in_4;
  wire [63:0]  first_in_16;
  wire [15:0]  first_in_64;
  wire [3:0]   first_in_256;
  wire [127:0] index_4;
  wire [31:0]  index_16;
  wire [7:0]   index_64;
  wire [1:0]   index_256;

  genvar g;
  generate
    for (g = 0; g < 64; g = g + 1) begin : g_level_4
      mdu_bank_first_of_four u_first (
        .any_in    (free_map[4*g +: 4]),
        .first     (first_in_4[4*g +: 4]),
        .index     (index_4[2*g +: 2]),
        .any_out   (any_4[g])
      );
    end
    for (g = 0; g < 16; g = g + 1) begin : g_level_16
      mdu_bank_first_of_four u_first (
        .any_in    (any_4[4*g +: 4]),
        .first     (first_in_16[4*g +: 4]),
        .index     (index_16[2*g +: 2]),
        .any_out   (any_16[g])
      );
    end
    for (g = 0; g < 4; g = g + 1) begin : g_level_64
      mdu_bank_first_of_four u_first (
        .any_in    (any_16[4*g +: 4]),
        .first     (first_in_64[4*g +: 4]),
        .index     (index_64[2*g +: 2]),
        .any_out   (any_64[g])
      );
    end
  endgenerate

  wire any_free;

  mdu_bank_first_of_four u_first_256 (
    .any_in  (any_64),
    .first   (first_in_256),
    .index   (index_256),
    .any_out (any_free)
  );

  wire [255:0] found_mask;

  generate
    for (g = 0; g < 256; g = g + 1) begin : g_mask
      assign found_mask[g] = first_in_4[g] & first_in_16[g / 4] & first_in_64[g / 16] & first_in_256[g / 64];
    end
  endgenerate

  // found slot number, each level choosing among the indexes below it
  wire [31:0] index_4_in_16;     // per 16 slots
  wire [7:0]  index_4_in_64;     // per 64 slots
  wire [7:0]  index_16_in_64;

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_index_16
      mdu_bank_select_four #(
        .WIDTH (2)
      ) u_select (
        .choice (first_in_16[4*g +: 4]),
        .value  (index_4[8*g +: 8]),
        .picked (index_4_in_16[2*g +: 2])
      );
    end
    for (g = 0; g < 4; g = g + 1) begin : g_index_64
      mdu_bank_select_four #(
        .WIDTH (4)
      ) u_select (
        .choice (first_in_64[4*g +: 4]),
        .value  ({index_16[8*g+6 +: 2], index_4_in_16[8*g+6 +: 2], index_16[8*g+4 +: 2], index_4_in_16[8*g+4 +: 2],
                  index_16[8*g+2 +: 2], index_4_in_16[8*g+2 +: 2], index_16[8*g +: 2], index_4_in_16[8*g +: 2]}),
        .picked ({index_16_in_64[2*g +: 2], index_4_in_64[2*g +: 2]})
      );
    end
  endgenerate

  wire [5:0] found_low;

  mdu_bank_select_four #(
    .WIDTH (6)
  ) u_select_256 (
    .choice (first_in_256),
    .value  ({index_64[6 +: 2], index_16_in_64[6 +: 2], index_4_in_64[6 +: 2],
              index_64[4 +: 2], index_16_in_64[4 +: 2], index_4_in_64[4 +: 2],
              index_64[2 +: 2], index_16_in_64[2 +: 2], index_4_in_64[2 +: 2],
              index_64[0 +: 2], index_16_in_64[0 +: 2], index_4_in_64[0 +: 2]}),
    .picked (found_low)
  );

  assign found_slot = {index_256, found_low};

  // FREED SLOTS
  // Frees are registered first and reach the bitmap one cycle later, in the
  // same cycle as their credit at the slot_credit output.
  reg  [FREE_PORTS-1:0]   freed_valid;
  reg  [8*FREE_PORTS-1:0] freed_slot;
  reg  [255:0]            freed_map;
  reg  [2:0]              freed_count;
  integer                 p;

  always @(posedge clk) begin
    if (reset) begin
      freed_valid <= {FREE_PORTS{1'b0}};
    end else begin
      freed_valid <= free_valid;
    end
    freed_slot <= free_slot;
  end

  always @(*) begin
    freed_map = 256'd0;
    freed_count = 3'd0;
    for (p = 0; p < FREE_PORTS; p = p + 1) begin
      if (freed_valid[p]) begin
        freed_map[freed_slot[8*p +: 8]] = 1'b1;
        freed_count = freed_count + 3'd1;
      end
    end
  end

  // BITMAP AND FOUND SLOT
  wire load = take | ~alloc_valid;

  always @(posedge clk) begin
    if (reset) begin
      free_map <= {{255{1'b1}}, 1'b0};
      alloc_slot <= 8'd0;
      alloc_valid <= 1'b1;
      slot_credit <= 3'd0;
    end else begin
      if (load) begin
        free_map <= (free_map & ~found_mask) | freed_map;
        alloc_slot <= found_slot;
        alloc_valid <= any_free;
      end else begin
        free_map <= free_map | freed_map;
      end
      slot_credit <= freed_count;
    end
  end

  wire checks_on;

  mdu_check_enable u_checks (
    .clk    (clk),
    .reset  (reset),
    .enable (checks_on)
  );

  // CHECKS
  always @(posedge clk) begin
    if (checks_on && take) begin
      assert (alloc_valid);
    end
  end

endmodule
