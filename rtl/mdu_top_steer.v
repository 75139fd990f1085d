// Header credit check and the write buses to the banks and the configuration port.
module mdu_top_steer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          head_valid,
  input  wire          head_sop,
  input  wire          head_config,
  input  wire [1:0]    head_bank,
  input  wire [3:0]    head_slots,
  input  wire [127:0]  head_flit,
  output wire          head_take,

  input  wire [3:0]    msg_credit,       // per bank, from the dispatch
  input  wire [11:0]   slot_credit,      // 3 per bank, from the banks

  output reg  [3:0]    wr_valid,
  output reg  [3:0]    wr_sop,
  output wire [511:0]  wr_flit,

  output reg           cfg_valid,
  output reg  [11:0]   cfg_addr,
  output reg  [63:0]   cfg_data
);

  localparam [4:0] MESSAGE_CREDITS = 5'd16;
  localparam [8:0] SLOT_CREDITS = 9'd256;

  // RETURNED CREDITS
  // Both returns are registered beside the spine before they reach the counters.
  reg  [3:0]  message_return;
  reg  [11:0] slot_return;

  always @(posedge clk) begin
    if (!rst_n) begin
      message_return <= 4'd0;
      slot_return <= 12'd0;
    end else begin
      message_return <= msg_credit;
      slot_return <= slot_credit;
    end
  end

  // CREDIT CHECK
  // Registered flags for a non-zero message count and for at least 8 free slots
  // keep the check down to the low slot bits.
  wire        needs_credit = head_sop & !head_config;
  wire [3:0]  take_credit;

  assign head_take = head_valid & (!needs_credit | (|take_credit));

  genvar p;
  wire checks_on;

  mdu_check_enable u_checks (
    .clk    (clk),
    .reset  (~rst_n),
    .enable (checks_on)
  );

  generate
    for (p = 0; p < 4; p = p + 1) begin : bank
      reg  [4:0] messages;
      reg        messages_left;
      reg  [8:0] slots;
      reg        slots_plenty;
      wire [2:0] slots_back = slot_return[3*p +: 3];
      wire       claim = head_valid & needs_credit & (head_bank == p);
      wire [5:0] messages_kept = {1'b0, messages} + {5'd0, message_return[p]};
      wire [5:0] messages_taken = messages_kept - 6'd1;
      wire [9:0] slots_kept = {1'b0, slots} + {7'd0, slots_back};
      wire [9:0] slots_taken = slots_kept - {6'd0, head_slots};
      wire [5:0] messages_next = take_credit[p] ? messages_taken : messages_kept;
      wire [9:0] slots_next = take_credit[p] ? slots_taken : slots_kept;
      wire       messages_left_next = take_credit[p] ? (messages_taken != 6'd0) : (messages_kept != 6'd0);
      wire       slots_plenty_next = take_credit[p] ? (slots_taken[9:3] != 7'd0) : (slots_kept[9:3] != 7'd0);
      wire       has_credit = messages_left & (slots_plenty | ({1'b0, slots[2:0]} >= head_slots));
      wire       to_bank = head_valid & !head_config & (head_bank == p);
      wire       bus_clk;
      reg  [127:0] bus_flit;

      assign take_credit[p] = claim & has_credit;

      always @(posedge clk) begin
        if (!rst_n) begin
          messages <= MESSAGE_CREDITS;
          messages_left <= 1'b1;
          slots <= SLOT_CREDITS;
          slots_plenty <= 1'b1;
        end else begin
          messages <= messages_next[4:0];
          messages_left <= messages_left_next;
          slots <= slots_next[8:0];
          slots_plenty <= slots_plenty_next;
        end
      end

      // Write bus register
      always @(posedge clk) begin
        if (!rst_n) begin
          wr_valid[p] <= 1'b0;
          wr_sop[p] <= 1'b0;
        end else begin
          wr_valid[p] <= head_take & to_bank;
          wr_sop[p] <= head_take & to_bank & head_sop;
        end
      end

      mdu_clock_gate u_bus_gate (
        .clk       (clk),
        .enable    (to_bank),
        .scan_en   (scan_en),
        .gated_clk (bus_clk)
      );

      always @(posedge bus_clk) begin
        bus_flit <= head_flit;
      end

      assign wr_flit[128*p +: 128] = bus_flit;

      always @(posedge clk) begin
        if (checks_on) begin
          assert (messages_next <= {1'b0, MESSAGE_CREDITS});
          assert (slots_next <= {1'b0, SLOT_CREDITS});
          assert (messages_left == (messages != 5'd0));
          assert (slots_plenty == (slots >= 9'd8));
        end
      end
    end
  endgenerate

  // CONFIGURATION PORT
  // The header of a configuration packet is dropped here and every payload
  // flit becomes one write.
  wire config_write = head_valid & head_config & !head_sop;
  wire config_clk;

  always @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= head_take & config_write;
  end

  mdu_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always @(posedge config_clk) begin
    cfg_addr <= head_flit[11:0];
    cfg_data <= head_flit[127:64];
  end

endmodule
