// Top of the message dispatch unit: router ingress, core ports and the partitions.
module mdu_top (
  input  wire          clk,
  input  wire          rst_n,

  input  wire          rtr_in_valid,
  input  wire [127:0]  rtr_in_flit,
  output wire          rtr_in_credit,

  output wire [3:0]    core_launch_valid,
  output wire [7:0]    core_launch_ctx,
  output wire [255:0]  core_launch_entry,
  output wire [255:0]  core_launch_args,
  output wire [39:0]   core_launch_ptr,
  output wire [15:0]   core_launch_len,
  output wire [23:0]   core_launch_src,

  input  wire [3:0]    core_rd_req_valid,
  input  wire [7:0]    core_rd_req_ctx,
  output wire [3:0]    core_rd_req_ready,
  input  wire [3:0]    core_rd_pop,
  input  wire [7:0]    core_rd_pop_ctx,
  output wire [3:0]    core_rd_valid,
  output wire [3:0]    core_rd_last,
  output wire [511:0]  core_rd_data,
  input  wire [3:0]    core_rel_valid,
  input  wire [7:0]    core_rel_ctx,

  input  wire          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]   scan_in,          // [11:10] are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [11:0]   scan_out
);

  // RESET
  // Each partition registers this copy once more.
  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign scan_out[11:10] = 2'b00;

  // INGRESS
  wire          head_valid;
  wire          head_sop;
  wire          head_config;
  wire [1:0]    head_bank;
  wire [3:0]    head_slots;
  wire [127:0]  head_flit;
  wire          head_take;

  mdu_top_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .rtr_in_valid  (rtr_in_valid),
    .rtr_in_flit   (rtr_in_flit),
    .rtr_in_credit (rtr_in_credit),
    .head_valid    (head_valid),
    .head_sop      (head_sop),
    .head_config   (head_config),
    .head_bank     (head_bank),
    .head_slots    (head_slots),
    .head_flit     (head_flit),
    .head_take     (head_take)
  );

  // HEADER STEERING
  wire [3:0]    wr_valid;
  wire [3:0]    wr_sop;
  wire [511:0]  wr_flit;
  wire          cfg_valid;
  wire [11:0]   cfg_addr;
  wire [63:0]   cfg_data;
  wire [3:0]    msg_credit;
  wire [11:0]   slot_credit;

  mdu_top_steer u_steer (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_sop    (head_sop),
    .head_config (head_config),
    .head_bank   (head_bank),
    .head_slots  (head_slots),
    .head_flit   (head_flit),
    .head_take   (head_take),
    .msg_credit  (msg_credit),
    .slot_credit (slot_credit),
    .wr_valid    (wr_valid),
    .wr_sop      (wr_sop),
    .wr_flit     (wr_flit),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data)
  );

  // BANK TO DISPATCH NETS
  wire [3:0]    desc_valid;
  wire [31:0]   desc_slot;
  wire [3:0]    desc_q;
  wire [35:0]   desc_handler;
  wire [15:0]   desc_len;
  wire [23:0]   desc_src;
  wire [255:0]  desc_args;
  wire [3:0]    desc_credit;
  wire [3:0]    cmd_valid;
  wire [3:0]    cmd_release;
  wire [3:0]    cmd_started;
  wire [15:0]   cmd_ctx;
  wire [31:0]   cmd_slot;
  wire [3:0]    cmd_q;
  wire [15:0]   cmd_len;
  wire [15:0]   retire;
  wire [3:0]    rel_ack_valid;
  wire [15:0]   rel_ack_ctx;

  // READ NETS
  wire [15:0]   pop_valid;
  wire [7:0]    pop_ctx;
  wire [15:0]   rd_valid;
  wire [15:0]   rd_last;
  wire [2047:0] rd_data;

  // MAILBOX BANKS
  mdu_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .wr_valid      (wr_valid[0]),
    .wr_sop        (wr_sop[0]),
    .wr_flit       (wr_flit[127:0]),
    .desc_valid    (desc_valid[0]),
    .desc_slot     (desc_slot[7:0]),
    .desc_q        (desc_q[0]),
    .desc_handler  (desc_handler[8:0]),
    .desc_len      (desc_len[3:0]),
    .desc_src      (desc_src[5:0]),
    .desc_args     (desc_args[63:0]),
    .desc_credit   (desc_credit[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_release   (cmd_release[0]),
    .cmd_started   (cmd_started[0]),
    .cmd_ctx       (cmd_ctx[3:0]),
    .cmd_slot      (cmd_slot[7:0]),
    .cmd_q         (cmd_q[0]),
    .cmd_len       (cmd_len[3:0]),
    .retire        (retire[3:0]),
    .rel_ack_valid (rel_ack_valid[0]),
    .rel_ack_ctx   (rel_ack_ctx[3:0]),
    .slot_credit   (slot_credit[2:0]),
    .pop_valid     (pop_valid[3:0]),
    .pop_ctx       (pop_ctx),
    .rd_valid      (rd_valid[3:0]),
    .rd_last       (rd_last[3:0]),
    .rd_data       (rd_data[511:0])
  );

  mdu_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .wr_valid      (wr_valid[1]),
    .wr_sop        (wr_sop[1]),
    .wr_flit       (wr_flit[255:128]),
    .desc_valid    (desc_valid[1]),
    .desc_slot     (desc_slot[15:8]),
    .desc_q        (desc_q[1]),
    .desc_handler  (desc_handler[17:9]),
    .desc_len      (desc_len[7:4]),
    .desc_src      (desc_src[11:6]),
    .desc_args     (desc_args[127:64]),
    .desc_credit   (desc_credit[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_release   (cmd_release[1]),
    .cmd_started   (cmd_started[1]),
    .cmd_ctx       (cmd_ctx[7:4]),
    .cmd_slot      (cmd_slot[15:8]),
    .cmd_q         (cmd_q[1]),
    .cmd_len       (cmd_len[7:4]),
    .retire        (retire[7:4]),
    .rel_ack_valid (rel_ack_valid[1]),
    .rel_ack_ctx   (rel_ack_ctx[7:4]),
    .slot_credit   (slot_credit[5:3]),
    .pop_valid     (pop_valid[7:4]),
    .pop_ctx       (pop_ctx),
    .rd_valid      (rd_valid[7:4]),
    .rd_last       (rd_last[7:4]),
    .rd_data       (rd_data[1023:512])
  );

  mdu_bank u_bank2 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .wr_valid      (wr_valid[2]),
    .wr_sop        (wr_sop[2]),
    .wr_flit       (wr_flit[383:256]),
    .desc_valid    (desc_valid[2]),
    .desc_slot     (desc_slot[23:16]),
    .desc_q        (desc_q[2]),
    .desc_handler  (desc_handler[26:18]),
    .desc_len      (desc_len[11:8]),
    .desc_src      (desc_src[17:12]),
    .desc_args     (desc_args[191:128]),
    .desc_credit   (desc_credit[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_release   (cmd_release[2]),
    .cmd_started   (cmd_started[2]),
    .cmd_ctx       (cmd_ctx[11:8]),
    .cmd_slot      (cmd_slot[23:16]),
    .cmd_q         (cmd_q[2]),
    .cmd_len       (cmd_len[11:8]),
    .retire        (retire[11:8]),
    .rel_ack_valid (rel_ack_valid[2]),
    .rel_ack_ctx   (rel_ack_ctx[11:8]),
    .slot_credit   (slot_credit[8:6]),
    .pop_valid     (pop_valid[11:8]),
    .pop_ctx       (pop_ctx),
    .rd_valid      (rd_valid[11:8]),
    .rd_last       (rd_last[11:8]),
    .rd_data       (rd_data[1535:1024])
  );

  mdu_bank u_bank3 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .wr_valid      (wr_valid[3]),
    .wr_sop        (wr_sop[3]),
    .wr_flit       (wr_flit[511:384]),
    .desc_valid    (desc_valid[3]),
    .desc_slot     (desc_slot[31:24]),
    .desc_q        (desc_q[3]),
    .desc_handler  (desc_handler[35:27]),
    .desc_len      (desc_len[15:12]),
    .desc_src      (desc_src[23:18]),
    .desc_args     (desc_args[255:192]),
    .desc_credit   (desc_credit[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_release   (cmd_release[3]),
    .cmd_started   (cmd_started[3]),
    .cmd_ctx       (cmd_ctx[15:12]),
    .cmd_slot      (cmd_slot[31:24]),
    .cmd_q         (cmd_q[3]),
    .cmd_len       (cmd_len[15:12]),
    .retire        (retire[15:12]),
    .rel_ack_valid (rel_ack_valid[3]),
    .rel_ack_ctx   (rel_ack_ctx[15:12]),
    .slot_credit   (slot_credit[11:9]),
    .pop_valid     (pop_valid[15:12]),
    .pop_ctx       (pop_ctx),
    .rd_valid      (rd_valid[15:12]),
    .rd_last       (rd_last[15:12]),
    .rd_data       (rd_data[2047:1536])
  );

  // DISPATCH
  wire [3:0]    rd_req_valid;
  wire [7:0]    rd_req_ctx;
  wire [3:0]    rd_req_ready;
  wire [3:0]    rel_valid;
  wire [7:0]    rel_ctx;
  wire          launch_valid;
  wire [1:0]    launch_core;
  wire [1:0]    launch_ctx;
  wire [63:0]   launch_entry;
  wire [63:0]   launch_args;
  wire [9:0]    launch_ptr;
  wire [3:0]    launch_len;
  wire [5:0]    launch_src;

  mdu_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .desc_valid    (desc_valid),
    .desc_slot     (desc_slot),
    .desc_q        (desc_q),
    .desc_handler  (desc_handler),
    .desc_len      (desc_len),
    .desc_src      (desc_src),
    .desc_args     (desc_args),
    .desc_credit   (desc_credit),
    .cmd_valid     (cmd_valid),
    .cmd_release   (cmd_release),
    .cmd_started   (cmd_started),
    .cmd_ctx       (cmd_ctx),
    .cmd_slot      (cmd_slot),
    .cmd_q         (cmd_q),
    .cmd_len       (cmd_len),
    .retire        (retire),
    .rel_ack_valid (rel_ack_valid),
    .rel_ack_ctx   (rel_ack_ctx),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ctx    (rd_req_ctx),
    .rd_req_ready  (rd_req_ready),
    .rel_valid     (rel_valid),
    .rel_ctx       (rel_ctx),
    .launch_valid  (launch_valid),
    .launch_core   (launch_core),
    .launch_ctx    (launch_ctx),
    .launch_entry  (launch_entry),
    .launch_args   (launch_args),
    .launch_ptr    (launch_ptr),
    .launch_len    (launch_len),
    .launch_src    (launch_src),
    .msg_credit    (msg_credit)
  );

  // CORE PORTS
  mdu_top_core u_core (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .launch_valid      (launch_valid),
    .launch_core       (launch_core),
    .launch_ctx        (launch_ctx),
    .launch_entry      (launch_entry),
    .launch_args       (launch_args),
    .launch_ptr        (launch_ptr),
    .launch_len        (launch_len),
    .launch_src        (launch_src),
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
    .core_rel_valid    (core_rel_valid),
    .core_rel_ctx      (core_rel_ctx),
    .rd_req_valid      (rd_req_valid),
    .rd_req_ctx        (rd_req_ctx),
    .rd_req_ready      (rd_req_ready),
    .rel_valid         (rel_valid),
    .rel_ctx           (rel_ctx)
  );

  // READ CROSSBAR
  mdu_top_read u_read (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .core_launch_valid (core_launch_valid),
    .core_launch_ctx   (core_launch_ctx),
    .core_launch_bank  ({core_launch_ptr[39:38], core_launch_ptr[29:28], core_launch_ptr[19:18], core_launch_ptr[9:8]}),
    .core_rd_pop       (core_rd_pop),
    .core_rd_pop_ctx   (core_rd_pop_ctx),
    .core_rd_valid     (core_rd_valid),
    .core_rd_last      (core_rd_last),
    .core_rd_data      (core_rd_data),
    .pop_valid         (pop_valid),
    .pop_ctx           (pop_ctx),
    .rd_valid          (rd_valid),
    .rd_last           (rd_last),
    .rd_data           (rd_data)
  );

endmodule
