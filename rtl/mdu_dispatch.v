// Dispatch partition: queue arbitration, handler lookup, context pick, launch and bank commands.
module mdu_dispatch (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire [1:0]    scan_in,
  output wire [1:0]    scan_out,

  // descriptors from the banks
  input  wire [3:0]    desc_valid,
  input  wire [31:0]   desc_slot,
  input  wire [3:0]    desc_q,
  input  wire [35:0]   desc_handler,
  input  wire [15:0]   desc_len,
  input  wire [23:0]   desc_src,
  input  wire [255:0]  desc_args,
  output wire [3:0]    desc_credit,

  // commands to the banks
  output wire [3:0]    cmd_valid,
  output wire [3:0]    cmd_release,
  output wire [3:0]    cmd_started,
  output wire [15:0]   cmd_ctx,
  output wire [31:0]   cmd_slot,
  output wire [3:0]    cmd_q,
  output wire [15:0]   cmd_len,
  input  wire [15:0]   retire,
  input  wire [3:0]    rel_ack_valid,
  input  wire [15:0]   rel_ack_ctx,

  // configuration writes
  input  wire          cfg_valid,
  input  wire [11:0]   cfg_addr,
  input  wire [63:0]   cfg_data,

  // core reads and releases
  input  wire [3:0]    rd_req_valid,
  input  wire [7:0]    rd_req_ctx,
  output reg  [3:0]    rd_req_ready,
  input  wire [3:0]    rel_valid,
  input  wire [7:0]    rel_ctx,

  // launch
  output reg           launch_valid,
  output reg  [1:0]    launch_core,
  output reg  [1:0]    launch_ctx,
  output reg  [63:0]   launch_entry,
  output reg  [63:0]   launch_args,
  output reg  [9:0]    launch_ptr,
  output reg  [3:0]    launch_len,
  output reg  [5:0]    launch_src,
  output reg  [3:0]    msg_credit
);

  integer b;
  integer g;
  genvar bank;
  genvar core;
  genvar number;
  genvar index;

  assign scan_out = 2'b00;

  // RESET
  reg reset;

  always @(posedge clk)
    reset <= ~rst_n;

  wire checks_on;

  mdu_check_enable u_checks (
    .clk    (clk),
    .reset  (reset),
    .enable (checks_on)
  );

  // INPUT REGISTERS
  reg          cfg_valid_q;
  reg  [11:0]  cfg_addr_q;
  reg  [63:0]  cfg_data_q;
  reg  [3:0]   rd_req_valid_q;
  reg  [7:0]   rd_req_ctx_q;
  reg  [3:0]   rel_valid_q;
  reg  [7:0]   rel_ctx_q;
  reg  [15:0]  retire_q;
  reg  [3:0]   rel_ack_valid_q;
  reg  [15:0]  rel_ack_ctx_q;

  always @(posedge clk) begin
    if (reset) begin
      cfg_valid_q <= 1'b0;
      rd_req_valid_q <= 4'b0000;
      rel_valid_q <= 4'b0000;
      retire_q <= 16'h0000;
      rel_ack_valid_q <= 4'b0000;
    end else begin
      cfg_valid_q <= cfg_valid;
      rd_req_valid_q <= rd_req_valid;
      rel_valid_q <= rel_valid;
      retire_q <= retire;
      rel_ack_valid_q <= rel_ack_valid;
    end
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    rd_req_ctx_q <= rd_req_ctx;
    rel_ctx_q <= rel_ctx;
    rel_ack_ctx_q <= rel_ack_ctx;
  end

  // CONFIGURATION REGISTERS
  reg  [3:0] core_enable;
  reg  [7:0] age_limit;
  reg  [3:0] pick_enable;                // core_enable one cycle later

  wire table_write = cfg_valid_q & (cfg_addr_q[11:9] == 3'b000);

  always @(posedge clk) begin
    if (reset) begin
      core_enable <= 4'b1111;
      age_limit <= 8'd8;
    end else if (cfg_valid_q) begin
      case (cfg_addr_q)
        // A write that would disable every core is ignored: with no core
        // enabled nothing is launched, message credits never return, and a
        // full bank holds the configuration packet that would undo it
        // behind its header in the ingress FIFO.
        12'h200: if (|cfg_data_q[3:0]) core_enable <= cfg_data_q[3:0];
        12'h201: age_limit <= cfg_data_q[7:0];
        // Spare addresses are decoded apart from the rest because the
        // per-priority handler base registers will be placed here.
        12'h204, 12'h205, 12'h206, 12'h207: ;
        default: ;
      endcase
    end
  end

  // The picker runs one cycle behind the arbiter, so it follows the
  // enables that the arbiter saw when it counted free contexts.
  always @(posedge clk) begin
    if (reset)
      pick_enable <= 4'b1111;
    else
      pick_enable <= core_enable;
  end

  // PREFETCH QUEUES
  wire [3:0]   head_valid;
  wire [367:0] head_word;
  wire [3:0]   choice;
  wire [3:0]   grant;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : prefetch
      mdu_dispatch_prefetch u_prefetch (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .desc_valid   (desc_valid[bank]),
        .desc_slot    (desc_slot[bank*8 +: 8]),
        .desc_q       (desc_q[bank]),
        .desc_handler (desc_handler[bank*9 +: 9]),
        .desc_len     (desc_len[bank*4 +: 4]),
        .desc_src     (desc_src[bank*6 +: 6]),
        .desc_args    (desc_args[bank*64 +: 64]),
        .desc_credit  (desc_credit[bank]),
        .head_valid   (head_valid[bank]),
        .head_word    (head_word[bank*92 +: 92]),
        .head_pop     (grant[bank])
      );
    end
  endgenerate

  // CONTEXT STATE
  reg  [15:0] busy;                      // taken by the picker
  reg  [15:0] held;                      // launched, open to reads and releases
  reg  [15:0] releasing;
  reg  [15:0] requested;
  reg         lookup_valid;

  // RELEASE ACKNOWLEDGEMENTS
  reg  [15:0] ack_clear;

  always @* begin
    ack_clear = 16'h0000;
    for (b = 0; b < 4; b = b + 1) begin
      if (rel_ack_valid_q[b])
        ack_clear = ack_clear | (16'd1 << rel_ack_ctx_q[b*4 +: 4]);
    end
  end

  // FREE CONTEXTS FOR THE ARBITER
  // A context acknowledged now is free by the time the pick runs.
  wire [15:0] free_now = (~busy | ack_clear) & {{4{core_enable[3]}}, {4{core_enable[2]}}, {4{core_enable[1]}}, {4{core_enable[0]}}};
  reg         free_one;
  reg         free_two;

  always @* begin
    free_one = 1'b0;
    free_two = 1'b0;
    for (g = 0; g < 16; g = g + 1) begin
      free_two = free_two | (free_one & free_now[g]);
      free_one = free_one | free_now[g];
    end
  end

  // A lookup granted now is picked next cycle, so one free context must be
  // left over after the pick of the lookup already in flight.
  wire grant_enable = ~table_write & (lookup_valid ? free_two : free_one);

  // ARBITER
  mdu_dispatch_arbiter u_arbiter (
    .clk          (clk),
    .reset        (reset),
    .head_valid   (head_valid),
    .grant_enable (grant_enable),
    .age_limit    (age_limit),
    .choice       (choice),
    .grant        (grant)
  );

  // The lookup registers load the choice every cycle and lookup_valid says
  // whether it was granted, to keep the free context count off the wide mux.
  reg  [91:0] winner_word;

  always @* begin
    winner_word = 92'd0;
    for (b = 0; b < 4; b = b + 1) begin
      if (choice[b])
        winner_word = winner_word | head_word[b*92 +: 92];
    end
  end

  wire [1:0] winner_bank = {choice[3] | choice[2], choice[3] | choice[1]};
  wire [8:0] winner_handler = winner_word[17:9];

  // HANDLER ADDRESS REGISTER
  // Nothing may be placed between these registers and the table pins, to keep
  // setup slack free for the per-priority base adder.
  reg  [1:0]  handler_enable;            // one per table macro
  reg         handler_write;
  reg  [1:0]  handler_priority;
  reg  [8:0]  handler_index;
  reg  [63:0] handler_write_data;

  always @(posedge clk) begin
    if (reset) begin
      handler_enable <= 2'b00;
      handler_write <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      if (table_write) begin
        handler_enable <= {cfg_addr_q[8], ~cfg_addr_q[8]};
        handler_write <= 1'b1;
      end else begin
        handler_enable <= {2{|grant}} & {winner_handler[8], ~winner_handler[8]};
        handler_write <= 1'b0;
      end
      lookup_valid <= |grant;
    end
    handler_index <= table_write ? cfg_addr_q[8:0] : winner_handler;
    handler_priority <= winner_bank;
    handler_write_data <= cfg_data_q;
  end

  // LOOKUP STAGE
  reg  [7:0]  lookup_slot;
  reg         lookup_q;
  reg  [3:0]  lookup_len;
  reg  [5:0]  lookup_src;
  reg  [63:0] lookup_args;

  always @(posedge clk) begin
    lookup_slot <= winner_word[7:0];
    lookup_q <= winner_word[8];
    lookup_len <= winner_word[21:18];
    lookup_src <= winner_word[27:22];
    lookup_args <= winner_word[91:28];
  end

  // HANDLER TABLE
  wire [63:0] table0_data;
  wire [63:0] table1_data;

  mdu_sram_handler u_table0 (
    .clk        (clk),
    .enable     (handler_enable[0]),
    .write      (handler_write),
    .address    (handler_index[7:0]),
    .write_data (handler_write_data),
    .read_data  (table0_data)
  );

  mdu_sram_handler u_table1 (
    .clk        (clk),
    .enable     (handler_enable[1]),
    .write      (handler_write),
    .address    (handler_index[7:0]),
    .write_data (handler_write_data),
    .read_data  (table1_data)
  );

  // CONTEXT PICK
  wire [15:0] pick_free = ~busy & {{4{pick_enable[3]}}, {4{pick_enable[2]}}, {4{pick_enable[1]}}, {4{pick_enable[0]}}};
  wire [3:0]  core_free;
  wire [7:0]  lowest_local;              // 2 bits per core

  generate
    for (core = 0; core < 4; core = core + 1) begin : pick_core_free
      wire [3:0] free = pick_free[core*4 +: 4];

      assign core_free[core] = |free;
      assign lowest_local[core*2 +: 2] = free[0] ? 2'd0 :
                                         free[1] ? 2'd1 :
                                         free[2] ? 2'd2 : 2'd3;
    end
  endgenerate

  reg  [1:0] last_core;
  reg        pick_found;
  reg  [1:0] pick_core;
  reg  [1:0] step_core;
  integer    step;

  // Round robin starts at the core after the last launched one.
  always @* begin
    pick_found = 1'b0;
    pick_core = 2'd0;
    for (step = 3; step >= 0; step = step - 1) begin
      step_core = last_core + 2'd1 + step[1:0];
      if (core_free[step_core]) begin
        pick_found = 1'b1;
        pick_core = step_core;
      end
    end
  end

  wire [1:0]  pick_local = lowest_local[pick_core*2 +: 2];
  wire [3:0]  pick_context = {pick_core, pick_local};
  wire [15:0] pick_mark = {15'd0, lookup_valid} << pick_context;

  always @(posedge clk) begin
    if (reset)
      last_core <= 2'd3;
    else if (lookup_valid)
      last_core <= pick_core;
  end

  // ASSIGN STAGE
  reg         assigned_valid;
  reg  [1:0]  assigned_core;
  reg  [1:0]  assigned_local;
  reg         assigned_select;           // table macro read
  reg  [1:0]  assigned_bank;
  reg  [7:0]  assigned_slot;
  reg         assigned_q;
  reg  [3:0]  assigned_len;
  reg  [5:0]  assigned_src;
  reg  [63:0] assigned_args;

  always @(posedge clk) begin
    if (reset)
      assigned_valid <= 1'b0;
    else
      assigned_valid <= lookup_valid;
    assigned_core <= pick_core;
    assigned_local <= pick_local;
    assigned_select <= handler_index[8];
    assigned_bank <= handler_priority;
    assigned_slot <= lookup_slot;
    assigned_q <= lookup_q;
    assigned_len <= lookup_len;
    assigned_src <= lookup_src;
    assigned_args <= lookup_args;
  end

  // Table read data is valid only in the cycle after the read.
  wire [63:0] table_entry = assigned_select ? table1_data : table0_data;
  wire [3:0]  assigned_context = {assigned_core, assigned_local};

  // LAUNCH OUTPUT REGISTER
  wire launch_clk;

  mdu_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (assigned_valid),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always @(posedge launch_clk) begin
    launch_core <= assigned_core;
    launch_ctx <= assigned_local;
    launch_entry <= table_entry;
    launch_args <= assigned_args;
    launch_ptr <= {assigned_bank, assigned_slot};
    launch_len <= assigned_len;
    launch_src <= assigned_src;
  end

  always @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
      msg_credit <= 4'b0000;
    end else begin
      launch_valid <= assigned_valid;
      msg_credit <= {4{assigned_valid}} & (4'b0001 << assigned_bank);
    end
  end

  // CONTEXT RECORDS
  wire [31:0] record_bank;
  wire [127:0] record_slot;
  wire [15:0] record_q;
  wire [63:0] record_len;

  generate
    for (number = 0; number < 16; number = number + 1) begin : record
      wire        record_clk;
      reg  [1:0]  held_bank;
      reg  [7:0]  held_slot;
      reg         held_q;
      reg  [3:0]  held_len;

      mdu_clock_gate u_gate (
        .clk       (clk),
        .enable    (assigned_valid & (assigned_context == number)),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
      );

      always @(posedge record_clk) begin
        held_bank <= assigned_bank;
        held_slot <= assigned_slot;
        held_q <= assigned_q;
        held_len <= assigned_len;
      end

      assign record_bank[number*2 +: 2] = held_bank;
      assign record_slot[number*8 +: 8] = held_slot;
      assign record_q[number] = held_q;
      assign record_len[number*4 +: 4] = held_len;
    end
  endgenerate

  // LAUNCH TO CORE PORT ALIGNMENT
  // Reads and releases arrive here two cycles after the core port and a
  // launch reaches the core port one cycle after it leaves. Opening the
  // context three cycles after launch makes a command sent in the launch
  // cycle at the core port the first one to find the context launched.
  reg        opening_valid_1;
  reg        opening_valid_2;
  reg  [3:0] opening_context_1;
  reg  [3:0] opening_context_2;

  always @(posedge clk) begin
    if (reset) begin
      opening_valid_1 <= 1'b0;
      opening_valid_2 <= 1'b0;
    end else begin
      opening_valid_1 <= launch_valid;
      opening_valid_2 <= opening_valid_1;
    end
    opening_context_1 <= {launch_core, launch_ctx};
    opening_context_2 <= opening_context_1;
  end

  wire [15:0] held_set = opening_valid_2 ? (16'd1 << opening_context_2) : 16'h0000;

  // READ AND RELEASE REQUESTS
  reg  [3:0]  ready_delay_1;
  reg  [3:0]  ready_delay_2;
  reg  [3:0]  ready_delay_3;             // ready that the core saw with this request
  wire [15:0] read_set;
  wire [15:0] release_set;
  wire [3:0]  ready_next;
  wire [15:0] read_candidate_target;     // 4 bits per core, one per bank
  wire [23:0] read_candidate_word;
  wire [15:0] release_candidate_target;
  wire [23:0] release_candidate_word;

  generate
    for (core = 0; core < 4; core = core + 1) begin : request
      localparam [1:0] CORE = core;

      // read first, then a release in the same cycle sees it
      wire [3:0] read_context = {CORE, rd_req_ctx_q[core*2 +: 2]};
      wire [3:0] read_len = record_len[read_context*4 +: 4];
      wire       read_taken = rd_req_valid_q[core] & ready_delay_3[core];
      wire       read_accepted = read_taken & held[read_context] & ~releasing[read_context] & ~requested[read_context];
      wire       read_command = read_accepted & (read_len != 4'd0);

      wire [3:0] release_context = {CORE, rel_ctx_q[core*2 +: 2]};
      wire [3:0] release_len = record_len[release_context*4 +: 4];
      wire       release_accepted = rel_valid_q[core] & held[release_context] & ~releasing[release_context];
      wire       read_before = requested[release_context] | (read_accepted & (read_context == release_context));
      wire       release_started = read_before & (release_len != 4'd0);

      for (index = 0; index < 4; index = index + 1) begin : mark
        assign read_set[core*4 + index] = read_accepted & (rd_req_ctx_q[core*2 +: 2] == index);
        assign release_set[core*4 + index] = release_accepted & (rel_ctx_q[core*2 +: 2] == index);
      end

      // candidate registers ahead of the bank queues, one valid bit per bank
      wire [1:0] read_bank = record_bank[read_context*2 +: 2];
      wire [1:0] release_bank = record_bank[release_context*2 +: 2];
      reg  [3:0] read_target;
      reg  [5:0] read_word;
      reg  [3:0] release_target;
      reg  [5:0] release_word;

      always @(posedge clk) begin
        if (reset) begin
          read_target <= 4'b0000;
          release_target <= 4'b0000;
        end else begin
          read_target <= {4{read_command}} & {read_bank == 2'd3, read_bank == 2'd2, read_bank == 2'd1, read_bank == 2'd0};
          release_target <= {4{release_accepted}} & {release_bank == 2'd3, release_bank == 2'd2, release_bank == 2'd1, release_bank == 2'd0};
        end
        read_word <= {read_context, 1'b0, 1'b0};
        release_word <= {release_context, release_started, 1'b1};
      end

      assign read_candidate_target[core*4 +: 4] = read_target;
      assign read_candidate_word[core*6 +: 6] = read_word;
      assign release_candidate_target[core*4 +: 4] = release_target;
      assign release_candidate_word[core*6 +: 6] = release_word;

      // reads in flight, counting those that ready may still let through
      // Ready and requests each pass one register in the top, so the ready
      // values of the last three cycles can still bring uncounted requests.
      reg  [1:0] inflight;
      wire [2:0] retire_count = {2'b00, retire_q[core]} + {2'b00, retire_q[4 + core]} +
                                {2'b00, retire_q[8 + core]} + {2'b00, retire_q[12 + core]};
      wire [3:0] inflight_next = {2'b00, inflight} + {3'b000, read_command} - {1'b0, retire_count};
      wire [3:0] exposure = inflight_next + {3'b000, rd_req_ready[core]} +
                            {3'b000, ready_delay_1[core]} + {3'b000, ready_delay_2[core]};

      assign ready_next[core] = (exposure <= 4'd1);

      always @(posedge clk) begin
        if (reset)
          inflight <= 2'd0;
        else
          inflight <= inflight_next[1:0];
      end

      always @(posedge clk) begin
        if (checks_on) begin
          assert (inflight_next <= 4'd2);
          assert ({1'b0, retire_count} <= {2'b00, inflight} + {3'b000, read_command});
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      rd_req_ready <= 4'b0000;
      ready_delay_1 <= 4'b0000;
      ready_delay_2 <= 4'b0000;
      ready_delay_3 <= 4'b0000;
    end else begin
      rd_req_ready <= ready_next;
      ready_delay_1 <= rd_req_ready;
      ready_delay_2 <= ready_delay_1;
      ready_delay_3 <= ready_delay_2;
    end
  end

  // CONTEXT STATE UPDATE
  always @(posedge clk) begin
    if (reset) begin
      busy <= 16'h0000;
      held <= 16'h0000;
      releasing <= 16'h0000;
      requested <= 16'h0000;
    end else begin
      busy <= (busy | pick_mark) & ~ack_clear;
      held <= (held | held_set) & ~ack_clear;
      releasing <= (releasing | release_set) & ~ack_clear;
      requested <= (requested | read_set) & ~ack_clear;
    end
  end

  // BANK COMMAND QUEUES
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : command
      wire [7:0]  push_valid;
      wire [47:0] push_word;

      for (core = 0; core < 4; core = core + 1) begin : source
        assign push_valid[core*2] = read_candidate_target[core*4 + bank];
        assign push_valid[core*2 + 1] = release_candidate_target[core*4 + bank];
        assign push_word[core*12 +: 6] = read_candidate_word[core*6 +: 6];
        assign push_word[core*12 + 6 +: 6] = release_candidate_word[core*6 +: 6];
      end

      mdu_dispatch_command_queue u_queue (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .push_valid  (push_valid),
        .push_word   (push_word),
        .record_slot (record_slot),
        .record_q    (record_q),
        .record_len  (record_len),
        .cmd_valid   (cmd_valid[bank]),
        .cmd_release (cmd_release[bank]),
        .cmd_started (cmd_started[bank]),
        .cmd_ctx     (cmd_ctx[bank*4 +: 4]),
        .cmd_slot    (cmd_slot[bank*8 +: 8]),
        .cmd_q       (cmd_q[bank]),
        .cmd_len     (cmd_len[bank*4 +: 4])
      );
    end
  endgenerate

  // CHECKS
  always @(posedge clk) begin
    if (checks_on) begin
      assert (!(lookup_valid && !pick_found));
      assert ((pick_mark & busy) == 16'h0000);
      assert ((held_set & (held | ~busy)) == 16'h0000);
    end
  end

endmodule
