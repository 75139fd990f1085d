// Release queue of a bank and the walker that frees each message's slots.
module mdu_bank_release (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        push,
  input  wire [3:0]  push_ctx,
  input  wire [7:0]  push_first,
  input  wire        push_free_first,
  input  wire [7:0]  push_start,
  input  wire [3:0]  push_count,

  input  wire        write_open,
  input  wire [7:0]  write_first,

  output wire        link_request,
  output wire [7:0]  link_slot,
  input  wire        link_grant,
  input  wire        link_return,
  input  wire [7:0]  link_data,

  output wire        free_valid,
  output wire [7:0]  free_slot,

  output reg         ack_valid,
  output reg  [3:0]  ack_ctx
);

  localparam WIDTH = 25;

  // QUEUE
  reg  [3:0] head;
  reg  [3:0] tail;
  reg  [4:0] count;

  wire [16*WIDTH-1:0] entry_data;
  wire [WIDTH-1:0]    push_data = {push_ctx, push_first, push_free_first, push_start, push_count};
  wire [WIDTH-1:0]    head_data = entry_data[WIDTH*head +: WIDTH];

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : g_entry
      wire            gated_clk;
      reg [WIDTH-1:0] data;

      mdu_clock_gate u_gate (
        .clk       (clk),
        .enable    (push & (tail == e)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= push_data;
      end

      assign entry_data[WIDTH*e +: WIDTH] = data;
    end
  endgenerate

  // WALKER STATE
  reg        job_valid;
  reg  [3:0] job_ctx;
  reg  [7:0] job_first;
  reg        job_free_first;
  reg  [7:0] job_slot;
  reg  [3:0] job_left;      // slots of the chain not yet freed
  reg        job_waiting;   // link word of the last freed slot in flight
  reg        job_writing;   // message still arriving when the job was loaded

  // A message still being written is left alone until its last flit is in.
  wire blocked = job_writing & write_open;
  wire live = job_valid & ~blocked;
  wire step_ready = ~job_waiting | link_return;
  wire [7:0] step_slot = job_waiting ? link_data : job_slot;
  wire last_step = (job_left == 4'd1);

  wire free_first_now = live & job_free_first;
  wire chain_step = live & ~job_free_first & step_ready;

  assign link_request = chain_step & ~last_step;
  assign link_slot = step_slot;

  // A chain slot is freed when its link word read is granted, since the
  // read happens long before the slot can be taken again.
  wire chain_free = chain_step & (last_step | link_grant);

  assign free_valid = free_first_now | chain_free;
  assign free_slot = free_first_now ? job_first : step_slot;

  wire complete = chain_free & last_step;
  wire load = (~job_valid | complete) & (count != 5'd0);

  always @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
    end else if (load) begin
      job_valid <= 1'b1;
    end else if (complete) begin
      job_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      job_ctx <= head_data[24:21];
      job_first <= head_data[20:13];
      job_free_first <= head_data[12];
      job_slot <= head_data[11:4];
      job_left <= head_data[3:0];
      job_waiting <= 1'b0;
      job_writing <= write_open & (write_first == head_data[20:13]);
    end else begin
      job_writing <= job_writing & write_open;
      if (free_first_now) begin
        job_free_first <= 1'b0;
      end
      if (chain_free & ~last_step) begin
        job_left <= job_left - 4'd1;
      end
      if (job_waiting & link_return) begin
        job_slot <= link_data;
      end
      if (chain_free & ~last_step) begin
        job_waiting <= 1'b1;
      end else if (link_return) begin
        job_waiting <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push) begin
        tail <= tail + 4'd1;
      end
      if (load) begin
        head <= head + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, load};
    end
  end

  // ACKNOWLEDGE
  // The acknowledgement waits one cycle so that it leaves with the slot
  // credit of the last freed slot.
  reg        complete_q;
  reg  [3:0] complete_ctx_q;

  always @(posedge clk) begin
    if (reset) begin
      complete_q <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      complete_q <= complete;
      ack_valid <= complete_q;
    end
    complete_ctx_q <= job_ctx;
    ack_ctx <= complete_ctx_q;
  end

endmodule
