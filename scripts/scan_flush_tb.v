`timescale 1ns/1ps
module scan_flush_tb;
  parameter WIDTH = 2;        // scan_in and scan_out bits of the level
  parameter CHAINS = 1;
  parameter BITS = 0;         // 8 bits a chain, its scan port bit
  parameter LENGTHS = 0;      // 32 bits a chain, its flop count
  parameter INVERTED = 0;     // 1 bit a chain, set for an odd number of inversions
  parameter MARGIN = 200;

  reg clk = 0;
  reg scan_en = 1;
  reg [WIDTH-1:0] scan_in = 0;
  wire [WIDTH-1:0] scan_out;

  `SCAN_LEVEL dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // PATTERN
  // A hash of chain and cycle, so that the streams have no period and
  // differ from chain to chain.
  function pattern(input integer chain, input integer cycle);
    reg [31:0] mix;
    begin
      mix = cycle * 32'h9e3779b9 ^ (chain + 1) * 32'h85ebca6b;
      mix = (mix ^ (mix >> 16)) * 32'h7feb352d;
      mix = (mix ^ (mix >> 15)) * 32'h846ca68b;
      pattern = mix[16] ^ mix[0];
    end
  endfunction

  // FLUSH
  // Data is applied with the clock low and scan_out is read after the fall,
  // so that QN has settled behind every clock buffer.
  integer chain, cycle, longest, length, port, delay;
  integer first_wrong [0:CHAINS-1];
  reg     wrong_value [0:CHAINS-1];
  reg     right_value [0:CHAINS-1];
  reg     expected;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first_wrong[chain] = -1;
      if (LENGTHS[32*chain +: 32] > longest)
        longest = LENGTHS[32*chain +: 32];
    end

    for (cycle = 0; cycle < longest + MARGIN; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[BITS[8*chain +: 8]] = pattern(chain, cycle);
      #2 clk = 1;
      #5 clk = 0;
      #2;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = LENGTHS[32*chain +: 32];
        port = BITS[8*chain +: 8];
        delay = cycle + 1 - length;
        if (delay >= 0 && first_wrong[chain] < 0) begin
          expected = pattern(chain, delay) ^ INVERTED[chain];
          if (scan_out[port] !== expected) begin
            first_wrong[chain] = cycle + 1;
            wrong_value[chain] = scan_out[port];
            right_value[chain] = expected;
          end
        end
      end
      #1;
    end

    // RESULTS
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      port = BITS[8*chain +: 8];
      length = LENGTHS[32*chain +: 32];
      if (first_wrong[chain] < 0)
        $display("scan: %s chain %0d, %0d flops, pass", `SCAN_NAME, port, length);
      else
        $display("scan: %s chain %0d, %0d flops, FAIL at cycle %0d of %0d (scan_out[%0d] %b, expected %b)",
          `SCAN_NAME, port, length, first_wrong[chain], longest + MARGIN, port, wrong_value[chain], right_value[chain]);
    end
    $finish;
  end
endmodule
