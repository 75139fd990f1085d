// Core port registers for launch records, read requests and releases.
module mdu_top_core (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          launch_valid,
  input  wire [1:0]    launch_core,
  input  wire [1:0]    launch_ctx,
  input  wire [63:0]   launch_entry,
  input  wire [63:0]   launch_args,
  input  wire [9:0]    launch_ptr,
  input  wire [3:0]    launch_len,
  input  wire [5:0]    launch_src,

  output reg  [3:0]    core_launch_valid,
  output wire [7:0]    core_launch_ctx,
  output wire [255:0]  core_launch_entry,
  output wire [255:0]  core_launch_args,
  output wire [39:0]   core_launch_ptr,
  output wire [15:0]   core_launch_len,
  output wire [23:0]   core_launch_src,

  input  wire [3:0]    core_rd_req_valid,
  input  wire [7:0]    core_rd_req_ctx,
  output reg  [3:0]    core_rd_req_ready,
  input  wire [3:0]    core_rel_valid,
  input  wire [7:0]    core_rel_ctx,

  output reg  [3:0]    rd_req_valid,
  output reg  [7:0]    rd_req_ctx,
  input  wire [3:0]    rd_req_ready,
  output reg  [3:0]    rel_valid,
  output reg  [7:0]    rel_ctx
);

  // LAUNCH RECORDS
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : core
      wire to_core = launch_valid & (launch_core == c);
      wire record_clk;
      reg  [1:0]  record_ctx;
      reg  [63:0] record_entry;
      reg  [63:0] record_args;
      reg  [9:0]  record_ptr;
      reg  [3:0]  record_len;
      reg  [5:0]  record_src;

      always @(posedge clk) begin
        if (!rst_n)
          core_launch_valid[c] <= 1'b0;
        else
          core_launch_valid[c] <= to_core;
      end

      mdu_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (to_core),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
      );

      always @(posedge record_clk) begin
        record_ctx <= launch_ctx;
        record_entry <= launch_entry;
        record_args <= launch_args;
        record_ptr <= launch_ptr;
        record_len <= launch_len;
        record_src <= launch_src;
      end

      assign core_launch_ctx[2*c +: 2] = record_ctx;
      assign core_launch_entry[64*c +: 64] = record_entry;
      assign core_launch_args[64*c +: 64] = record_args;
      assign core_launch_ptr[10*c +: 10] = record_ptr;
      assign core_launch_len[4*c +: 4] = record_len;
      assign core_launch_src[6*c +: 6] = record_src;
    end
  endgenerate

  // READ REQUESTS AND RELEASES
  // A request counts only where it met the ready that the pins showed.
  always @(posedge clk) begin
    if (!rst_n) begin
      core_rd_req_ready <= 4'd0;
      rd_req_valid <= 4'd0;
      rel_valid <= 4'd0;
    end else begin
      core_rd_req_ready <= rd_req_ready;
      rd_req_valid <= core_rd_req_valid & core_rd_req_ready;
      rel_valid <= core_rel_valid;
    end
  end

  always @(posedge clk) begin
    rd_req_ctx <= core_rd_req_ctx;
    rel_ctx <= core_rel_ctx;
  end

endmodule
