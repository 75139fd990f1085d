// Pop routing by context bank and the read crossbar into the core ports.
module mdu_top_read (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire [3:0]    core_launch_valid,
  input  wire [7:0]    core_launch_ctx,
  input  wire [7:0]    core_launch_bank,

  input  wire [3:0]    core_rd_pop,
  input  wire [7:0]    core_rd_pop_ctx,
  output reg  [3:0]    core_rd_valid,
  output reg  [3:0]    core_rd_last,
  output wire [511:0]  core_rd_data,

  output wire [15:0]   pop_valid,        // [4*bank + core]
  output wire [7:0]    pop_ctx,
  input  wire [15:0]   rd_valid,         // [4*bank + core]
  input  wire [15:0]   rd_last,
  input  wire [2047:0] rd_data           // [512*bank + 128*core]
);

  // CONTEXT BANK TABLE
  // Written from the launch port registers, one cycle after the record leaves
  // the dispatch. A pop in the cycle that the launch shows at the pins can
  // still see the old bank, which holds no flit of that context.
  reg  [31:0] context_bank;              // 2 bits per global context

  genvar k;
  genvar l;
  generate
    for (k = 0; k < 4; k = k + 1) begin : table_core
      for (l = 0; l < 4; l = l + 1) begin : entry
        localparam [1:0] LOCAL = l;
        wire write = core_launch_valid[k] & (core_launch_ctx[2*k +: 2] == LOCAL);

        always @(posedge clk) begin
          if (!rst_n)
            context_bank[8*k + 2*l +: 2] <= 2'd0;
          else if (write)
            context_bank[8*k + 2*l +: 2] <= core_launch_bank[2*k +: 2];
        end
      end
    end
  endgenerate

  // POP PIN REGISTER
  // Pops are routed ahead of the pin register, which then drives the bank pins
  // across the spine with no logic after it.
  reg  [7:0]  pop_pin_ctx;

  assign pop_ctx = pop_pin_ctx;

  always @(posedge clk) begin
    pop_pin_ctx <= core_rd_pop_ctx;
  end

  // ROUTE AND CROSSBAR
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : core
      localparam [1:0] CORE = c;
      wire [3:0] context_index = {CORE, core_rd_pop_ctx[2*c +: 2]};
      wire [1:0] pop_bank = context_bank[2*context_index +: 2];
      reg  [3:0] pop_route;              // one bit per bank
      reg  [3:0] wait_route;
      reg  [3:0] select_route;
      reg  [127:0] data;
      wire       data_clk;
      wire [3:0] bank_valid = {rd_valid[12 + c], rd_valid[8 + c], rd_valid[4 + c], rd_valid[c]};
      wire [3:0] bank_last = {rd_last[12 + c], rd_last[8 + c], rd_last[4 + c], rd_last[c]};
      wire [127:0] bank_data = (rd_data[128*c +: 128] & {128{select_route[0]}})
                             | (rd_data[512 + 128*c +: 128] & {128{select_route[1]}})
                             | (rd_data[1024 + 128*c +: 128] & {128{select_route[2]}})
                             | (rd_data[1536 + 128*c +: 128] & {128{select_route[3]}});

      always @(posedge clk) begin
        if (!rst_n)
          pop_route <= 4'd0;
        else
          pop_route <= {4{core_rd_pop[c]}} & (4'd1 << pop_bank);
      end

      assign pop_valid[c] = pop_route[0];
      assign pop_valid[4 + c] = pop_route[1];
      assign pop_valid[8 + c] = pop_route[2];
      assign pop_valid[12 + c] = pop_route[3];

      // Bank of the pop, kept until its answer leaves the bank
      always @(posedge clk) begin
        if (!rst_n) begin
          wait_route <= 4'd0;
          select_route <= 4'd0;
        end else begin
          wait_route <= pop_route;
          select_route <= wait_route;
        end
      end

      // Read data port register
      always @(posedge clk) begin
        if (!rst_n) begin
          core_rd_valid[c] <= 1'b0;
          core_rd_last[c] <= 1'b0;
        end else begin
          core_rd_valid[c] <= |(select_route & bank_valid);
          core_rd_last[c] <= |(select_route & bank_last);
        end
      end

      mdu_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (|select_route),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
      );

      always @(posedge data_clk) begin
        data <= bank_data;
      end

      assign core_rd_data[128*c +: 128] = data;
    end
  endgenerate

endmodule
