// In-order command queue of one bank, filled from all cores in one cycle.
module mdu_dispatch_command_queue #(
  parameter DEPTH = 24                // 16 releases and 8 reads
) (
  input  wire          clk,
  input  wire          reset,         // registered, active high
  input  wire          scan_en,

  input  wire [7:0]    push_valid,    // queue order is bit 0 first
  input  wire [47:0]   push_word,     // 6 bits each: {ctx, started, release}

  input  wire [127:0]  record_slot,   // per context, stable until the release is acknowledged
  input  wire [15:0]   record_q,
  input  wire [63:0]   record_len,

  output reg           cmd_valid,
  output reg           cmd_release,
  output reg           cmd_started,
  output reg  [3:0]    cmd_ctx,
  output reg  [7:0]    cmd_slot,
  output reg           cmd_q,
  output reg  [3:0]    cmd_len
);

  localparam WIDTH = 6;

  reg  [DEPTH-1:0] head;                // one-hot
  reg  [DEPTH-1:0] tail;                // one-hot
  reg  [4:0]       count;

  // LANES
  // Lane k carries the k-th valid command of the cycle, so the entries
  // select by the one-hot tail alone and no adder sits before them. Counts
  // are thermometer codes (bit k set for more than k commands) merged in a
  // tree, which is shallower than a ripple count over eight commands.
  function [7:0] merge;
    input [7:0] a;
    input [7:0] b;
    reg   [8:0] a_extended;
    reg   [8:0] b_extended;
    integer x;
    integer y;
    begin
      a_extended = {a, 1'b1};
      b_extended = {b, 1'b1};
      merge = 8'd0;
      for (x = 0; x <= 8; x = x + 1) begin
        for (y = 0; y <= 8; y = y + 1) begin
          if (x + y >= 1 && x + y <= 8)
            merge[x + y - 1] = merge[x + y - 1] | (a_extended[x] & b_extended[y]);
        end
      end
    end
  endfunction

  wire [7:0] pair_count [0:3];          // commands of one core

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : pair
      assign pair_count[c] = {6'd0, push_valid[2*c] & push_valid[2*c + 1], push_valid[2*c] | push_valid[2*c + 1]};
    end
  endgenerate

  wire [7:0]  ahead_two = merge(pair_count[0], pair_count[1]);
  wire [7:0]  ahead_three = merge(ahead_two, pair_count[2]);
  wire [31:0] ahead = {ahead_three, ahead_two, pair_count[0], 8'd0};   // commands of the cores ahead
  wire [7:0]  lane_valid = merge(ahead_two, merge(pair_count[2], pair_count[3]));

  reg  [47:0] lane_word;
  reg  [8:0]  first_lane;               // one-hot lane of a core's first command
  reg  [8:0]  second_lane;              // one-hot lane of its release after a read
  integer i;
  integer k;

  always @* begin
    lane_word = 48'd0;
    for (i = 0; i < 4; i = i + 1) begin
      first_lane = {1'b0, ahead[i*8 +: 8]} ^ {ahead[i*8 +: 8], 1'b1};
      second_lane = push_valid[2*i] ? {first_lane[7:0], 1'b0} : first_lane;
      for (k = 0; k < 8; k = k + 1) begin
        if (push_valid[2*i] && first_lane[k])
          lane_word[k*WIDTH +: WIDTH] = lane_word[k*WIDTH +: WIDTH] | push_word[2*i*WIDTH +: WIDTH];
        if (push_valid[2*i + 1] && second_lane[k])
          lane_word[k*WIDTH +: WIDTH] = lane_word[k*WIDTH +: WIDTH] | push_word[(2*i + 1)*WIDTH +: WIDTH];
      end
    end
  end

  // BYPASS
  // With the queue empty, lane 0 goes straight to the output register and
  // the lanes are written one entry lower, so lane 1 lands at the tail. Lane
  // 0 then lands in a dead entry, which keeps the bypass off the lane path.
  reg              occupied;              // count is not zero
  wire             bypass = ~occupied & (|push_valid);
  wire [DEPTH-1:0] base = occupied ? tail : {tail[0], tail[DEPTH-1:1]};

  // ENTRIES
  wire [DEPTH*WIDTH-1:0] entry_words;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : entry
      reg              write;
      reg  [WIDTH-1:0] data;
      wire             entry_clk;
      reg  [WIDTH-1:0] word;
      integer j;

      always @* begin
        write = 1'b0;
        data = {WIDTH{1'b0}};
        for (j = 0; j < 8; j = j + 1) begin
          if (base[(e - j + DEPTH) % DEPTH] && lane_valid[j]) begin
            write = 1'b1;
            data = data | lane_word[j*WIDTH +: WIDTH];
          end
        end
      end

      mdu_clock_gate u_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        word <= data;

      assign entry_words[e*WIDTH +: WIDTH] = word;
    end
  endgenerate

  // POINTERS
  wire             pop = occupied;
  wire [DEPTH-1:0] tail_start = bypass ? base : tail;
  reg  [DEPTH-1:0] tail_next;
  wire [8:0]       step_match = {1'b0, lane_valid} ^ {lane_valid, 1'b1};   // one-hot push count
  integer n;
  integer step;

  // binary count from the pairs, kept apart from the lane decode
  wire [1:0] pair_sum_0 = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
  wire [1:0] pair_sum_1 = {1'b0, push_valid[2]} + {1'b0, push_valid[3]};
  wire [1:0] pair_sum_2 = {1'b0, push_valid[4]} + {1'b0, push_valid[5]};
  wire [1:0] pair_sum_3 = {1'b0, push_valid[6]} + {1'b0, push_valid[7]};
  wire [2:0] half_sum_0 = {1'b0, pair_sum_0} + {1'b0, pair_sum_1};
  wire [2:0] half_sum_1 = {1'b0, pair_sum_2} + {1'b0, pair_sum_3};
  wire [3:0] push_count = {1'b0, half_sum_0} + {1'b0, half_sum_1};

  always @* begin
    tail_next = {DEPTH{1'b0}};
    for (n = 0; n < DEPTH; n = n + 1) begin
      for (step = 0; step <= 8; step = step + 1) begin
        if (step_match[step] && tail_start[(n - step + DEPTH) % DEPTH])
          tail_next[n] = 1'b1;
      end
    end
  end

  wire [4:0] count_next = count + {1'b0, push_count} - {4'b0000, pop} - {4'b0000, bypass};

  always @(posedge clk) begin
    if (reset) begin
      head <= {{DEPTH-1{1'b0}}, 1'b1};
      tail <= {{DEPTH-1{1'b0}}, 1'b1};
      count <= 5'd0;
      occupied <= 1'b0;
    end else begin
      if (pop)
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      tail <= tail_next;
      count <= count_next;
      occupied <= (count_next != 5'd0);
    end
  end

  reg  [WIDTH-1:0] head_word;
  integer h;

  always @* begin
    head_word = {WIDTH{1'b0}};
    for (h = 0; h < DEPTH; h = h + 1) begin
      if (head[h])
        head_word = head_word | entry_words[h*WIDTH +: WIDTH];
    end
  end

  // COMMAND OUTPUT REGISTER
  wire             output_clk;
  wire [WIDTH-1:0] leaving = occupied ? head_word : lane_word[WIDTH-1:0];

  mdu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pop | bypass),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Slot, q and len come from the context record as the command leaves. The
  // record cannot be rewritten before the bank acknowledges the release.
  wire [3:0]       leaving_context = leaving[5:2];

  always @(posedge output_clk) begin
    cmd_release <= leaving[0];
    cmd_started <= leaving[1];
    cmd_ctx <= leaving_context;
    cmd_slot <= record_slot[leaving_context*8 +: 8];
    cmd_q <= record_q[leaving_context];
    cmd_len <= record_len[leaving_context*4 +: 4];
  end

  always @(posedge clk) begin
    if (reset)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= pop | bypass;
  end

  wire checks_on;

  mdu_check_enable u_checks (
    .clk    (clk),
    .reset  (reset),
    .enable (checks_on)
  );

  // CHECKS
  always @(posedge clk) begin
    if (checks_on)
      assert ({1'b0, count} + {2'b00, push_count} - {5'b00000, pop} - {5'b00000, bypass} <= DEPTH);
  end

endmodule
