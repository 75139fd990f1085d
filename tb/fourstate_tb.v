`timescale 1ns/1ps

module fourstate_tb;

  localparam integer RUN_CYCLES = 400;

  // DESIGN PORTS
  reg            clk;
  reg            rst_n;
  reg            rtr_in_valid;
  reg  [127:0]   rtr_in_flit;
  wire           rtr_in_credit;
  wire [3:0]     core_launch_valid;
  wire [7:0]     core_launch_ctx;
  wire [255:0]   core_launch_entry;
  wire [255:0]   core_launch_args;
  wire [39:0]    core_launch_ptr;
  wire [15:0]    core_launch_len;
  wire [23:0]    core_launch_src;
  reg  [3:0]     core_rd_req_valid;
  reg  [7:0]     core_rd_req_ctx;
  wire [3:0]     core_rd_req_ready;
  reg  [3:0]     core_rd_pop;
  reg  [7:0]     core_rd_pop_ctx;
  wire [3:0]     core_rd_valid;
  wire [3:0]     core_rd_last;
  wire [511:0]   core_rd_data;
  reg  [3:0]     core_rel_valid;
  reg  [7:0]     core_rel_ctx;
  reg            scan_en;
  reg  [11:0]    scan_in;
  wire [11:0]    scan_out;

  mdu_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rtr_in_valid      (rtr_in_valid),
    .rtr_in_flit       (rtr_in_flit),
    .rtr_in_credit     (rtr_in_credit),
    .core_launch_valid (core_launch_valid),
    .core_launch_ctx   (core_launch_ctx),
    .core_launch_entry (core_launch_entry),
    .core_launch_args  (core_launch_args),
    .core_launch_ptr   (core_launch_ptr),
    .core_launch_len   (core_launch_len),
    .core_launch_src   (core_launch_src),
    .core_rd_req_valid (core_rd_req_valid),
    .core_rd_req_ctx   (core_rd_req_ctx),
    .core_rd_req_ready (core_rd_req_ready),
    .core_rd_pop       (core_rd_pop),
    .core_rd_pop_ctx   (core_rd_pop_ctx),
    .core_rd_valid     (core_rd_valid),
    .core_rd_last      (core_rd_last),
    .core_rd_data      (core_rd_data),
    .core_rel_valid    (core_rel_valid),
    .core_rel_ctx      (core_rel_ctx),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ROUTER MODEL
  reg  [127:0] flits [0:1023];
  integer      flit_count;
  integer      flit_next;
  integer      credits;

  // CORE MODELS, ONE READ AT A TIME
  reg  [3:0]   launched [0:3];        // contexts launched and not yet read
  reg  [3:0]   empty [0:3];           // those with no payload
  integer      reading [0:3];         // context being read, or -1
  integer      releasing [0:3];       // context to release next cycle, or -1

  integer      cycle;
  integer      unknown;
  integer      launches;
  integer      flits_read;
  integer      c;
  integer      k;
  integer      m;
  integer      len;

  task add_header(input integer handler, input integer prio, input integer length, input [63:0] args);
    begin
      flits[flit_count] = {args, 43'd0, length[3:0], prio[1:0], handler[8:0], 6'd5};
      flit_count = flit_count + 1;
    end
  endtask

  task add_flit(input [127:0] flit);
    begin
      flits[flit_count] = flit;
      flit_count = flit_count + 1;
    end
  endtask

  // TRAFFIC
  initial begin
    flit_count = 0;
    add_header(511, 0, 10, 64'd0);
    for (m = 0; m < 8; m = m + 1)
      add_flit({64'h0000_1000 + m, 64'd0 + m});
    add_flit({64'h0000_0000_0000_000f, 64'h0000_0000_0000_0200});
    add_flit({64'h0000_0000_0000_0004, 64'h0000_0000_0000_0201});
    for (m = 0; m < 60; m = m + 1) begin
      len = m % 4;
      add_header(m % 8, m % 4, len, {32'd0, m});
      for (k = 0; k < len; k = k + 1)
        add_flit({m, k, 64'h0123_4567_89ab_cdef});
    end
  end

  // CLOCK AND RESET
  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    rst_n = 0;
    rtr_in_valid = 0;
    rtr_in_flit = 0;
    core_rd_req_valid = 0;
    core_rd_req_ctx = 0;
    core_rd_pop = 0;
    core_rd_pop_ctx = 0;
    core_rel_valid = 0;
    core_rel_ctx = 0;
    scan_en = 0;
    scan_in = 0;
    cycle = 0;
    unknown = 0;
    launches = 0;
    flits_read = 0;
    flit_next = 0;
    credits = 0;
    for (c = 0; c < 4; c = c + 1) begin
      launched[c] = 0;
      empty[c] = 0;
      reading[c] = -1;
      releasing[c] = -1;
    end
  end

  // Outputs are judged from the first cycle after reset.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= (cycle >= 3);

    if (cycle >= 4) begin
      if ((^{rtr_in_credit, core_launch_valid, core_rd_req_ready, core_rd_valid, core_rd_last}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("cycle %0d: unknown control output: credit %b, launch_valid %b, rd_req_ready %b, rd_valid %b, rd_last %b",
                   cycle, rtr_in_credit, core_launch_valid, core_rd_req_ready, core_rd_valid, core_rd_last);
      end

      // router
      if (rtr_in_credit === 1'b1)
        credits = credits + 1;
      if (credits > 0 && flit_next < flit_count) begin
        rtr_in_valid <= 1;
        rtr_in_flit <= flits[flit_next];
        flit_next = flit_next + 1;
        credits = credits - 1;
      end else begin
        rtr_in_valid <= 0;
      end

      // cores
      for (c = 0; c < 4; c = c + 1) begin
        if (core_launch_valid[c] === 1'b1 && ^core_launch_ctx[2*c +: 2] !== 1'bx) begin
          launches = launches + 1;
          launched[c][core_launch_ctx[2*c +: 2]] = 1;
          empty[c][core_launch_ctx[2*c +: 2]] = (core_launch_len[4*c +: 4] == 0);
        end
        if (core_rd_valid[c] === 1'b1) begin
          flits_read = flits_read + 1;
          if (core_rd_last[c] === 1'b1 && reading[c] >= 0) begin
            releasing[c] = reading[c];
            reading[c] = -1;
          end
        end
        if (core_rd_req_valid[c] && core_rd_req_ready[c] === 1'b1) begin
          reading[c] = core_rd_req_ctx[2*c +: 2];
          launched[c][reading[c]] = 0;
          if (empty[c][reading[c]]) begin
            releasing[c] = reading[c];
            reading[c] = -1;
          end
        end

        core_rel_valid[c] <= (releasing[c] >= 0);
        core_rel_ctx[2*c +: 2] <= (releasing[c] >= 0) ? releasing[c] : 0;
        releasing[c] = -1;

        core_rd_pop[c] <= (reading[c] >= 0);
        core_rd_pop_ctx[2*c +: 2] <= (reading[c] >= 0) ? reading[c] : 0;

        core_rd_req_valid[c] <= 0;
        for (k = 3; k >= 0; k = k - 1)
          if (reading[c] < 0 && launched[c][k] && !(core_rd_req_valid[c] && core_rd_req_ready[c] === 1'b1)) begin
            core_rd_req_valid[c] <= 1;
            core_rd_req_ctx[2*c +: 2] <= k;
          end
      end
    end

    if (cycle == 4 + RUN_CYCLES) begin
      $display("%0d cycles after reset: %0d flits sent, %0d launches, %0d flits read", RUN_CYCLES, flit_next, launches, flits_read);
      if (unknown != 0 || launches == 0)
        $display("FOURSTATE FAIL");
      else
        $display("FOURSTATE PASS");
      $finish;
    end
  end

endmodule
