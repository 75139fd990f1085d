// Message queue of a bank, sent to the dispatch on descriptor credits.
module mdu_bank_desc_queue #(
  parameter WIDTH = 92,
  parameter DESC_CREDITS = 6
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_en,

  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             credit,

  output reg              desc_valid,
  output reg  [WIDTH-1:0] desc_data
);

  reg  [3:0] head;
  reg  [3:0] tail;
  reg  [4:0] count;
  reg  [2:0] credits;

  wire [16*WIDTH-1:0] entry_data;

  // SEND
  // An empty queue passes the new descriptor straight to the output register.
  wire empty = (count == 5'd0);
  wire send = (credits != 3'd0) & (push | ~empty);
  wire bypass = empty;
  wire enqueue = push & ~(bypass & send);
  wire dequeue = send & ~empty;

  always @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= send;
    end
    desc_data <= bypass ? push_data : entry_data[WIDTH*head +: WIDTH];
  end

  always @(posedge clk) begin
    if (reset) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 5'd0;
      credits <= DESC_CREDITS;
    end else begin
      if (enqueue) begin
        tail <= tail + 4'd1;
      end
      if (dequeue) begin
        head <= head + 4'd1;
      end
      count <= count + {4'd0, enqueue} - {4'd0, dequeue};
      credits <= credits + {2'b00, credit} - {2'b00, send};
    end
  end

  // ENTRIES
  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : g_entry
      wire            gated_clk;
      reg [WIDTH-1:0] data;

      mdu_clock_gate u_gate (
        .clk       (clk),
        .enable    (enqueue & (tail == e)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= push_data;
      end

      assign entry_data[WIDTH*e +: WIDTH] = data;
    end
  endgenerate

endmodule
