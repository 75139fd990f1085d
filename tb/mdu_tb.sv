`timescale 1ns/1ps

module mdu_tb;

  // SIZES
  localparam int MAX_MESSAGES = 16384;
  localparam int QUEUE_SIZE   = 4096;
  localparam int SENT_SIZE    = 4096;
  localparam int MAX_PACKETS  = 1024;
  localparam int HISTORY      = 8;
  localparam int PRIO_QUEUE   = 256;
  localparam int LAUNCH_LOG   = 1024;
  localparam int RECORDS      = 16;
  localparam int NEVER        = 32'h3fff_ffff;
  localparam int MAX_ERRORS   = 10;
  localparam int READ_QUIET   = 64;   // cycles after a read before the dispatch count is surely zero

  // PLANS OF A LAUNCHED CONTEXT
  localparam int PLAN_READ     = 0;
  localparam int PLAN_NOREAD   = 1;
  localparam int PLAN_CANCEL   = 2;
  localparam int PLAN_HOLD     = 3;
  localparam int PLAN_WITH_REQ = 4;   // released in the cycle of its read request

  // READ REQUEST KINDS
  localparam int REQ_FIRST  = 0;
  localparam int REQ_SECOND = 1;
  localparam int REQ_FREE   = 2;      // names a context that was never launched

  // READ STATES
  localparam int READ_NONE   = 0;
  localparam int READ_QUEUED = 1;
  localparam int READ_ACTIVE = 2;
  localparam int READ_DONE   = 3;

  // DESIGN PORTS
  logic          clk;
  logic          rst_n;
  logic          rtr_in_valid;
  logic [127:0]  rtr_in_flit;
  wire           rtr_in_credit;
  wire  [3:0]    core_launch_valid;
  wire  [7:0]    core_launch_ctx;
  wire  [255:0]  core_launch_entry;
  wire  [255:0]  core_launch_args;
  wire  [39:0]   core_launch_ptr;
  wire  [15:0]   core_launch_len;
  wire  [23:0]   core_launch_src;
  logic [3:0]    core_rd_req_valid;
  logic [7:0]    core_rd_req_ctx;
  wire  [3:0]    core_rd_req_ready;
  logic [3:0]    core_rd_pop;
  logic [7:0]    core_rd_pop_ctx;
  wire  [3:0]    core_rd_valid;
  wire  [3:0]    core_rd_last;
  wire  [511:0]  core_rd_data;
  logic [3:0]    core_rel_valid;
  logic [7:0]    core_rel_ctx;
  logic          scan_en;
  logic [11:0]   scan_in;
  wire  [11:0]   scan_out;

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

  // RUN STATE
  string       test_name;
  real         period_ns;
  int unsigned model_seed;
  int unsigned sequence_seed;
  int          cycle;          // cycle in progress; the clock edge ends it
  int          errors;
  int          max_cycles;
  int          last_progress;

  // RESET
  int reset_request;
  int reset_start;
  int reset_end;               // first cycle with rst_n high

  // TRAFFIC KNOBS
  bit traffic_on;
  int traffic_weight [4];
  int traffic_len_min;
  int traffic_len_max;
  int traffic_l0_percent;
  int router_gap_percent;
  int plan_weight [5];
  int second_read_percent;
  int double_release_percent;
  int release_delay_min;
  int release_delay_max;
  int pop_percent;
  int request_percent;
  int bad_pop_percent;
  int free_read_percent;
  int free_release_percent;
  int free_core;               // core whose contexts stay free, or -1
  bit l0_noread;
  bit read_gate;
  bit reset_junk;
  bit drain_mode;
  int burst_release;
  bit burst_with_read;
  bit capacity_read;           // the capacity check reads its held messages before the release

  // MESSAGES
  int          message_count;
  int          launched_total;
  int          lost_total;
  int          msg_prio [MAX_MESSAGES];
  int          msg_len [MAX_MESSAGES];
  int          msg_handler [MAX_MESSAGES];
  int          msg_src [MAX_MESSAGES];
  int          msg_header_cycle [MAX_MESSAGES];
  int          msg_left_cycle [MAX_MESSAGES];
  int          msg_launch_cycle [MAX_MESSAGES];
  int          msg_slot [MAX_MESSAGES];
  int          msg_received [MAX_MESSAGES];
  int          msg_state [MAX_MESSAGES];    // 0 made, 1 header sent, 2 launched, 3 lost to reset
  int          msg_plan [MAX_MESSAGES];     // -1 follows the knobs
  int          msg_cancel_at [MAX_MESSAGES];

  // MESSAGES OF EACH PRIORITY BETWEEN HEADER AND LAUNCH
  int prio_queue [4][PRIO_QUEUE];
  int prio_head [4];
  int prio_tail [4];
  int left_count [4];
  int left_history [4][4];
  int launched_count [4];
  int last_launch_prio_cycle [4];

  // ROUTER MODEL
  logic [127:0] queue_flit [QUEUE_SIZE];
  int           queue_msg [QUEUE_SIZE];      // message, or -1 in a configuration packet
  int           queue_index [QUEUE_SIZE];    // -1 for a header
  int           queue_packet [QUEUE_SIZE];   // configuration packet, or -1
  bit           queue_last [QUEUE_SIZE];
  int           queue_head;
  int           queue_tail;
  int           router_credits;
  int           credit_pulses;
  int           sent_count;
  int           sent_msg [SENT_SIZE];
  int           sent_index [SENT_SIZE];

  // CONFIGURATION HISTORY
  int           packet_count;
  int           packet_done [MAX_PACKETS];   // cycle of the last flit at the router port
  int           packet_first [MAX_PACKETS];
  logic [63:0]  table_value [512][HISTORY];
  int           table_packet [512][HISTORY];
  int           table_count [512];
  logic [3:0]   enable_value [HISTORY];
  int           enable_packet [HISTORY];
  int           enable_count;
  int           age_value [HISTORY];
  int           age_packet [HISTORY];
  int           age_count;
  int           handler_set [64];
  logic [63:0]  config_address [16];
  logic [63:0]  config_data [16];
  int           config_size;

  // CONTEXTS, NUMBERED 4 * core + local
  bit ctx_busy [16];
  bit ctx_ever [16];
  int ctx_msg [16];
  int ctx_release_cycle [16];
  int ctx_plan [16];
  int ctx_read [16];
  int ctx_record [16];
  int ctx_cancel_at [16];
  int ctx_release_due [16];
  bit ctx_release_queued [16];
  bit ctx_second_read [16];
  bit ctx_double_release [16];
  int last_launch_core;

  // CORE MODELS
  int read_fifo_ctx [4][16];
  int read_fifo_kind [4][16];
  int read_fifo_msg [4][16];
  int read_head [4];
  int read_tail [4];
  int release_fifo_ctx [4][16];
  int release_fifo_kind [4][16];     // 0 a busy context, 1 a free one
  int release_head [4];
  int release_tail [4];
  int double_ctx [4];
  int double_cycle [4];
  int request_ctx [4];               // request on the port, -1 if none
  int request_kind [4];
  int request_msg [4];
  int active_ctx [4][4];
  int active_count [4];
  int pop_turn [4];
  bit pop_sent [4][8];
  int pop_ctx_pipe [4][8];
  int pop_msg_pipe [4][8];
  bit pop_allowed_pipe [4][8];
  int record_accept [4][RECORDS];
  int record_retire [4][RECORDS];
  int record_next [4];
  int read_event [4];                // last request taken, read finished or read cancelled
  logic [2:0] ready_log [4];         // rd_req_ready of the last three cycles, newest in bit 0

  // LAUNCH LOG FOR THE AGING CHECK
  int launch_log_cycle [LAUNCH_LOG];
  int launch_log_prio [LAUNCH_LOG];
  int launch_log_count;

  // FIGURES AND TOTALS
  bit measure_on;
  int measure_cycles;
  int measure_flits;
  int measure_launches;
  int latency_max;
  int flits_checked;
  int reads_accepted;
  int releases_sent;
  int reset_count;
  int cancels;
  int cancels_beside_read;
  int ready_checks;
  logic [3:0] capacity_banks;    // banks filled to their last slot after the test

  // NEXT INPUTS
  logic         next_rst_n;
  logic         next_rtr_valid;
  logic [127:0] next_rtr_flit;
  logic [3:0]   next_req_valid;
  logic [7:0]   next_req_ctx;
  logic [3:0]   next_pop;
  logic [7:0]   next_pop_ctx;
  logic [3:0]   next_rel_valid;
  logic [7:0]   next_rel_ctx;

  // RANDOM NUMBERS
  function automatic int unsigned xorshift(int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function int model_random(int range);
    model_seed = xorshift(model_seed);
    return (range <= 1) ? 0 : int'(model_seed % range);
  endfunction

  function int sequence_random(int range);
    sequence_seed = xorshift(sequence_seed);
    return (range <= 1) ? 0 : int'(sequence_seed % range);
  endfunction

  // FLIT CONTENTS
  function automatic logic [127:0] payload_flit(int m, int j);
    logic [31:0] number;
    logic [31:0] index;
    number = m;
    index = j;
    return {number ^ 32'ha500_0000, index ^ 32'h5a5a_0000, number * 32'h9e37_79b1 + index * 32'h85eb_ca77, ~(number << 4) ^ index};
  endfunction

  function automatic logic [63:0] message_args(int m);
    logic [31:0] number;
    number = m;
    return {number * 32'hc2b2_ae35, number ^ 32'h1357_9bdf};
  endfunction

  function automatic logic [63:0] entry_value(int handler, int generation);
    logic [31:0] h;
    logic [31:0] g;
    h = handler;
    g = generation;
    return {8'he5, g[7:0], 7'd0, h[8:0], h * 32'h27d4_eb2f ^ g * 32'h1656_67b1 ^ 32'h9e37_79b9};
  endfunction

  function automatic logic [127:0] header_flit(int src, int handler, int prio, int len, logic [63:0] args);
    logic [5:0] s;
    logic [8:0] h;
    logic [1:0] p;
    logic [3:0] l;
    s = src[5:0];
    h = handler[8:0];
    p = prio[1:0];
    l = len[3:0];
    return {args, 43'd0, l, p, h, s};
  endfunction

  // ERRORS
  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void stop_run(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    dump_state();
    $display("BENCH FAIL: %s", text);
    $finish;
  endfunction

  function automatic void dump_state();
    $display("  router credits %0d, queued flits %0d, sent %0d, credit pulses %0d", router_credits, queue_tail - queue_head, sent_count, credit_pulses);
    for (int p = 0; p < 4; p++)
      $display("  priority %0d: %0d waiting for launch, %0d left the ingress, %0d launched", p, prio_tail[p] - prio_head[p], left_count[p], launched_count[p]);
    for (int g = 0; g < 16; g++)
      if (ctx_busy[g])
        $display("  context %0d.%0d: message %0d (length %0d, priority %0d), plan %0d, read state %0d, %0d flits received",
                 g / 4, g % 4, ctx_msg[g], msg_len[ctx_msg[g]], msg_prio[ctx_msg[g]], ctx_plan[g], ctx_read[g], msg_received[ctx_msg[g]]);
    for (int c = 0; c < 4; c++)
      $display("  core %0d: request %0d, %0d reads active, %0d read requests and %0d releases queued", c, request_ctx[c], active_count[c],
               read_tail[c] - read_head[c], release_tail[c] - release_head[c]);
  endfunction

  // CONFIGURATION PACKETS
  function automatic int history_slot(int count);
    return count % HISTORY;
  endfunction

  function automatic void push_flit(logic [127:0] flit, int m, int index, int packet, bit last);
    int slot;
    if (queue_tail - queue_head >= QUEUE_SIZE)
      stop_run("router queue of the testbench overflowed");
    slot = queue_tail % QUEUE_SIZE;
    queue_flit[slot] = flit;
    queue_msg[slot] = m;
    queue_index[slot] = index;
    queue_packet[slot] = packet;
    queue_last[slot] = last;
    queue_tail = queue_tail + 1;
  endfunction

  // Sends the writes in config_address and config_data as one packet. Header bits that the
  // configuration packet ignores are filled when junk is set.
  task automatic push_config(bit junk);
    int packet;
    logic [127:0] header;
    logic [127:0] flit;
    int address;
    packet = packet_count;
    packet_count = packet_count + 1;
    packet_done[packet] = NEVER;
    packet_first[packet] = NEVER;
    header = header_flit(sequence_random(64), 511, junk ? 3 : 0, config_size, 64'h0);
    if (junk)
      header[63:21] = 43'h5a5_a5a5_a5a5;
    push_flit(header, -1, -1, packet, config_size == 0);
    for (int i = 0; i < config_size; i++) begin
      flit = {config_data[i], config_address[i]};
      push_flit(flit, -1, i, packet, i == config_size - 1);
      address = int'(config_address[i][11:0]);
      if (address < 512) begin
        table_value[address][history_slot(table_count[address])] = config_data[i];
        table_packet[address][history_slot(table_count[address])] = packet;
        table_count[address] = table_count[address] + 1;
      end else if (address == 12'h200 && config_data[i][3:0] != 4'b0000) begin
        // a write of 0 would leave no core for a launch, so the design ignores it
        enable_value[history_slot(enable_count)] = config_data[i][3:0];
        enable_packet[history_slot(enable_count)] = packet;
        enable_count = enable_count + 1;
      end else if (address == 12'h201) begin
        age_value[history_slot(age_count)] = int'(config_data[i][7:0]);
        age_packet[history_slot(age_count)] = packet;
        age_count = age_count + 1;
      end
    end
    config_size = 0;
  endtask

  task automatic add_write(int address, logic [63:0] data, logic [51:0] junk);
    config_address[config_size] = {junk, address[11:0]};
    config_data[config_size] = data;
    config_size = config_size + 1;
    if (config_size == 15)
      push_config(0);
  endtask

  task automatic configure_handlers(int generation);
    for (int i = 0; i < 64; i++)
      add_write(handler_set[i], entry_value(handler_set[i], generation), 52'h0);
    if (config_size != 0)
      push_config(0);
  endtask

  // Values that a message with its header in cycle header_cycle may see: the last value written
  // by a packet that ended before the header, and any value written later.
  function automatic bit entry_allowed(int handler, int header_cycle, logic [63:0] value);
    int count;
    int slot;
    count = table_count[handler];
    for (int i = count - 1; i >= 0 && i >= count - HISTORY; i--) begin
      slot = history_slot(i);
      if (packet_done[table_packet[handler][slot]] >= header_cycle) begin
        if (table_value[handler][slot] == value)
          return 1;
      end else begin
        return table_value[handler][slot] == value;
      end
    end
    return 0;
  endfunction

  function automatic logic [3:0] enable_mask(int header_cycle, output bit single);
    logic [3:0] mask;
    int slot;
    mask = 4'b0000;
    single = 1;
    for (int i = enable_count - 1; i >= 0 && i >= enable_count - HISTORY; i--) begin
      slot = history_slot(i);
      mask = mask | enable_value[slot];
      if (packet_done[enable_packet[slot]] < header_cycle)
        return mask;
      single = 0;
    end
    return mask;
  endfunction

  function automatic int age_bound(int header_cycle);
    int bound;
    int slot;
    bound = 0;
    for (int i = age_count - 1; i >= 0 && i >= age_count - HISTORY; i--) begin
      slot = history_slot(i);
      if (age_value[slot] > bound)
        bound = age_value[slot];
      if (packet_done[age_packet[slot]] < header_cycle)
        return bound;
    end
    return bound;
  endfunction

  // Reset puts the control and aging registers back to their reset values.
  task automatic note_register_reset(int at);
    int packet;
    packet = packet_count;
    packet_count = packet_count + 1;
    packet_done[packet] = at;
    packet_first[packet] = at;
    enable_value[history_slot(enable_count)] = 4'b1111;
    enable_packet[history_slot(enable_count)] = packet;
    enable_count = enable_count + 1;
    age_value[history_slot(age_count)] = 8;
    age_packet[history_slot(age_count)] = packet;
    age_count = age_count + 1;
  endtask

  // MESSAGES
  function automatic int make_message(int prio, int len, int handler, int src, int plan, int cancel_at);
    int m;
    if (message_count >= MAX_MESSAGES)
      stop_run("message table of the testbench is full");
    m = message_count;
    message_count = message_count + 1;
    msg_prio[m] = prio;
    msg_len[m] = len;
    msg_handler[m] = handler;
    msg_src[m] = src;
    msg_header_cycle[m] = NEVER;
    msg_left_cycle[m] = NEVER;
    msg_launch_cycle[m] = NEVER;
    msg_slot[m] = -1;
    msg_received[m] = 0;
    msg_state[m] = 0;
    msg_plan[m] = plan;
    msg_cancel_at[m] = cancel_at;
    push_flit(header_flit(src, handler, prio, len, message_args(m)), m, -1, -1, 0);
    for (int j = 0; j < len; j++)
      push_flit(payload_flit(m, j), m, j, -1, 0);
    return m;
  endfunction

  function automatic int random_message();
    int total;
    int pick;
    int prio;
    int len;
    total = traffic_weight[0] + traffic_weight[1] + traffic_weight[2] + traffic_weight[3];
    pick = model_random(total);
    prio = 0;
    while (pick >= traffic_weight[prio]) begin
      pick = pick - traffic_weight[prio];
      prio = prio + 1;
    end
    if (model_random(100) < traffic_l0_percent)
      len = 0;
    else
      len = traffic_len_min + model_random(traffic_len_max - traffic_len_min + 1);
    return make_message(prio, len, handler_set[model_random(64)], model_random(64), -1, 0);
  endfunction

  // RESET OF THE ROUTER AND CORE MODELS
  task automatic models_reset(int at);
    queue_head = queue_tail;
    router_credits = 0;
    credit_pulses = 0;
    sent_count = 0;
    for (int m = 0; m < message_count; m++)
      if (msg_state[m] < 2) begin
        msg_state[m] = 3;
        lost_total = lost_total + 1;
      end
    for (int p = 0; p < 4; p++) begin
      prio_head[p] = 0;
      prio_tail[p] = 0;
      left_count[p] = 0;
      launched_count[p] = 0;
      last_launch_prio_cycle[p] = -NEVER;
      for (int i = 0; i < 4; i++)
        left_history[p][i] = 0;
    end
    for (int g = 0; g < 16; g++) begin
      ctx_busy[g] = 0;
      ctx_ever[g] = 0;
      ctx_msg[g] = 0;
      ctx_release_cycle[g] = -NEVER;
      ctx_plan[g] = PLAN_READ;
      ctx_read[g] = READ_NONE;
      ctx_record[g] = -1;
      ctx_cancel_at[g] = -1;
      ctx_release_due[g] = NEVER;
      ctx_release_queued[g] = 0;
      ctx_second_read[g] = 0;
      ctx_double_release[g] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      read_head[c] = 0;
      read_tail[c] = 0;
      release_head[c] = 0;
      release_tail[c] = 0;
      double_ctx[c] = -1;
      double_cycle[c] = 0;
      request_ctx[c] = -1;
      request_kind[c] = REQ_FIRST;
      request_msg[c] = -1;
      active_count[c] = 0;
      pop_turn[c] = 0;
      record_next[c] = 0;
      read_event[c] = -NEVER;
      for (int i = 0; i < 8; i++)
        pop_sent[c][i] = 0;
      for (int i = 0; i < RECORDS; i++) begin
        record_accept[c][i] = -NEVER;
        record_retire[c][i] = -NEVER;
      end
    end
    last_launch_core = -1;
    launch_log_count = 0;
    note_register_reset(at);
  endtask

  // CONTEXT HELPERS
  task automatic remove_active(int c, int g);
    int kept;
    kept = 0;
    for (int i = 0; i < active_count[c]; i++)
      if (active_ctx[c][i] != g) begin
        active_ctx[c][kept] = active_ctx[c][i];
        kept = kept + 1;
      end
    active_count[c] = kept;
  endtask

  task automatic retire_record(int c, int record, int at);
    if (record >= 0 && record_retire[c][record % RECORDS] == NEVER)
      record_retire[c][record % RECORDS] = at;
  endtask

  task automatic push_read(int c, int g, int kind);
    if (read_tail[c] - read_head[c] >= 16)
      stop_run("read request queue of a core model overflowed");
    read_fifo_ctx[c][read_tail[c] % 16] = g;
    read_fifo_kind[c][read_tail[c] % 16] = kind;
    read_fifo_msg[c][read_tail[c] % 16] = (kind == REQ_FREE) ? -1 : ctx_msg[g];
    read_tail[c] = read_tail[c] + 1;
  endtask

  task automatic push_release(int c, int g, int kind);
    if (release_tail[c] - release_head[c] >= 16)
      stop_run("release queue of a core model overflowed");
    release_fifo_ctx[c][release_tail[c] % 16] = g;
    release_fifo_kind[c][release_tail[c] % 16] = kind;
    release_tail[c] = release_tail[c] + 1;
  endtask

  function automatic int release_delay();
    return release_delay_min + model_random(release_delay_max - release_delay_min + 1);
  endfunction

  // A request still names the message it was made for.
  function automatic bit request_current(int g, int kind, int m);
    if (kind == REQ_FREE)
      return !ctx_ever[g];
    return ctx_busy[g] && ctx_msg[g] == m;
  endfunction

  // CREDIT RETURN
  task automatic observe_credit(int seen);
    int flit;
    int m;
    if (!rtr_in_credit)
      return;
    last_progress = seen;
    router_credits = router_credits + 1;
    if (router_credits > 8)
      fail($sformatf("router holds %0d credits, more than 8", router_credits));
    // Credits beyond the first 8 follow the flits in order, so pulse k shows flit k - 8 has left.
    if (credit_pulses >= 8) begin
      flit = credit_pulses - 8;
      if (flit >= sent_count) begin
        fail($sformatf("credit pulse %0d after reset with only %0d flits sent", credit_pulses + 1, sent_count));
      end else begin
        m = sent_msg[flit % SENT_SIZE];
        if (m >= 0 && sent_index[flit % SENT_SIZE] < 0 && msg_state[m] != 3) begin
          msg_left_cycle[m] = seen;
          left_count[msg_prio[m]] = left_count[msg_prio[m]] + 1;
        end
      end
    end
    credit_pulses = credit_pulses + 1;
  endtask

  // LAUNCH CHECKS
  task automatic observe_launch(int c, int seen);
    int k;
    int g;
    int p;
    int slot;
    int m;
    int latency;
    int ready_at;
    int passed;
    int bound;
    int total;
    int pick;
    bit single;
    logic [3:0] mask;
    logic [9:0] ptr;
    logic [63:0] entry;

    last_progress = seen;
    k = int'(core_launch_ctx[2*c +: 2]);
    g = 4 * c + k;
    ptr = core_launch_ptr[10*c +: 10];
    p = int'(ptr[9:8]);
    slot = int'(ptr[7:0]);
    entry = core_launch_entry[64*c +: 64];

    if (prio_head[p] == prio_tail[p]) begin
      fail($sformatf("launch on core %0d context %0d names bank %0d, which has no message waiting", c, k, p));
      return;
    end
    m = prio_queue[p][prio_head[p] % PRIO_QUEUE];
    prio_head[p] = prio_head[p] + 1;
    launched_count[p] = launched_count[p] + 1;
    launched_total = launched_total + 1;
    msg_state[m] = 2;
    msg_launch_cycle[m] = seen;
    msg_slot[m] = slot;

    // record
    if (int'(core_launch_len[4*c +: 4]) != msg_len[m])
      fail($sformatf("launch of message %0d (priority %0d) on core %0d: len %0d, expected %0d", m, p, c, core_launch_len[4*c +: 4], msg_len[m]));
    if (int'(core_launch_src[6*c +: 6]) != msg_src[m])
      fail($sformatf("launch of message %0d on core %0d: src %0d, expected %0d", m, c, core_launch_src[6*c +: 6], msg_src[m]));
    if (core_launch_args[64*c +: 64] != message_args(m))
      fail($sformatf("launch of message %0d on core %0d: args %h, expected %h", m, c, core_launch_args[64*c +: 64], message_args(m)));
    if (!entry_allowed(msg_handler[m], msg_header_cycle[m], entry))
      fail($sformatf("launch of message %0d on core %0d: entry %h for handler %0d, expected %h", m, c, entry, msg_handler[m],
                     table_value[msg_handler[m]][history_slot(table_count[msg_handler[m]] - 1)]));

    // context
    if (ctx_busy[g])
      fail($sformatf("launch of message %0d to core %0d context %0d, which still holds message %0d", m, c, k, ctx_msg[g]));
    else if (seen <= ctx_release_cycle[g] + 3)
      fail($sformatf("launch of message %0d to core %0d context %0d only %0d cycles after its release", m, c, k, seen - ctx_release_cycle[g]));
    for (int h = 0; h < 16; h++)
      if (ctx_busy[h] && msg_prio[ctx_msg[h]] == p && msg_slot[ctx_msg[h]] == slot)
        fail($sformatf("launch of message %0d with first slot %0d of bank %0d, held by message %0d on context %0d.%0d", m, slot, p, ctx_msg[h], h / 4, h % 4));

    // picker
    mask = enable_mask(msg_header_cycle[m], single);
    if (!mask[c])
      fail($sformatf("launch of message %0d to core %0d, which core_enable %b excludes", m, c, mask));
    if (single && last_launch_core >= 0) begin
      for (int j = 0; j < k; j++)
        if (!ctx_ever[4 * c + j])
          fail($sformatf("launch of message %0d to core %0d context %0d while context %0d of that core is free", m, c, k, j));
      for (int i = 1; i < 4; i++) begin
        pick = (last_launch_core + i) % 4;
        if (pick == c)
          break;
        if (mask[pick])
          for (int j = 0; j < 4; j++)
            if (!ctx_ever[4 * pick + j])
              fail($sformatf("launch of message %0d to core %0d after core %0d, passing free context %0d.%0d", m, c, last_launch_core, pick, j));
      end
    end
    last_launch_core = c;

    // latency
    latency = seen - msg_header_cycle[m];
    if (latency > latency_max)
      latency_max = latency;

    // aging: launches of other priorities after max(c + 7, p + 4), with c the credit of the header
    // and p the previous launch of its priority. A message may see the age_limit of a write made
    // while it waits or the one before, so the largest of them (age_bound) sets the bound. A
    // message that can only see 0 is in plain priority order and is not counted.
    bound = age_bound(msg_header_cycle[m]);
    if (bound > 0 && msg_left_cycle[m] != NEVER) begin
      ready_at = msg_left_cycle[m] + 7;
      if (last_launch_prio_cycle[p] + 4 > ready_at)
        ready_at = last_launch_prio_cycle[p] + 4;
      passed = 0;
      total = (launch_log_count < LAUNCH_LOG) ? launch_log_count : LAUNCH_LOG;
      for (int i = 1; i <= total; i++) begin
        if (launch_log_cycle[(launch_log_count - i) % LAUNCH_LOG] <= ready_at)
          break;
        if (launch_log_prio[(launch_log_count - i) % LAUNCH_LOG] != p)
          passed = passed + 1;
      end
      if (passed > bound + 3)
        fail($sformatf("message %0d of priority %0d: %0d launches of other priorities after cycle %0d (header credit in cycle %0d, previous launch of the priority in cycle %0d), age_limit %0d allows %0d",
                       m, p, passed, ready_at, msg_left_cycle[m], last_launch_prio_cycle[p], bound, bound + 3));
    end
    launch_log_cycle[launch_log_count % LAUNCH_LOG] = seen;
    launch_log_prio[launch_log_count % LAUNCH_LOG] = p;
    launch_log_count = launch_log_count + 1;
    last_launch_prio_cycle[p] = seen;

    // plan of the core model
    ctx_busy[g] = 1;
    ctx_ever[g] = 1;
    ctx_msg[g] = m;
    ctx_read[g] = READ_NONE;
    ctx_record[g] = -1;
    ctx_release_due[g] = NEVER;
    ctx_release_queued[g] = 0;
    ctx_cancel_at[g] = -1;
    ctx_second_read[g] = model_random(100) < second_read_percent;
    ctx_double_release[g] = model_random(100) < double_release_percent;
    if (msg_plan[m] >= 0) begin
      ctx_plan[g] = msg_plan[m];
      ctx_cancel_at[g] = msg_cancel_at[m];
    end else begin
      total = plan_weight[0] + plan_weight[1] + plan_weight[2] + plan_weight[3] + plan_weight[4];
      pick = model_random(total);
      ctx_plan[g] = 0;
      while (pick >= plan_weight[ctx_plan[g]]) begin
        pick = pick - plan_weight[ctx_plan[g]];
        ctx_plan[g] = ctx_plan[g] + 1;
      end
      if (ctx_plan[g] == PLAN_CANCEL)
        ctx_cancel_at[g] = (msg_len[m] == 0) ? -1 : model_random(msg_len[m]);
    end
    if (drain_mode && ctx_plan[g] == PLAN_HOLD)
      ctx_plan[g] = PLAN_READ;
    if (msg_len[m] == 0 && l0_noread)
      ctx_plan[g] = PLAN_NOREAD;
    if (ctx_plan[g] == PLAN_CANCEL && ctx_cancel_at[g] < 0)
      ctx_plan[g] = PLAN_READ;
    case (ctx_plan[g])
      PLAN_NOREAD:
        ctx_release_due[g] = seen + 1 + release_delay();
      PLAN_HOLD:
        ;
      default: begin
        ctx_read[g] = READ_QUEUED;
        push_read(c, g, REQ_FIRST);
      end
    endcase
  endtask

  // READ DATA CHECKS
  task automatic observe_read_data(int c, int seen);
    int slot;
    int g;
    int m;
    int j;
    logic [127:0] data;
    if (seen < 4)
      return;
    slot = (seen - 4) % 8;
    if (!core_rd_valid[c]) begin
      if (core_rd_last[c])
        fail($sformatf("core %0d: rd_last without rd_valid", c));
      pop_sent[c][slot] = 0;
      return;
    end
    last_progress = seen;
    data = core_rd_data[128*c +: 128];
    if (!pop_sent[c][slot]) begin
      fail($sformatf("core %0d: rd_valid with no pop 4 cycles before", c));
      return;
    end
    pop_sent[c][slot] = 0;
    g = pop_ctx_pipe[c][slot];
    m = pop_msg_pipe[c][slot];
    if (!pop_allowed_pipe[c][slot]) begin
      fail($sformatf("core %0d: flit %h for a pop of context %0d, which was not being read", c, data, g % 4));
      return;
    end
    j = msg_received[m];
    if (j >= msg_len[m]) begin
      fail($sformatf("core %0d context %0d: flit %h after all %0d flits of message %0d", c, g % 4, data, msg_len[m], m));
      return;
    end
    if (data != payload_flit(m, j))
      fail($sformatf("core %0d context %0d: flit %0d of message %0d (priority %0d) is %h, expected %h", c, g % 4, j, m, msg_prio[m], data, payload_flit(m, j)));
    if (core_rd_last[c] != (j == msg_len[m] - 1))
      fail($sformatf("core %0d context %0d: rd_last %0d on flit %0d of %0d of message %0d", c, g % 4, core_rd_last[c], j, msg_len[m], m));
    msg_received[m] = j + 1;
    flits_checked = flits_checked + 1;
    if (ctx_busy[g] && ctx_msg[g] == m && ctx_read[g] == READ_ACTIVE) begin
      if (j + 1 == msg_len[m]) begin
        ctx_read[g] = READ_DONE;
        retire_record(c, ctx_record[g], seen - 4);
        remove_active(c, g);
        read_event[c] = seen;
        if (ctx_plan[g] != PLAN_HOLD)
          ctx_release_due[g] = seen + 1 + release_delay();
      end else if (ctx_plan[g] == PLAN_CANCEL && j + 1 == ctx_cancel_at[g]) begin
        ctx_release_due[g] = seen + 1;
      end
    end
  endtask

  // READ REQUEST HANDSHAKE
  task automatic observe_accept(int c, int seen);
    int g;
    int record;
    int m;
    if (core_rd_req_valid[c] && core_rd_req_ready[c])
      read_event[c] = seen;
    if (!(core_rd_req_valid[c] && core_rd_req_ready[c]) || request_ctx[c] < 0)
      return;
    last_progress = seen;
    reads_accepted = reads_accepted + 1;
    g = request_ctx[c];
    m = request_msg[c];
    record = record_next[c];
    record_next[c] = record + 1;
    record_accept[c][record % RECORDS] = seen;
    record_retire[c][record % RECORDS] = NEVER;
    if (request_kind[c] != REQ_FIRST || !request_current(g, REQ_FIRST, m) || ctx_read[g] != READ_QUEUED) begin
      // dropped by the design, or cancelled by a release in the same cycle
      record_retire[c][record % RECORDS] = seen;
    end else if (msg_len[m] == 0) begin
      record_retire[c][record % RECORDS] = seen;
      ctx_read[g] = READ_DONE;
      if (ctx_plan[g] != PLAN_HOLD)
        ctx_release_due[g] = seen + 1 + release_delay();
    end else begin
      ctx_read[g] = READ_ACTIVE;
      ctx_record[g] = record;
      active_ctx[c][active_count[c]] = g;
      active_count[c] = active_count[c] + 1;
      if (ctx_plan[g] == PLAN_CANCEL && ctx_cancel_at[g] == 0)
        ctx_release_due[g] = seen + 1;
    end
    if (request_kind[c] == REQ_FIRST && request_current(g, REQ_FIRST, m) && ctx_second_read[g])
      push_read(c, g, REQ_SECOND);
    request_ctx[c] = -1;
  endtask

  // At most two reads of a core in flight: a read counts from its acceptance to the pop of its
  // last flit, its release, or at once when the design drops it.
  task automatic check_reads_in_flight(int c, int seen);
    int accepted;
    int count;
    for (int i = 0; i < RECORDS; i++) begin
      if (record_accept[c][i] != seen - 6)
        continue;
      accepted = seen - 6;
      count = 0;
      for (int j = 0; j < RECORDS; j++)
        if (record_accept[c][j] <= accepted && record_accept[c][j] > -NEVER && record_retire[c][j] >= accepted)
          count = count + 1;
      if (count > 2)
        fail($sformatf("core %0d: read accepted in cycle %0d with %0d reads in flight", c, accepted, count));
    end
  endtask

  // READ REQUEST READY
  // Ready is 0 up to R+3. While the dispatch counts no read of the core, ready is high exactly when
  // it was high in at most one of the last three cycles, which gives 1100 from reset. A read counts
  // from its request until it ends, and a cancelled one up to 40 cycles longer.
  task automatic check_ready(int c, int seen);
    int recent;
    bit expected;
    if (seen <= reset_end + 3) begin
      if (core_rd_req_ready[c])
        fail($sformatf("core %0d: rd_req_ready high %0d cycles after reset", c, seen - reset_end));
      return;
    end
    if (seen < reset_end + 5 || active_count[c] != 0 || seen - read_event[c] <= READ_QUIET)
      return;
    ready_checks = ready_checks + 1;
    recent = ready_log[c][0] + ready_log[c][1] + ready_log[c][2];
    expected = recent <= 1;
    if (core_rd_req_ready[c] != expected)
      fail($sformatf("core %0d with no read in flight: rd_req_ready %0d after %b, expected %0d", c, core_rd_req_ready[c], ready_log[c], expected));
  endtask

  // OUTPUTS OF ONE CYCLE
  task automatic observe(int seen);
    int launches;
    if (seen >= reset_start && seen < reset_start + 2)
      return;
    if (seen >= reset_start && seen <= reset_end) begin
      if (rtr_in_credit || core_launch_valid != 0 || core_rd_valid != 0 || core_rd_req_ready != 0 || core_rd_last != 0)
        fail($sformatf("in reset or the cycle after: credit %b, launch_valid %b, rd_valid %b, rd_last %b, rd_req_ready %b",
                       rtr_in_credit, core_launch_valid, core_rd_valid, core_rd_last, core_rd_req_ready));
      return;
    end

    observe_credit(seen);
    launches = $countones(core_launch_valid);
    if (launches > 1)
      fail($sformatf("%0d launches in one cycle (core_launch_valid %b)", launches, core_launch_valid));
    for (int c = 0; c < 4; c++)
      if (core_launch_valid[c])
        observe_launch(c, seen);
    for (int c = 0; c < 4; c++) begin
      check_ready(c, seen);
      observe_read_data(c, seen);
      observe_accept(c, seen);
      check_reads_in_flight(c, seen);
    end

    // at most 16 messages of one priority between the ingress and launch
    for (int p = 0; p < 4; p++) begin
      left_history[p][seen % 4] = left_count[p];
      if (seen >= reset_end + 4 && left_history[p][(seen + 1) % 4] - launched_count[p] > 16)
        fail($sformatf("priority %0d: %0d messages past the ingress and not launched", p, left_history[p][(seen + 1) % 4] - launched_count[p]));
    end

    if (measure_on) begin
      measure_cycles = measure_cycles + 1;
      measure_flits = measure_flits + (rtr_in_valid ? 1 : 0);
      measure_launches = measure_launches + launches;
    end
  endtask

  // ROUTER MODEL
  task automatic router_step(int d);
    int slot;
    int m;
    next_rtr_valid = 0;
    next_rtr_flit = rtr_in_flit;
    if (d >= reset_start && d < reset_end)
      return;
    if (router_credits == 0 || queue_head == queue_tail)
      return;
    if (router_gap_percent > 0 && model_random(100) < router_gap_percent)
      return;
    slot = queue_head % QUEUE_SIZE;
    queue_head = queue_head + 1;
    router_credits = router_credits - 1;
    next_rtr_valid = 1;
    next_rtr_flit = queue_flit[slot];
    sent_msg[sent_count % SENT_SIZE] = queue_msg[slot];
    sent_index[sent_count % SENT_SIZE] = queue_index[slot];
    sent_count = sent_count + 1;
    m = queue_msg[slot];
    if (m >= 0 && queue_index[slot] < 0) begin
      msg_header_cycle[m] = d;
      msg_state[m] = 1;
      if (prio_tail[msg_prio[m]] - prio_head[msg_prio[m]] >= PRIO_QUEUE)
        stop_run("priority queue of the testbench overflowed");
      prio_queue[msg_prio[m]][prio_tail[msg_prio[m]] % PRIO_QUEUE] = m;
      prio_tail[msg_prio[m]] = prio_tail[msg_prio[m]] + 1;
    end
    if (queue_packet[slot] >= 0) begin
      if (queue_index[slot] < 0)
        packet_first[queue_packet[slot]] = d;
      if (queue_last[slot])
        packet_done[queue_packet[slot]] = d;
    end
  endtask

  // CORE MODEL
  task automatic core_step(int c, int d);
    int g;
    int kind;
    int k;
    int choice;
    bit release_driven;

    next_req_valid[c] = 0;
    next_pop[c] = 0;
    next_rel_valid[c] = 0;

    // Inputs during reset are not taken, so the run with reset_junk drives random transfers there.
    if (d >= reset_start && d < reset_end) begin
      if (reset_junk) begin
        next_req_valid[c] = model_random(2);
        next_req_ctx[2*c +: 2] = 2'(model_random(4));
        next_pop[c] = model_random(2);
        next_pop_ctx[2*c +: 2] = 2'(model_random(4));
        next_rel_valid[c] = model_random(2);
        next_rel_ctx[2*c +: 2] = 2'(model_random(4));
        pop_sent[c][d % 8] = next_pop[c];
        pop_allowed_pipe[c][d % 8] = 0;
        pop_ctx_pipe[c][d % 8] = 4 * c + model_random(4);
      end
      return;
    end

    // first cycle after reset: a pop, a release and a read request that must find nothing
    if (d == reset_end) begin
      next_req_valid[c] = 1;
      next_req_ctx[2*c +: 2] = 2'(model_random(4));
      request_ctx[c] = -1;
      next_pop[c] = 1;
      k = model_random(4);
      next_pop_ctx[2*c +: 2] = 2'(k);
      pop_sent[c][d % 8] = 1;
      pop_allowed_pipe[c][d % 8] = 0;
      pop_ctx_pipe[c][d % 8] = 4 * c + k;
      pop_msg_pipe[c][d % 8] = -1;
      next_rel_valid[c] = 1;
      next_rel_ctx[2*c +: 2] = 2'(model_random(4));
      return;
    end

    // scheduled releases
    for (int i = 0; i < 4; i++) begin
      g = 4 * c + i;
      if (ctx_busy[g] && !ctx_release_queued[g] && ctx_release_due[g] <= d) begin
        ctx_release_queued[g] = 1;
        push_release(c, g, 0);
      end
    end

    // held contexts named by a burst
    if (burst_release > 0)
      for (int i = 0; i < 4 && burst_release > 0; i++) begin
        g = 4 * c + i;
        if (ctx_busy[g] && ctx_plan[g] == PLAN_HOLD && ctx_read[g] == READ_NONE && !ctx_release_queued[g]) begin
          burst_release = burst_release - 1;
          if (burst_with_read) begin
            ctx_plan[g] = PLAN_READ;
            ctx_read[g] = READ_QUEUED;
            push_read(c, g, REQ_FIRST);
          end else begin
            ctx_release_queued[g] = 1;
            push_release(c, g, 0);
          end
        end
      end

    // release port
    release_driven = 0;
    if (double_ctx[c] >= 0 && double_cycle[c] == d) begin
      next_rel_valid[c] = 1;
      next_rel_ctx[2*c +: 2] = 2'(double_ctx[c] % 4);
      release_driven = 1;
      double_ctx[c] = -1;
    end
    if (double_ctx[c] >= 0 && double_cycle[c] < d)
      double_ctx[c] = -1;
    while (!release_driven && release_head[c] != release_tail[c]) begin
      g = release_fifo_ctx[c][release_head[c] % 16];
      kind = release_fifo_kind[c][release_head[c] % 16];
      release_head[c] = release_head[c] + 1;
      if (kind == 1) begin
        if (!ctx_ever[g]) begin
          next_rel_valid[c] = 1;
          next_rel_ctx[2*c +: 2] = 2'(g % 4);
          release_driven = 1;
        end
      end else if (ctx_busy[g]) begin
        next_rel_valid[c] = 1;
        next_rel_ctx[2*c +: 2] = 2'(g % 4);
        release_driven = 1;
        release_context(c, g, d);
      end
    end
    if (!release_driven && c == free_core && free_release_percent > 0 && model_random(100) < free_release_percent) begin
      k = model_random(4);
      if (!ctx_ever[4 * c + k]) begin
        next_rel_valid[c] = 1;
        next_rel_ctx[2*c +: 2] = 2'(k);
        release_driven = 1;
      end
    end

    // read request port
    if (request_ctx[c] >= 0 && !request_current(request_ctx[c], request_kind[c], request_msg[c]))
      request_ctx[c] = -1;
    if (request_ctx[c] < 0 && !read_gate && model_random(100) < request_percent) begin
      while (request_ctx[c] < 0 && read_head[c] != read_tail[c]) begin
        g = read_fifo_ctx[c][read_head[c] % 16];
        kind = read_fifo_kind[c][read_head[c] % 16];
        if (!request_current(g, kind, read_fifo_msg[c][read_head[c] % 16])) begin
          read_head[c] = read_head[c] + 1;
        end else if (kind == REQ_FIRST && ctx_plan[g] == PLAN_WITH_REQ) begin
          // the release goes out with the request, so it needs the release port
          if (!release_driven) begin
            read_head[c] = read_head[c] + 1;
            request_ctx[c] = g;
            request_kind[c] = kind;
            request_msg[c] = ctx_msg[g];
            next_rel_valid[c] = 1;
            next_rel_ctx[2*c +: 2] = 2'(g % 4);
            release_driven = 1;
            release_context(c, g, d);
          end
          break;
        end else begin
          read_head[c] = read_head[c] + 1;
          request_ctx[c] = g;
          request_kind[c] = kind;
          request_msg[c] = read_fifo_msg[c][(read_head[c] - 1) % 16];
        end
      end
      if (request_ctx[c] < 0 && c == free_core && free_read_percent > 0 && model_random(100) < free_read_percent) begin
        k = model_random(4);
        if (!ctx_ever[4 * c + k]) begin
          request_ctx[c] = 4 * c + k;
          request_kind[c] = REQ_FREE;
          request_msg[c] = -1;
        end
      end
    end
    if (request_ctx[c] >= 0) begin
      next_req_valid[c] = 1;
      next_req_ctx[2*c +: 2] = 2'(request_ctx[c] % 4);
    end else begin
      next_req_ctx[2*c +: 2] = 2'(model_random(4));
    end

    // pop port
    pop_sent[c][d % 8] = 0;
    if (bad_pop_percent > 0 && model_random(100) < bad_pop_percent) begin
      k = model_random(4);
      g = 4 * c + k;
      // a released context may still be read until its release reaches the bank, so it is left out
      if ((!ctx_ever[g] || (ctx_busy[g] && ctx_read[g] != READ_ACTIVE)) && !(next_rel_valid[c] && next_rel_ctx[2*c +: 2] == 2'(k))) begin
        next_pop[c] = 1;
        next_pop_ctx[2*c +: 2] = 2'(k);
        pop_sent[c][d % 8] = 1;
        pop_allowed_pipe[c][d % 8] = 0;
        pop_ctx_pipe[c][d % 8] = g;
        pop_msg_pipe[c][d % 8] = -1;
      end
    end else if (active_count[c] > 0 && model_random(100) < pop_percent) begin
      choice = pop_turn[c] % active_count[c];
      pop_turn[c] = pop_turn[c] + 1;
      g = active_ctx[c][choice];
      next_pop[c] = 1;
      next_pop_ctx[2*c +: 2] = 2'(g % 4);
      pop_sent[c][d % 8] = 1;
      pop_allowed_pipe[c][d % 8] = 1;
      pop_ctx_pipe[c][d % 8] = g;
      pop_msg_pipe[c][d % 8] = ctx_msg[g];
    end
    if (!next_pop[c])
      next_pop_ctx[2*c +: 2] = 2'(model_random(4));
    if (!next_rel_valid[c])
      next_rel_ctx[2*c +: 2] = 2'(model_random(4));
  endtask

  task automatic release_context(int c, int g, int d);
    ctx_busy[g] = 0;
    ctx_release_cycle[g] = d;
    ctx_release_due[g] = NEVER;
    if (ctx_read[g] == READ_ACTIVE) begin
      cancels = cancels + 1;
      if (active_count[c] > 1)
        cancels_beside_read = cancels_beside_read + 1;
      retire_record(c, ctx_record[g], d);
      remove_active(c, g);
      read_event[c] = d;
    end
    ctx_read[g] = READ_NONE;
    if (ctx_double_release[g]) begin
      double_ctx[c] = g;
      double_cycle[c] = d + 1 + model_random(2);
    end
  endtask

  // ONE CLOCK EDGE
  always @(posedge clk) begin
    int seen;
    int d;
    seen = cycle;
    d = cycle + 1;

    observe(seen);
    for (int c = 0; c < 4; c++)
      ready_log[c] = {ready_log[c][1:0], core_rd_req_ready[c]};

    if (reset_request > 0) begin
      reset_start = d;
      reset_end = d + reset_request;
      reset_request = 0;
      reset_count = reset_count + 1;
      models_reset(d);
    end
    next_rst_n = !(d >= reset_start && d < reset_end);

    if (traffic_on && d >= reset_end && queue_tail - queue_head < 48)
      void'(random_message());
    router_step(d);
    for (int c = 0; c < 4; c++) begin
      core_step(c, d);
      releases_sent = releases_sent + (next_rel_valid[c] ? 1 : 0);
    end
    if (burst_release > 0 && !(d >= reset_start && d <= reset_end))
      burst_release = 0;

    if (seen - last_progress > 4000)
      stop_run("no progress for 4000 cycles");
    if (seen > max_cycles)
      stop_run($sformatf("test %s still running after %0d cycles", test_name, max_cycles));

    cycle = d;
    rst_n <= next_rst_n;
    rtr_in_valid <= next_rtr_valid;
    rtr_in_flit <= next_rtr_flit;
    core_rd_req_valid <= next_req_valid;
    core_rd_req_ctx <= next_req_ctx;
    core_rd_pop <= next_pop;
    core_rd_pop_ctx <= next_pop_ctx;
    core_rel_valid <= next_rel_valid;
    core_rel_ctx <= next_rel_ctx;
  end

  // SEQUENCE HELPERS, ALL AT THE FALLING EDGE
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit bench_idle();
    if (queue_head != queue_tail || message_count != launched_total + lost_total)
      return 0;
    for (int g = 0; g < 16; g++)
      if (ctx_busy[g])
        return 0;
    for (int c = 0; c < 4; c++) begin
      if (request_ctx[c] >= 0 || release_head[c] != release_tail[c] || double_ctx[c] >= 0)
        return 0;
      for (int i = 0; i < 8; i++)
        if (pop_sent[c][i])
          return 0;
    end
    return 1;
  endfunction

  task automatic wait_idle(int limit, string what);
    int start;
    start = cycle;
    while (!bench_idle()) begin
      if (cycle - start > limit)
        stop_run($sformatf("%s: traffic did not drain within %0d cycles", what, limit));
      @(negedge clk);
    end
  endtask

  task automatic wait_launched(int m, int limit);
    int start;
    start = cycle;
    while (msg_state[m] != 2) begin
      if (cycle - start > limit)
        stop_run($sformatf("message %0d (priority %0d, length %0d) not launched within %0d cycles", m, msg_prio[m], msg_len[m], limit));
      @(negedge clk);
    end
  endtask

  // Waits until the ingress holds back: no credit for 30 cycles while flits wait.
  task automatic wait_stalled(int limit, string what);
    int start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 30) begin
      @(negedge clk);
      if (router_credits == 0 && queue_head != queue_tail && !rtr_in_credit)
        quiet = quiet + 1;
      else
        quiet = 0;
      if (cycle - start > limit)
        stop_run($sformatf("%s: the ingress never held back within %0d cycles", what, limit));
    end
  endtask

  task automatic reset_dut(int length);
    reset_request = length;
    @(negedge clk);
    while (cycle < reset_end)
      @(negedge clk);
  endtask

  task automatic set_traffic(int w0, int w1, int w2, int w3, int len_min, int len_max, int l0_percent);
    traffic_weight[0] = w0;
    traffic_weight[1] = w1;
    traffic_weight[2] = w2;
    traffic_weight[3] = w3;
    traffic_len_min = len_min;
    traffic_len_max = len_max;
    traffic_l0_percent = l0_percent;
  endtask

  task automatic set_plans(int read, int noread, int cancel, int hold, int with_request);
    plan_weight[PLAN_READ] = read;
    plan_weight[PLAN_NOREAD] = noread;
    plan_weight[PLAN_CANCEL] = cancel;
    plan_weight[PLAN_HOLD] = hold;
    plan_weight[PLAN_WITH_REQ] = with_request;
  endtask

  task automatic set_core_enable(logic [3:0] mask, logic [59:0] upper);
    add_write(12'h200, {upper, mask}, 52'h0);
    push_config(0);
  endtask

  task automatic set_age_limit(int limit, logic [55:0] upper);
    add_write(12'h201, {upper, 8'(limit)}, 52'h0);
    push_config(0);
  endtask

  // Stops the traffic, lets every context finish and checks that all 8 credits are back.
  task automatic drain(string what);
    traffic_on = 0;
    drain_mode = 1;
    router_gap_percent = 0;
    read_gate = 0;
    burst_with_read = 1;
    burst_release = 16;
    wait_cycles(2);
    wait_idle(20000, what);
    wait_cycles(40);
    if (router_credits != 8)
      fail($sformatf("%s: router holds %0d credits after the traffic drained, expected 8", what, router_credits));
    drain_mode = 0;
  endtask

  // Fills bank p to its 256 slots: 16 held contexts and 16 queued messages of 15 flits. A leaked
  // slot or credit stops the last header. A 33rd message must then wait until contexts free.
  task automatic capacity_check(int p);
    int m;
    int last;
    int start;
    int launched;
    second_read_percent = 0;
    double_release_percent = 0;
    bad_pop_percent = 0;
    release_delay_min = 0;
    release_delay_max = 0;
    pop_percent = 100;
    request_percent = 100;
    set_plans(0, 0, 0, 1, 0);
    launched = launched_count[p];
    for (int i = 0; i < 32; i++)
      m = make_message(p, 15, handler_set[sequence_random(64)], sequence_random(64), i < 16 ? PLAN_HOLD : PLAN_READ, 0);
    start = cycle;
    while (!(queue_head == queue_tail && router_credits == 8 && launched_count[p] - launched >= 16)) begin
      if (cycle - start > 3000)
        stop_run($sformatf("bank %0d did not take 32 messages of 15 flits: a slot or a credit was lost", p));
      @(negedge clk);
    end
    last = make_message(p, 0, handler_set[sequence_random(64)], sequence_random(64), PLAN_READ, 0);
    wait_cycles(120);
    if (msg_left_cycle[last] != NEVER || router_credits != 7)
      fail($sformatf("bank %0d: a 33rd message passed the ingress with 16 launched and 16 queued", p));
    set_plans(1, 0, 0, 0, 0);
    burst_with_read = capacity_read;
    burst_release = 16;
    wait_launched(last, 3000);
    drain($sformatf("capacity check of bank %0d", p));
  endtask

  // Every context must take a launch again once the traffic has drained.
  task automatic context_check();
    int first;
    int m;
    l0_noread = 0;
    first = message_count;
    for (int i = 0; i < 16; i++)
      m = make_message(i % 4, i % 3, handler_set[sequence_random(64)], sequence_random(64), PLAN_HOLD, 0);
    for (int i = 0; i < 16; i++)
      wait_launched(first + i, 1000);
    for (int g = 0; g < 16; g++)
      if (!ctx_busy[g])
        fail($sformatf("context %0d.%0d took no launch with 16 messages waiting", g / 4, g % 4));
    drain("context check");
  endtask

  task automatic print_rate(string name);
    int value;
    value = (measure_flits * 1000 + measure_cycles / 2) / measure_cycles;
    $display("FIGURE %s %0d", name, value);
  endtask

  task automatic measure(int warm_up, int window);
    wait_cycles(warm_up);
    measure_cycles = 0;
    measure_flits = 0;
    measure_launches = 0;
    measure_on = 1;
    wait_cycles(window);
    measure_on = 0;
  endtask

  // TESTS
  task automatic test_workload();
    set_traffic(1, 1, 1, 1, 1, 1, 0);
    set_plans(1, 0, 0, 0, 0);
    traffic_on = 1;
    measure(1000, 6000);
    print_rate("link_flits_per_kcycle");
    $display("FIGURE dispatches_per_kcycle %0d", (measure_launches * 1000 + measure_cycles / 2) / measure_cycles);
  endtask

  task automatic test_single(int prio, int len, string name);
    set_traffic(prio == 0, prio == 1, prio == 2, prio == 3, len, len, 0);
    set_plans(1, 0, 0, 0, 0);
    l0_noread = 1;
    traffic_on = 1;
    measure(600, 4000);
    print_rate(name);
  endtask

  // Isolated messages of every length and priority
  task automatic test_latency();
    int m;
    int count;
    set_plans(1, 0, 0, 0, 0);
    latency_max = 0;
    count = 64;
    wait_cycles(120);
    for (int i = 0; i < count; i++) begin
      m = make_message(i % 4, i / 4, handler_set[sequence_random(64)], sequence_random(64), -1, 0);
      wait_launched(m, 200);
      wait_idle(400, "latency");
      wait_cycles(12);
    end
    if (latency_max > 12)
      fail($sformatf("launch latency reached %0d cycles, beyond 12", latency_max));
    $display("FIGURE launch_latency_max_cycles %0d", latency_max);
  endtask

  // Release bursts of unread 15-flit messages while all 256 slots of the bank are taken
  task automatic test_release_burst();
    int sizes [12] = '{16, 1, 3, 16, 8, 2, 16, 5, 12, 4, 16, 7};
    int rounds;
    set_traffic(0, 1, 0, 0, 15, 15, 0);
    set_plans(0, 0, 0, 1, 0);
    traffic_on = 1;
    rounds = 36;
    for (int round = 0; round < rounds; round++) begin
      wait_stalled(3000, "release burst");
      burst_with_read = (round % 4 == 3);
      burst_release = sizes[round % 12];
      wait_cycles(2 + sequence_random(20));
    end
    capacity_banks = 4'b1010;
  endtask

  // Cancel at each flit position, with the next read in the same bank and in another
  task automatic test_cancel();
    int positions [12] = '{0, 1, 2, 3, 4, 6, 7, 8, 10, 12, 13, 14};
    int first;
    int second;
    int third;
    int rounds;
    rounds = 28;
    for (int round = 0; round < rounds; round++) begin
      set_core_enable(4'(1 << (round % 4)), 60'h0);
      wait_cycles(30);
      read_gate = 1;
      if (round < 24)
        first = make_message(0, 15, handler_set[sequence_random(64)], sequence_random(64), PLAN_CANCEL, positions[round % 12]);
      else
        first = make_message(0, 15, handler_set[sequence_random(64)], sequence_random(64), PLAN_WITH_REQ, 0);
      second = make_message(round % 2, 15, handler_set[sequence_random(64)], sequence_random(64), PLAN_READ, 0);
      third = make_message(1 - round % 2, 15, handler_set[sequence_random(64)], sequence_random(64), PLAN_READ, 0);
      wait_launched(first, 600);
      wait_launched(second, 600);
      wait_launched(third, 600);
      read_gate = 0;
      wait_idle(1000, "cancel");
    end
    set_core_enable(4'b1111, 60'h0);

    // mixed cancels on every core
    set_traffic(1, 1, 1, 1, 0, 15, 10);
    set_plans(4, 1, 4, 0, 1);
    release_delay_max = 3;
    traffic_on = 1;
    wait_cycles(6000);
    capacity_banks = 4'b0011;
  endtask

  // Tile reset in mid-traffic at the minimum length
  task automatic test_reset();
    int m;
    int resets;
    set_traffic(1, 1, 1, 1, 0, 15, 10);
    set_plans(4, 1, 2, 0, 1);
    release_delay_max = 6;
    reset_junk = 1;
    traffic_on = 1;
    wait_cycles(400);
    set_core_enable(4'b1011, 60'h0);
    set_age_limit(3, 56'h0);
    wait_cycles(300);
    reset_dut(4);

    resets = 10;
    for (int i = 0; i < resets; i++) begin
      wait_cycles(100 + sequence_random(500));
      if (i % 4 == 1) begin
        // cut a 15-flit message
        traffic_on = 0;
        m = make_message(2, 15, handler_set[3], 5, -1, 0);
        while (msg_state[m] == 0)
          @(negedge clk);
        wait_cycles(1 + i % 7);
        traffic_on = 1;
      end else if (i % 4 == 3) begin
        // cut a configuration packet that writes only spare and ignored addresses
        traffic_on = 0;
        add_write(12'h204, 64'h1234, 52'h0);
        add_write(12'h205, 64'h5678, 52'h0);
        add_write(12'h3ff, 64'hffff, 52'h0);
        add_write(12'h206, 64'h9abc, 52'h0);
        add_write(12'h207, 64'hdef0, 52'h0);
        push_config(1);
        while (packet_first[packet_count - 1] == NEVER)
          @(negedge clk);
        wait_cycles(i % 5);
        traffic_on = 1;
      end
      reset_dut(4);
    end
    wait_cycles(500);
    reset_junk = 0;
    capacity_banks = 4'b0100;
  endtask

  // Stale commands, second reads and empty reads, with core 3 left free
  task automatic test_stale();
    set_core_enable(4'b0111, 60'h0);
    set_traffic(1, 1, 1, 1, 0, 15, 25);
    set_plans(5, 2, 1, 0, 0);
    second_read_percent = 30;
    double_release_percent = 30;
    release_delay_max = 4;
    bad_pop_percent = 10;
    free_core = 3;
    free_read_percent = 30;
    free_release_percent = 20;
    traffic_on = 1;
    wait_cycles(8000);
    free_read_percent = 0;
    free_release_percent = 0;
    wait_cycles(20);
    free_core = -1;
    set_core_enable(4'b1111, 60'h0);
    wait_cycles(1000);
    capacity_banks = 4'b0101;
  endtask

  // Configuration packets in mid-traffic
  task automatic test_config();
    int m;
    int handler;
    int generations;
    set_traffic(1, 1, 1, 1, 0, 3, 10);
    set_plans(1, 0, 0, 0, 0);
    traffic_on = 1;
    wait_cycles(300);

    // handler table rewrites, the last followed at once by a message that must see it
    generations = 4;
    for (int generation = 1; generation <= generations; generation++) begin
      for (int i = 0; i < 15; i++) begin
        handler = handler_set[(generation * 13 + i * 3) % 64];
        add_write(handler, entry_value(handler, generation), 52'h0);
      end
      m = make_message(generation % 4, generation, handler, 7, -1, 0);
      wait_cycles(250);
    end

    // ignored and spare addresses leave the table alone
    add_write(12'h202, 64'hdead_beef_0000_0001, 52'h0);
    add_write(12'h203, 64'hdead_beef_0000_0002, 52'h0);
    add_write(12'h204, 64'hdead_beef_0000_0003, 52'h0);
    add_write(12'h207, 64'hdead_beef_0000_0004, 52'h0);
    add_write(12'h208, 64'hdead_beef_0000_0005, 52'h0);
    add_write(12'h3ff, 64'hdead_beef_0000_0006, 52'h0);
    add_write(12'h400 | handler_set[1], 64'hdead_beef_0000_0007, 52'h0);
    add_write(12'h800 | handler_set[2], 64'hdead_beef_0000_0008, 52'h0);
    add_write(12'hc00 | handler_set[3], 64'hdead_beef_0000_0009, 52'h0);
    add_write(12'h600 | handler_set[40], 64'hdead_beef_0000_000a, 52'h0);
    add_write(12'hfff, 64'hdead_beef_0000_000b, 52'h0);
    add_write(handler_set[5], entry_value(handler_set[5], 9), 52'hf_ffff_ffff_ffff);
    push_config(1);
    push_config(1);
    for (int i = 1; i <= 5; i++)
      m = make_message(i % 4, 1, handler_set[i == 4 ? 40 : i], 9, -1, 0);
    wait_cycles(400);

    // core_enable restricts the picker
    set_core_enable(4'b0110, 60'hfff_ffff_ffff_ffff);
    wait_cycles(600);
    set_core_enable(4'b1000, 60'h0);
    wait_cycles(600);
    set_core_enable(4'b1111, 60'h0);
    wait_cycles(200);

    // aging with busy contexts and a flood of priority 0
    set_traffic(8, 0, 0, 2, 1, 1, 0);
    release_delay_min = 40;
    release_delay_max = 60;
    set_age_limit(3, 56'hff_ffff_ffff_ffff);
    wait_cycles(1500);
    set_age_limit(8, 56'h0);
    wait_cycles(1000);
    release_delay_min = 0;
    release_delay_max = 0;
  endtask

  // Releases the context that holds message m at the next edge.
  task automatic release_message(int m);
    for (int g = 0; g < 16; g++)
      if (ctx_busy[g] && ctx_msg[g] == m)
        ctx_release_due[g] = cycle;
  endtask

  task automatic wait_read_active(int m, int limit);
    int start;
    bit active;
    start = cycle;
    do begin
      @(negedge clk);
      active = 0;
      for (int g = 0; g < 16; g++)
        if (ctx_busy[g] && ctx_msg[g] == m && ctx_read[g] == READ_ACTIVE)
          active = 1;
      if (cycle - start > limit)
        stop_run($sformatf("read of message %0d not taken within %0d cycles", m, limit));
    end while (!active);
  endtask

  // Two or three reads of one core in bank 0. The second read takes the second record of the engine
  // and is released while it waits with flits buffered, waits with nothing fetched, has fetched
  // every flit, or is being popped with a third read waiting in the first record. Pops are held
  // back while the release is made, so the buffer contents are known.
  task automatic second_read_cancels();
    int first;
    int second;
    int third;
    int kind;
    int handler;
    for (int round = 0; round < 24; round++) begin
      set_core_enable(4'(1 << (round % 4)), 60'h0);
      wait_cycles(30);
      kind = (round / 4) % 6;
      handler = handler_set[sequence_random(64)];
      read_gate = 1;
      case (kind)
        0: begin
          // waiting, two flits buffered behind two of the first read
          first = make_message(0, 2, handler, 11, PLAN_READ, 0);
          second = make_message(0, 13, handler, 12, PLAN_READ, 0);
        end
        1: begin
          // waiting, nothing fetched while the first read fills the buffer
          first = make_message(0, 15, handler, 13, PLAN_READ, 0);
          second = make_message(0, 14, handler, 14, PLAN_READ, 0);
        end
        2: begin
          // every flit fetched, none popped
          first = make_message(0, 1, handler, 15, PLAN_READ, 0);
          second = make_message(0, 3, handler, 16, PLAN_READ, 0);
        end
        default: begin
          // being popped past its first slot, with a third read in the first record
          first = make_message(0, 1 + round % 3, handler, 17, PLAN_READ, 0);
          second = make_message(0, (kind == 3) ? 15 : 13, handler, 18, PLAN_CANCEL, 3 + 2 * (kind - 3) + round % 2);
          third = make_message(0, 5 + round % 4, handler, 19, PLAN_READ, 0);
        end
      endcase
      wait_launched(first, 600);
      wait_launched(second, 600);
      if (kind < 3) begin
        pop_percent = 0;
        read_gate = 0;
        wait_read_active(second, 200);
        wait_cycles(30);
        release_message(second);
        wait_cycles(20);
        pop_percent = 100;
      end else begin
        wait_launched(third, 600);
        read_gate = 0;
      end
      wait_idle(1000, "second read cancel");
    end
    set_core_enable(4'b1111, 60'h0);
    drain("second read cancels");
  endtask

  // Every context holds a long message of one bank. Each core reads one while held contexts are
  // released unread, so the four engines and the walker free slots of the bank in the same cycles.
  task automatic shared_frees();
    int first;
    for (int round = 0; round < 8; round++) begin
      read_gate = 1;
      first = message_count;
      for (int i = 0; i < 16; i++)
        void'(make_message(round % 4, i < 4 ? 7 + sequence_random(9) : 15, handler_set[sequence_random(64)], sequence_random(64), i < 4 ? PLAN_READ : PLAN_HOLD, 0));
      for (int i = 0; i < 16; i++)
        wait_launched(first + i, 2000);
      burst_with_read = 0;
      burst_release = 4 + sequence_random(5);
      read_gate = 0;
      wait_cycles(60 + sequence_random(20));
      burst_with_read = round % 2;
      burst_release = 16;
      wait_idle(3000, "slot frees from every port");
    end
    drain("slot frees from every port");
  endtask

  // Held long messages keep the low slots of bank p taken while short messages come and go on the
  // other contexts, so headers take the lowest free slot among slots freed out of order.
  task automatic scattered_slots(int p);
    int first;
    int held;
    for (int round = 0; round < 4; round++) begin
      held = 11 + round % 3;
      first = message_count;
      for (int i = 0; i < held; i++)
        void'(make_message(p, 13 + sequence_random(3), handler_set[sequence_random(64)], sequence_random(64), PLAN_HOLD, 0));
      for (int i = 0; i < held; i++)
        wait_launched(first + i, 2000);
      set_traffic(p == 0, p == 1, p == 2, p == 3, 1, 6, 0);
      set_plans(2, 2, 0, 0, 0);
      release_delay_min = 0;
      release_delay_max = 40;
      traffic_on = 1;
      wait_cycles(800);
      traffic_on = 0;
      drain("scattered slots");
    end
    release_delay_max = 0;
  endtask

  // Reads and releases of messages still being received, with gaps in the router traffic
  task automatic slow_link();
    set_traffic(1, 1, 1, 1, 6, 15, 5);
    set_plans(4, 2, 2, 0, 1);
    release_delay_min = 0;
    release_delay_max = 2;
    router_gap_percent = 60;
    traffic_on = 1;
    wait_cycles(3000);
    traffic_on = 0;
    drain("slow link");
    release_delay_max = 0;
  endtask

  // Waits, at most limit cycles, for a falling edge after which every core shows ready in the next
  // two cycles. That needs the 1100 pattern in phase on all cores, which a reset gives.
  task automatic wait_ready_phase(int limit, output bit aligned);
    int start;
    start = cycle;
    do begin
      @(negedge clk);
      aligned = 1;
      for (int c = 0; c < 4; c++)
        if (core_rd_req_ready[c] || ready_log[c][1:0] != 2'b10)
          aligned = 0;
    end while (!aligned && cycle - start < limit);
  endtask

  // All four cores read and release contexts of one bank in the same cycles, so that a bank queue
  // takes up to 8 commands a cycle. Each core sends one release a cycle and reads the same context
  // with it while ready lets it. Every epoch starts with a reset, which puts the ready patterns of
  // the cores in phase, and fills all 16 contexts before the cores start. Traffic then keeps the
  // contexts coming back while the cores release them in pulses.
  task automatic command_bursts();
    int epochs;
    int p;
    int first;
    int len;
    int aligned_epochs;
    bit aligned;
    epochs = 16;
    aligned_epochs = 0;
    for (int epoch = 0; epoch < epochs; epoch++) begin
      p = epoch % 4;
      if (epoch > 0)
        reset_dut(4 + sequence_random(3));

      // every context of bank p, the first two of each core read in the same cycles on all cores
      read_gate = 1;
      first = message_count;
      for (int i = 0; i < 16; i++) begin
        len = (i < 8 || sequence_random(10) != 0) ? 1 + sequence_random(7) : 0;
        void'(make_message(p, len, handler_set[sequence_random(64)], sequence_random(64), PLAN_WITH_REQ, 0));
      end
      for (int i = 0; i < 16; i++)
        wait_launched(first + i, 2000);
      wait_ready_phase(8, aligned);
      aligned_epochs = aligned_epochs + aligned;
      read_gate = 0;
      wait_cycles(2);
      read_gate = 1;
      wait_cycles(2 + sequence_random(24));

      // pulses of one cycle while the traffic refills the contexts
      set_traffic(p == 0 ? 18 : 1, p == 1 ? 18 : 1, p == 2 ? 18 : 1, p == 3 ? 18 : 1, 1, 4, 5);
      set_plans(1, 1, 0, 0, 12);
      traffic_on = 1;
      for (int pulse = 0; pulse < 100; pulse++) begin
        read_gate = 0;
        wait_cycles(1);
        read_gate = 1;
        wait_cycles(4 + sequence_random(14));
      end
      traffic_on = 0;
      read_gate = 0;
      wait_idle(3000, "command pulses");
    end
    $display("command bursts: %0d epochs, %0d with the cores in phase", epochs, aligned_epochs);
    drain("command bursts");
  endtask

  // Contention for the command queues, the read records, the slot frees and the writer, then every
  // bank filled to its last slot with all of its messages read
  task automatic test_contention();
    command_bursts();
    second_read_cancels();
    shared_frees();
    slow_link();
    scattered_slots(0);
    scattered_slots(2);
    capacity_read = 1;
    capacity_banks = 4'b1111;
  endtask

  // Long random traffic with every kind of core behaviour
  task automatic test_mixed();
    int bursts;
    set_traffic(3, 2, 2, 1, 0, 15, 15);
    set_plans(10, 3, 3, 2, 1);
    second_read_percent = 5;
    double_release_percent = 5;
    release_delay_max = 20;
    pop_percent = 80;
    request_percent = 90;
    bad_pop_percent = 3;
    router_gap_percent = 10;
    traffic_on = 1;
    bursts = 30;
    for (int i = 0; i < bursts; i++) begin
      wait_cycles(600);
      burst_with_read = i % 2;
      burst_release = 16;
    end
    capacity_banks = 4'b1111;
  endtask

  // A stream of priorities 0 and 1 with one message of priority 3 among them, at age_limit 1. The
  // cores hold each context 20 to 40 cycles after its last flit, so contexts limit the launches
  // and every head waits at the arbiter. Then age_limit 2 with all four priorities to slow cores.
  task automatic test_aging();
    int late;
    int m;
    for (int h = 0; h < 512; h++)
      add_write(h, entry_value(h, 0), 52'h0);
    push_config(0);
    set_age_limit(1, 56'h0);
    set_plans(1, 0, 0, 0, 0);
    release_delay_min = 19;
    release_delay_max = 39;
    for (int i = 0; i < 400; i++) begin
      if (i == 40)
        late = make_message(3, 0, sequence_random(511), sequence_random(64), -1, 0);
      m = make_message(i % 2, sequence_random(2), sequence_random(511), sequence_random(64), -1, 0);
    end
    wait_launched(late, 6000);
    $display("aging: message %0d of priority 3, header in cycle %0d, credit in cycle %0d, launched in cycle %0d",
             late, msg_header_cycle[late], msg_left_cycle[late], msg_launch_cycle[late]);
    wait_idle(6000, "aging at age_limit 1");

    set_age_limit(2, 56'h0);
    set_traffic(1, 1, 1, 1, 0, 3, 10);
    release_delay_min = 20;
    release_delay_max = 60;
    pop_percent = 50;
    request_percent = 50;
    traffic_on = 1;
    wait_cycles(8000);
    traffic_on = 0;
    wait_idle(6000, "aging at age_limit 2");
    release_delay_min = 0;
    release_delay_max = 0;
    pop_percent = 100;
    request_percent = 100;
    set_age_limit(8, 56'h0);
  endtask

  // Waits, at most limit cycles, for count messages of bank p from message first on.
  task automatic wait_bank_launches(int p, int first, int count, int limit, string what);
    int start;
    int launched;
    start = cycle;
    do begin
      launched = 0;
      for (int m = first; m < message_count; m++)
        if (msg_prio[m] == p && msg_state[m] == 2)
          launched = launched + 1;
      if (launched < count && cycle - start > limit)
        stop_run($sformatf("%s: %0d of %0d messages of priority %0d launched in %0d cycles, %0d flits not credited, the MDU stopped taking flits",
                           what, launched, count, p, limit, 8 - router_credits));
      if (launched < count)
        @(negedge clk);
    end while (launched < count);
  endtask

  // A write of 0 to core_enable is ignored. The 17 messages of bank 0 behind it are launched, one
  // more than its message credits, and the write of 4'hF behind them is taken. A mask of 4'b0100
  // then stays in force through a write of 0 with junk in the upper bits.
  task automatic test_enable_zero();
    int first;
    set_plans(1, 0, 0, 0, 0);
    set_core_enable(4'b0000, 60'h0);
    first = message_count;
    for (int i = 0; i < 17; i++)
      void'(make_message(0, 0, handler_set[sequence_random(64)], sequence_random(64), -1, 0));
    set_core_enable(4'b1111, 60'h0);
    wait_bank_launches(0, first, 17, 2000, "core_enable written to 0");
    wait_idle(2000, "core_enable written to 0");

    set_core_enable(4'b0100, 60'h0);
    set_core_enable(4'b0000, 60'hfff_ffff_ffff_fff0);
    first = message_count;
    for (int i = 0; i < 12; i++)
      void'(make_message(i % 4, i % 3, handler_set[sequence_random(64)], sequence_random(64), -1, 0));
    for (int p = 0; p < 4; p++)
      wait_bank_launches(p, first, 3, 2000, "core_enable written to 0 over 4'b0100");
    wait_idle(2000, "core_enable written to 0 over 4'b0100");
    set_core_enable(4'b1111, 60'h0);
  endtask

  // SETUP
  task automatic clear_state();
    errors = 0;
    cycle = 0;
    last_progress = 0;
    max_cycles = 120000;
    reset_request = 0;
    reset_start = 0;
    reset_end = 4;
    traffic_on = 0;
    router_gap_percent = 0;
    second_read_percent = 0;
    double_release_percent = 0;
    release_delay_min = 0;
    release_delay_max = 0;
    pop_percent = 100;
    request_percent = 100;
    bad_pop_percent = 0;
    free_read_percent = 0;
    free_release_percent = 0;
    free_core = -1;
    l0_noread = 0;
    read_gate = 0;
    reset_junk = 0;
    drain_mode = 0;
    capacity_read = 0;
    burst_release = 0;
    burst_with_read = 0;
    message_count = 0;
    launched_total = 0;
    lost_total = 0;
    queue_head = 0;
    queue_tail = 0;
    packet_count = 0;
    config_size = 0;
    enable_count = 0;
    age_count = 0;
    measure_on = 0;
    latency_max = 0;
    flits_checked = 0;
    reads_accepted = 0;
    releases_sent = 0;
    reset_count = 0;
    cancels = 0;
    cancels_beside_read = 0;
    ready_checks = 0;
    for (int h = 0; h < 512; h++)
      table_count[h] = 0;
    for (int i = 0; i < 64; i++)
      handler_set[i] = i * 8 + i % 7;
    handler_set[31] = 255;
    handler_set[32] = 256;
    handler_set[63] = 510;
    set_traffic(1, 1, 1, 1, 1, 1, 0);
    set_plans(1, 0, 0, 0, 0);
    models_reset(0);
  endtask

  initial begin
    int bank;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", model_seed))
      model_seed = 1;
    model_seed = model_seed * 32'h9e37_79b9 + 32'h1234_5677;
    sequence_seed = model_seed ^ 32'h6a09_e667;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;

    clear_state();
    rst_n = 0;
    rtr_in_valid = 0;
    rtr_in_flit = '0;
    core_rd_req_valid = 0;
    core_rd_req_ctx = 0;
    core_rd_pop = 0;
    core_rd_pop_ctx = 0;
    core_rel_valid = 0;
    core_rel_ctx = 0;
    scan_en = 0;
    scan_in = 0;
    clk = 0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    @(negedge clk);
    while (cycle < reset_end)
      @(negedge clk);
    configure_handlers(0);

    capacity_banks = 4'b0000;
    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "l0":            test_single(2, 0, "l0_flits_per_kcycle");
      "l1":            test_single(0, 1, "l1_flits_per_kcycle");
      "l15":           test_single(3, 15, "l15_flits_per_kcycle");
      "release_burst": test_release_burst();
      "cancel":        test_cancel();
      "reset":         test_reset();
      "stale":         test_stale();
      "config":        begin test_enable_zero(); test_config(); end
      "mixed":         test_mixed();
      "contention":    begin test_aging(); test_contention(); end
      default:         stop_run($sformatf("unknown test %s", test_name));
    endcase
    drain(test_name);
    context_check();
    bank = 0;
    while (capacity_banks != 0) begin
      if (capacity_banks[0])
        capacity_check(bank);
      capacity_banks = capacity_banks >> 1;
      bank = bank + 1;
    end

    $display("%s: %0d cycles, %0d resets, %0d launches, %0d payload flits, %0d reads, %0d releases, %0d cancels (%0d beside another read), %0d idle ready checks",
             test_name, cycle, reset_count, launched_total, flits_checked, reads_accepted, releases_sent, cancels, cancels_beside_read, ready_checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
