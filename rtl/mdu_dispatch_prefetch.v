// Descriptor prefetch queue of one bank, bypassed when empty.
module mdu_dispatch_prefetch #(
  parameter DEPTH = 6                 // descriptor credits of the bank
) (
  input  wire          clk,
  input  wire          reset,         // registered, active high
  input  wire          scan_en,

  input  wire          desc_valid,
  input  wire [7:0]    desc_slot,
  input  wire          desc_q,
  input  wire [8:0]    desc_handler,
  input  wire [3:0]    desc_len,
  input  wire [5:0]    desc_src,
  input  wire [63:0]   desc_args,
  output reg           desc_credit,

  output wire          head_valid,
  output wire [91:0]   head_word,     // {args, src, len, handler, q, slot}
  input  wire          head_pop
);

  localparam WIDTH = 92;

  // INPUT REGISTER
  reg              input_valid;
  reg  [WIDTH-1:0] input_word;

  always @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= desc_valid;
    input_word <= {desc_args, desc_src, desc_len, desc_handler, desc_q, desc_slot};
  end

  // POINTERS
  // The read pointer is one-hot and empty has its own register, because
  // both fan out over the whole descriptor. The arbiter gets a separate
  // copy (stored) so that it does not wait on that fanout.
  reg  [DEPTH-1:0] read_pointer;
  reg  [DEPTH-1:0] write_pointer;
  reg  [2:0]       count;
  reg              empty;
  reg              stored;

  wire       push = input_valid & ~(empty & head_pop);
  wire       pop = head_pop & ~empty;
  wire [2:0] count_next = count + {2'b00, push} - {2'b00, pop};

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= {{DEPTH-1{1'b0}}, 1'b1};
      write_pointer <= {{DEPTH-1{1'b0}}, 1'b1};
      count <= 3'd0;
      empty <= 1'b1;
      stored <= 1'b0;
    end else begin
      if (push)
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      if (pop)
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      count <= count_next;
      empty <= (count_next == 3'd0);
      stored <= (count_next != 3'd0);
    end
  end

  // ENTRIES
  wire [DEPTH*WIDTH-1:0] entry_words;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : entry
      wire             entry_clk;
      reg  [WIDTH-1:0] word;

      mdu_clock_gate u_gate (
        .clk       (clk),
        .enable    (push & write_pointer[i]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        word <= input_word;

      assign entry_words[i*WIDTH +: WIDTH] = word;
    end
  endgenerate

  // HEAD AND CREDIT
  reg  [WIDTH-1:0] stored_head;
  integer k;

  always @* begin
    stored_head = {WIDTH{1'b0}};
    for (k = 0; k < DEPTH; k = k + 1) begin
      if (read_pointer[k])
        stored_head = stored_head | entry_words[k*WIDTH +: WIDTH];
    end
  end

  assign head_valid = input_valid | stored;
  assign head_word = empty ? input_word : stored_head;

  always @(posedge clk) begin
    if (reset)
      desc_credit <= 1'b0;
    else
      desc_credit <= head_pop;
  end

  wire checks_on;

  mdu_check_enable u_checks (
    .clk    (clk),
    .reset  (reset),
    .enable (checks_on)
  );

  // CHECKS
  always @(posedge clk) begin
    if (checks_on) begin
      assert (!(push && !pop && count == DEPTH));
      assert (!(head_pop && !head_valid));
    end
  end

endmodule
