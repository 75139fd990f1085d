// Mailbox bank of one priority: payload store, message queue, reads and releases.
module mdu_bank #(
  parameter RD_DEPTH = 4,
  parameter DESC_CREDITS = 6
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,

  input  wire         wr_valid,
  input  wire         wr_sop,
  input  wire [127:0] wr_flit,

  output wire         desc_valid,
  output wire [7:0]   desc_slot,
  output wire         desc_q,
  output wire [8:0]   desc_handler,
  output wire [3:0]   desc_len,
  output wire [5:0]   desc_src,
  output wire [63:0]  desc_args,
  input  wire         desc_credit,

  input  wire         cmd_valid,
  input  wire         cmd_release,
  input  wire         cmd_started,
  input  wire [3:0]   cmd_ctx,
  input  wire [7:0]   cmd_slot,
  input  wire         cmd_q,
  input  wire [3:0]   cmd_len,

  output reg  [3:0]   retire,
  output wire         rel_ack_valid,
  output wire [3:0]   rel_ack_ctx,
  output wire [2:0]   slot_credit,

  input  wire [3:0]   pop_valid,
  input  wire [7:0]   pop_ctx,
  output reg  [3:0]   rd_valid,
  output reg  [3:0]   rd_last,
  output reg  [511:0] rd_data
);

  assign scan_out = 2'b00;

  // RESET
  reg  rst_n_q;
  wire reset = ~rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // INPUT REGISTERS
  reg         wr_valid_q;
  reg         wr_sop_q;
  reg [127:0] wr_flit_q;
  reg         desc_credit_q;
  reg         cmd_valid_q;
  reg         cmd_release_q;
  reg         cmd_started_q;
  reg [3:0]   cmd_ctx_q;
  reg [7:0]   cmd_slot_q;
  reg         cmd_q_q;
  reg [3:0]   cmd_len_q;
  reg [3:0]   pop_valid_q;
  reg [7:0]   pop_ctx_q;

  always @(posedge clk) begin
    if (reset) begin
      wr_valid_q <= 1'b0;
      desc_credit_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      pop_valid_q <= 4'd0;
    end else begin
      wr_valid_q <= wr_valid;
      desc_credit_q <= desc_credit;
      cmd_valid_q <= cmd_valid;
      pop_valid_q <= pop_valid;
    end
    wr_sop_q <= wr_sop;
    wr_flit_q <= wr_flit;
    cmd_release_q <= cmd_release;
    cmd_started_q <= cmd_started;
    cmd_ctx_q <= cmd_ctx;
    cmd_slot_q <= cmd_slot;
    cmd_q_q <= cmd_q;
    cmd_len_q <= cmd_len;
    pop_ctx_q <= pop_ctx;
  end

  // WRITE STAGE
  reg        write_open;       // payload of the current message still to come
  reg  [7:0] write_first;
  reg  [7:0] write_slot;
  reg  [3:0] write_index;      // next payload flit
  reg  [3:0] write_len;
  reg        write_q;
  reg        message_q;        // q of the next message

  wire [7:0] alloc_slot;
  wire [7:0] found_slot;

  wire [3:0] header_len = wr_flit_q[20:17];
  wire       header = wr_valid_q & wr_sop_q;
  wire       payload = wr_valid_q & ~wr_sop_q & write_open;
  wire       new_slot = payload & ~write_index[0] & (write_index != 4'd0);
  wire       take = header | new_slot;
  wire [7:0] payload_slot = new_slot ? alloc_slot : write_slot;
  wire       payload_macro = write_index[0] ^ write_q;

  always @(posedge clk) begin
    if (reset) begin
      write_open <= 1'b0;
      message_q <= 1'b0;
    end else if (header) begin
      write_open <= (header_len != 4'd0);
      message_q <= ~message_q;
    end else if (payload & (write_index + 4'd1 == write_len)) begin
      write_open <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (header) begin
      write_first <= alloc_slot;
      write_slot <= alloc_slot;
      write_index <= 4'd0;
      write_len <= header_len;
      write_q <= message_q;
    end else if (payload) begin
      write_index <= write_index + 4'd1;
      if (new_slot) begin
        write_slot <= alloc_slot;
      end
    end
  end

  // The link word is written once, when its slot is taken, and names the
  // slot found in the same cycle as the next one.
  wire [31:0] link_word = header ? {4'd0, message_q, wr_flit_q[5:0], header_len, wr_flit_q[14:6], found_slot} : {24'd0, found_slot};

  // ALLOCATOR
  wire [3:0]  engine_free_valid;
  wire [31:0] engine_free_slot;
  wire        walker_free_valid;
  wire [7:0]  walker_free_slot;

  mdu_bank_allocator #(
    .FREE_PORTS (5)
  ) u_allocator (
    .clk         (clk),
    .reset       (reset),
    .take        (take),
    .alloc_slot  (alloc_slot),
    .found_slot  (found_slot),
    .free_valid  ({walker_free_valid, engine_free_valid}),
    .free_slot   ({walker_free_slot, engine_free_slot}),
    .slot_credit (slot_credit)
  );

  // DESCRIPTOR QUEUE
  wire [91:0] desc_data;

  mdu_bank_desc_queue #(
    .WIDTH        (92),
    .DESC_CREDITS (DESC_CREDITS)
  ) u_desc_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (header),
    .push_data  ({alloc_slot, message_q, wr_flit_q[14:6], header_len, wr_flit_q[5:0], wr_flit_q[127:64]}),
    .credit     (desc_credit_q),
    .desc_valid (desc_valid),
    .desc_data  (desc_data)
  );

  assign desc_slot = desc_data[91:84];
  assign desc_q = desc_data[83];
  assign desc_handler = desc_data[82:74];
  assign desc_len = desc_data[73:70];
  assign desc_src = desc_data[69:64];
  assign desc_args = desc_data[63:0];

  // COMMAND STAGE
  // Reads start their record here. Releases are matched to a record here and
  // act one cycle later, to keep the match out of the request paths.
  wire [1:0] cmd_core = cmd_ctx_q[3:2];

  reg        release_valid_q;
  reg        release_started_q;
  reg  [3:0] release_ctx_q;
  reg  [7:0] release_slot_q;
  reg  [3:0] release_len_q;

  always @(posedge clk) begin
    if (reset) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= cmd_valid_q & cmd_release_q;
    end
    release_started_q <= cmd_started_q;
    release_ctx_q <= cmd_ctx_q;
    release_slot_q <= cmd_slot_q;
    release_len_q <= cmd_len_q;
  end

  // RELEASE STAGE
  wire [1:0] release_core = release_ctx_q[3:2];
  wire [3:0] release_slots = (release_len_q == 4'd0) ? 4'd1 : ({1'b0, release_len_q[3:1]} + {3'b000, release_len_q[0]});

  wire [3:0]  cancel_hit;
  wire [3:0]  cancel_free_first;
  wire [31:0] cancel_start;
  wire [15:0] cancel_count;

  wire       release_hit = cancel_hit[release_core];
  wire       release_free_first = release_hit & cancel_free_first[release_core];
  wire [7:0] release_start = release_hit ? cancel_start[8*release_core +: 8] : release_slot_q;
  wire [3:0] release_count = release_hit ? cancel_count[4*release_core +: 4] : (release_started_q ? 4'd1 : release_slots);

  // READ ENGINES
  wire [3:0]   fetch_request;
  wire [3:0]   fetch_macro;
  wire [31:0]  fetch_slot;
  wire [11:0]  fetch_entry;
  wire [7:0]   fetch_ctx;
  wire [3:0]   fetch_grant;
  wire [3:0]   engine_link_request;
  wire [31:0]  engine_link_slot;
  wire [3:0]   engine_link_record;
  wire [7:0]   engine_link_ctx;
  wire [4:0]   link_grant;
  wire [3:0]   pop_hit;
  wire [3:0]   pop_last;
  wire [511:0] pop_data;
  wire [3:0]   engine_retire;

  wire [127:0] payload_read_0;
  wire [127:0] payload_read_1;
  wire [31:0]  link_read;

  reg  [1:0]   payload_fetch_q;  // payload read tags, one per macro
  reg  [3:0]   payload_core_q;
  reg  [5:0]   payload_entry_q;
  reg  [3:0]   payload_ctx_q;
  reg  [1:0]   fill_valid_q;
  reg  [3:0]   fill_core_q;
  reg  [5:0]   fill_entry_q;
  reg  [3:0]   fill_ctx_q;
  reg          link_fetch_q;      // link read tags
  reg  [2:0]   link_fetch_owner_q;
  reg          link_fetch_record_q;
  reg  [1:0]   link_fetch_ctx_q;
  reg          walker_return_q;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_engine
      wire         from_0 = fill_valid_q[0] & (fill_core_q[1:0] == c);
      wire         from_1 = fill_valid_q[1] & (fill_core_q[3:2] == c);
      wire [127:0] fill_data = from_1 ? payload_read_1 : payload_read_0;

      mdu_bank_engine #(
        .RD_DEPTH (RD_DEPTH)
      ) u_engine (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .cmd_read           (cmd_valid_q & ~cmd_release_q & (cmd_core == c) & (cmd_len_q != 4'd0)),
        .cmd_cancel         (cmd_valid_q & cmd_release_q & cmd_started_q & (cmd_core == c)),
        .cmd_ctx            (cmd_ctx_q[1:0]),
        .cmd_slot           (cmd_slot_q),
        .cmd_q              (cmd_q_q),
        .cmd_len            (cmd_len_q),
        .cancel_hit         (cancel_hit[c]),
        .cancel_free_first  (cancel_free_first[c]),
        .cancel_start       (cancel_start[8*c +: 8]),
        .cancel_count       (cancel_count[4*c +: 4]),
        .write_open         (write_open),
        .write_first        (write_first),
        .write_count        (write_index),
        .fetch_request      (fetch_request[c]),
        .fetch_macro        (fetch_macro[c]),
        .fetch_slot         (fetch_slot[8*c +: 8]),
        .fetch_entry        (fetch_entry[3*c +: 3]),
        .fetch_ctx          (fetch_ctx[2*c +: 2]),
        .fetch_grant        (fetch_grant[c]),
        .fill_valid         (from_0 | from_1),
        .fill_entry         (from_1 ? fill_entry_q[5:3] : fill_entry_q[2:0]),
        .fill_ctx           (from_1 ? fill_ctx_q[3:2] : fill_ctx_q[1:0]),
        .fill_data          (fill_data),
        .link_request       (engine_link_request[c]),
        .link_slot          (engine_link_slot[8*c +: 8]),
        .link_record        (engine_link_record[c]),
        .link_ctx           (engine_link_ctx[2*c +: 2]),
        .link_grant         (link_grant[c]),
        .link_read          (link_fetch_q & (link_fetch_owner_q == c)),
        .link_read_record   (link_fetch_record_q),
        .link_read_ctx      (link_fetch_ctx_q),
        .link_data          (link_read[7:0]),
        .free_valid         (engine_free_valid[c]),
        .free_slot          (engine_free_slot[8*c +: 8]),
        .pop_valid          (pop_valid_q[c]),
        .pop_ctx            (pop_ctx_q[2*c +: 2]),
        .pop_hit            (pop_hit[c]),
        .pop_last           (pop_last[c]),
        .pop_data           (pop_data[128*c +: 128]),
        .retire             (engine_retire[c])
      );
    end
  endgenerate

  // RELEASE WALKER
  wire       walker_link_request;
  wire [7:0] walker_link_slot;

  mdu_bank_release u_release (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (release_valid_q),
    .push_ctx        (release_ctx_q),
    .push_first      (release_slot_q),
    .push_free_first (release_free_first),
    .push_start      (release_start),
    .push_count      (release_count),
    .write_open      (write_open),
    .write_first     (write_first),
    .link_request    (walker_link_request),
    .link_slot       (walker_link_slot),
    .link_grant      (link_grant[4]),
    .link_return     (walker_return_q),
    .link_data       (link_read[7:0]),
    .free_valid      (walker_free_valid),
    .free_slot       (walker_free_slot),
    .ack_valid       (rel_ack_valid),
    .ack_ctx         (rel_ack_ctx)
  );

  // PAYLOAD SCHEDULERS
  // A write always takes its macro, and the reads share the rest round robin.
  // Every SRAM input is driven straight from a register.
  reg  [1:0]   payload_enable_q;
  reg  [1:0]   payload_write_q;
  reg  [15:0]  payload_address_q;
  reg  [127:0] payload_data_q;
  wire [3:0]   grant_0;
  wire [3:0]   grant_1;

  wire write_0 = payload & ~payload_macro;
  wire write_1 = payload & payload_macro;

  mdu_bank_arbiter #(
    .WIDTH (4)
  ) u_arbiter_0 (
    .clk     (clk),
    .reset   (reset),
    .block   (write_0),
    .request (fetch_request & ~fetch_macro),
    .grant   (grant_0)
  );

  mdu_bank_arbiter #(
    .WIDTH (4)
  ) u_arbiter_1 (
    .clk     (clk),
    .reset   (reset),
    .block   (write_1),
    .request (fetch_request & fetch_macro),
    .grant   (grant_1)
  );

  assign fetch_grant = grant_0 | grant_1;

  wire [1:0] core_0 = {grant_0[3] | grant_0[2], grant_0[3] | grant_0[1]};
  wire [1:0] core_1 = {grant_1[3] | grant_1[2], grant_1[3] | grant_1[1]};
  reg  [7:0] read_slot_0;
  reg  [7:0] read_slot_1;
  reg  [2:0] read_entry_0;
  reg  [2:0] read_entry_1;
  reg  [1:0] read_ctx_0;
  reg  [1:0] read_ctx_1;
  integer    k;

  always @(*) begin
    read_slot_0 = 8'd0;
    read_slot_1 = 8'd0;
    read_entry_0 = 3'd0;
    read_entry_1 = 3'd0;
    read_ctx_0 = 2'd0;
    read_ctx_1 = 2'd0;
    for (k = 0; k < 4; k = k + 1) begin
      read_slot_0 = read_slot_0 | (fetch_slot[8*k +: 8] & {8{grant_0[k]}});
      read_slot_1 = read_slot_1 | (fetch_slot[8*k +: 8] & {8{grant_1[k]}});
      read_entry_0 = read_entry_0 | (fetch_entry[3*k +: 3] & {3{grant_0[k]}});
      read_entry_1 = read_entry_1 | (fetch_entry[3*k +: 3] & {3{grant_1[k]}});
      read_ctx_0 = read_ctx_0 | (fetch_ctx[2*k +: 2] & {2{grant_0[k]}});
      read_ctx_1 = read_ctx_1 | (fetch_ctx[2*k +: 2] & {2{grant_1[k]}});
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      payload_enable_q <= 2'b00;
      fill_valid_q <= 2'b00;
    end else begin
      payload_enable_q <= {write_1 | (|grant_1), write_0 | (|grant_0)};
      fill_valid_q <= payload_fetch_q;
    end
    payload_write_q <= {write_1, write_0};
    payload_address_q[7:0] <= write_0 ? payload_slot : read_slot_0;
    payload_address_q[15:8] <= write_1 ? payload_slot : read_slot_1;
    payload_data_q <= wr_flit_q;
  end

  // RETURN TAGS
  always @(posedge clk) begin
    if (reset) begin
      payload_fetch_q <= 2'b00;
    end else begin
      payload_fetch_q <= {|grant_1, |grant_0};
    end
    payload_core_q <= {core_1, core_0};
    payload_entry_q <= {read_entry_1, read_entry_0};
    payload_ctx_q <= {read_ctx_1, read_ctx_0};
    fill_core_q <= payload_core_q;
    fill_entry_q <= payload_entry_q;
    fill_ctx_q <= payload_ctx_q;
  end

  // LINK SCHEDULER
  reg        link_enable_q;
  reg        link_write_q;
  reg  [7:0] link_address_q;
  reg [31:0] link_data_q;

  mdu_bank_arbiter #(
    .WIDTH (5)
  ) u_arbiter_link (
    .clk     (clk),
    .reset   (reset),
    .block   (take),
    .request ({walker_link_request, engine_link_request}),
    .grant   (link_grant)
  );

  wire [2:0] link_owner = {link_grant[4], link_grant[3] | link_grant[2], link_grant[3] | link_grant[1]};
  reg  [7:0] link_read_slot;
  reg        link_read_record;
  reg  [1:0] link_read_ctx;

  always @(*) begin
    link_read_slot = walker_link_slot & {8{link_grant[4]}};
    link_read_record = 1'b0;
    link_read_ctx = 2'd0;
    for (k = 0; k < 4; k = k + 1) begin
      link_read_slot = link_read_slot | (engine_link_slot[8*k +: 8] & {8{link_grant[k]}});
      link_read_record = link_read_record | (engine_link_record[k] & link_grant[k]);
      link_read_ctx = link_read_ctx | (engine_link_ctx[2*k +: 2] & {2{link_grant[k]}});
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      link_enable_q <= 1'b0;
      link_fetch_q <= 1'b0;
      walker_return_q <= 1'b0;
    end else begin
      link_enable_q <= take | (|link_grant);
      link_fetch_q <= |link_grant;
      walker_return_q <= link_fetch_q & link_fetch_owner_q[2];
    end
    link_write_q <= take;
    link_address_q <= take ? alloc_slot : link_read_slot;
    link_data_q <= link_word;
    link_fetch_owner_q <= link_owner;
    link_fetch_record_q <= link_read_record;
    link_fetch_ctx_q <= link_read_ctx;
  end

  // SRAMS
  mdu_sram_payload u_payload_0 (
    .clk        (clk),
    .enable     (payload_enable_q[0]),
    .write      (payload_write_q[0]),
    .address    (payload_address_q[7:0]),
    .write_data (payload_data_q),
    .read_data  (payload_read_0)
  );

  mdu_sram_payload u_payload_1 (
    .clk        (clk),
    .enable     (payload_enable_q[1]),
    .write      (payload_write_q[1]),
    .address    (payload_address_q[15:8]),
    .write_data (payload_data_q),
    .read_data  (payload_read_1)
  );

  mdu_sram_link u_link (
    .clk        (clk),
    .enable     (link_enable_q),
    .write      (link_write_q),
    .address    (link_address_q),
    .write_data (link_data_q),
    .read_data  (link_read)
  );

  // OUTPUT REGISTERS
  always @(posedge clk) begin
    if (reset) begin
      retire <= 4'd0;
      rd_valid <= 4'd0;
      rd_last <= 4'd0;
    end else begin
      retire <= engine_retire;
      rd_valid <= pop_hit;
      rd_last <= pop_hit & pop_last;
    end
    rd_data <= pop_data;
  end

endmodule
