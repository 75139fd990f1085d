// Router link input, flit tagging, ingress FIFO and credit return.
module mdu_top_ingress (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          rtr_in_valid,
  input  wire [127:0]  rtr_in_flit,
  output reg           rtr_in_credit,

  output reg           head_valid,
  output reg           head_sop,
  output reg           head_config,
  output reg  [1:0]    head_bank,
  output reg  [3:0]    head_slots,       // max(1, ceil(L/2)), headers only
  output reg  [127:0]  head_flit,
  input  wire          head_take
);

  localparam STORE_DEPTH = 7;            // plus the head register, 8 flits
  localparam ENTRY_WIDTH = 136;
  localparam [8:0] CONFIG_HANDLER = 9'd511;

  // NORTH PIN REGISTER
  reg          in_valid;
  reg  [127:0] in_flit;
  wire         in_clk;

  mdu_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (rtr_in_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= rtr_in_valid;
  end

  always @(posedge in_clk) begin
    in_flit <= rtr_in_flit;
  end

  // MESSAGE TAGGING
  // Headers are found in arrival order, and every FIFO entry carries its
  // destination and slot need to the head.
  reg  [3:0] remaining;                  // payload flits still due
  reg        message_config;
  reg  [1:0] message_bank;

  wire       in_sop = (remaining == 4'd0);
  wire [3:0] in_length = in_flit[20:17];
  wire [3:0] in_slots = (in_length == 4'd0) ? 4'd1 : {1'b0, in_length[3:1]} + {3'd0, in_length[0]};
  wire       in_config = in_sop ? (in_flit[14:6] == CONFIG_HANDLER) : message_config;
  wire [1:0] in_bank = in_sop ? in_flit[16:15] : message_bank;

  wire [ENTRY_WIDTH-1:0] in_entry = {in_sop, in_config, in_bank, in_slots, in_flit};

  always @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 4'd0;
      message_config <= 1'b0;
      message_bank <= 2'd0;
    end else if (in_valid) begin
      if (in_sop) begin
        remaining <= in_length;
        message_config <= in_config;
        message_bank <= in_bank;
      end else begin
        remaining <= remaining - 4'd1;
      end
    end
  end

  // FIFO STORAGE
  wire [ENTRY_WIDTH-1:0] store [0:STORE_DEPTH-1];
  reg  [2:0] write_pointer;
  reg  [2:0] read_pointer;
  reg  [2:0] store_count;

  wire store_empty = (store_count == 3'd0);
  wire head_load = !head_valid | head_take;
  wire bypass = store_empty & head_load;
  wire store_push = in_valid & !bypass;
  wire store_pop = head_load & !store_empty;

  wire [2:0] write_pointer_next = (write_pointer == STORE_DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
  wire [2:0] read_pointer_next = (read_pointer == STORE_DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;

  genvar i;
  generate
    for (i = 0; i < STORE_DEPTH; i = i + 1) begin : entry
      reg  [ENTRY_WIDTH-1:0] data;
      wire entry_clk;

      // The entry under the write pointer is always free when a flit arrives.
      // Writing it on every arrival keeps the head decision out of the gate enable.
      mdu_clock_gate u_gate (
        .clk       (clk),
        .enable    (in_valid & (write_pointer == i)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= in_entry;
      end

      assign store[i] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      store_count <= 3'd0;
    end else begin
      if (store_push)
        write_pointer <= write_pointer_next;
      if (store_pop)
        read_pointer <= read_pointer_next;
      if (store_push & !store_pop)
        store_count <= store_count + 3'd1;
      else if (store_pop & !store_push)
        store_count <= store_count - 3'd1;
    end
  end

  // HEAD REGISTER
  wire [ENTRY_WIDTH-1:0] head_next = store_empty ? in_entry : store[read_pointer];

  always @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (head_load)
      head_valid <= !store_empty | in_valid;
  end

  always @(posedge clk) begin
    if (head_load) begin
      head_sop <= head_next[135];
      head_config <= head_next[134];
      head_bank <= head_next[133:132];
      head_slots <= head_next[131:128];
      head_flit <= head_next[127:0];
    end
  end

  // CREDIT RETURN
  // All 8 credits are owed after reset.
  reg  [3:0] credits_owed;
  wire       credit_send = (credits_owed != 4'd0) | head_take;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'd8;
      rtr_in_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + {3'd0, head_take} - {3'd0, credit_send};
      rtr_in_credit <= credit_send;
    end
  end

  wire checks_on;

  mdu_check_enable u_checks (
    .clk    (clk),
    .reset  (~rst_n),
    .enable (checks_on)
  );

  // CHECKS
  always @(posedge clk) begin
    if (checks_on) begin
      assert (!(store_push & !store_pop & (store_count == STORE_DEPTH)));
      assert (!(head_take & !head_valid));
    end
  end

endmodule
