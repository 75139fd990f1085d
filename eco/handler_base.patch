--- a/model/mdu_model.py
+++ b/model/mdu_model.py
@@ -18,6 +18,7 @@
 CONFIG_HANDLER = 511
 CONTROL_ADDRESS = 0x200
 AGING_ADDRESS = 0x201
+BASE_ADDRESS = 0x204  # base of priority p at BASE_ADDRESS + p
 CORE_ENABLE_RESET = 0xF
 AGE_LIMIT_RESET = 8
 
@@ -296,6 +297,7 @@
     def reset(self):
         self.core_enable = CORE_ENABLE_RESET
         self.age_limit = AGE_LIMIT_RESET
+        self.bases = [0] * BANKS
         self.banks = [Bank(self, number) for number in range(BANKS)]
         self.launches = []
 
@@ -360,7 +362,7 @@
         return True
 
     def _configure(self, address, data):
-        # Spare addresses 0x204 to 0x207 fall through with the rest and change nothing.
+        # Table writes take the address as it is, whatever the bases.
         if address < HANDLERS:
             self.handler_table[address] = data
         elif address == CONTROL_ADDRESS:
@@ -369,6 +371,8 @@
                 self.core_enable = data & 0xF
         elif address == AGING_ADDRESS:
             self.age_limit = data & 0xFF
+        elif BASE_ADDRESS <= address < BASE_ADDRESS + BANKS:
+            self.bases[address - BASE_ADDRESS] = data % HANDLERS
 
     # ARBITRATION AND LAUNCH
 
@@ -401,7 +405,8 @@
         self.context_bank[number] = winner
         self.last_core = core
 
-        launch = Launch(core, local, self.handler_table[message.handler], message.arguments,
+        address = (message.handler + self.bases[winner]) % HANDLERS
+        launch = Launch(core, local, self.handler_table[address], message.arguments,
                         winner, message.first_slot, message.length, message.source)
         self.launches.append(launch)
         self._drain()
--- a/model/test_mdu_model.py
+++ b/model/test_mdu_model.py
@@ -3,7 +3,7 @@
 import unittest
 
 from model.mdu_model import (
-    AGING_ADDRESS, CONTROL_ADDRESS, MESSAGE_CREDITS, ROUTER_CREDITS, SLOTS,
+    AGING_ADDRESS, BASE_ADDRESS, CONTROL_ADDRESS, MESSAGE_CREDITS, ROUTER_CREDITS, SLOTS,
     MduModel, ProtocolError, make_config_header, make_config_write, make_header,
 )
 
@@ -282,10 +282,11 @@
         self.assertEqual(entries[1:], [0x2000, None])
         self.assertIn(entries[0], (0x1000, 0x2000))
 
-    def test_spare_and_unused_addresses(self):
+    def test_unused_addresses(self):
         model = MduModel()
-        configure(model, [(0x204, 1), (0x207, 2), (0x202, 0), (0x3FF, 0), (0xFFF, 0)])
+        configure(model, [(0x202, 1), (0x203, 2), (0x208, 3), (0x3FF, 0), (0x404, 4), (0xFFF, 0)])
         self.assertEqual((model.core_enable, model.age_limit), (0xF, 8))
+        self.assertEqual(model.bases, [0] * 4)
         self.assertEqual(model.handler_table, [None] * 512)
         self.assertEqual(model.message_credits, [MESSAGE_CREDITS] * 4)
         self.assertEqual(model.slot_credits, [SLOTS] * 4)
@@ -299,6 +300,80 @@
         self.assertEqual(model.step().entry, 0x99)
 
 
+# HANDLER BASES
+
+def fill_table(model, generation):
+    for first in range(0, 512, 15):
+        configure(model, [(address, generation << 16 | address) for address in range(first, min(first + 15, 512))])
+
+
+def launch_entries(model, messages):
+    entries = []
+    for number, (priority, handler) in enumerate(messages):
+        send_message(model, priority, 0, number, handler=handler)
+        launch = model.step()
+        model.release(launch.core, launch.context)
+        entries.append(launch.entry)
+    return entries
+
+
+class HandlerBase(unittest.TestCase):
+    def test_base_of_each_priority(self):
+        model = MduModel()
+        fill_table(model, 1)
+        bases = [37, 300, 129, 511]
+        configure(model, [(BASE_ADDRESS + priority, base) for priority, base in enumerate(bases)])
+        self.assertEqual(model.bases, bases)
+        messages = [(priority, handler) for handler in (0, 6, 255, 400) for priority in range(4)]
+        expected = [1 << 16 | (handler + bases[priority]) % 512 for priority, handler in messages]
+        self.assertEqual(launch_entries(model, messages), expected)
+
+    def test_wrap_around(self):
+        model = MduModel()
+        fill_table(model, 2)
+        configure(model, [(BASE_ADDRESS, 5), (BASE_ADDRESS + 1, 300), (BASE_ADDRESS + 3, 511)])
+        entries = launch_entries(model, [(0, 510), (1, 300), (3, 1), (0, 506), (2, 510)])
+        self.assertEqual(entries, [2 << 16 | 3, 2 << 16 | 88, 2 << 16 | 0, 2 << 16 | 511, 2 << 16 | 510])
+
+    def test_table_write_ignores_base(self):
+        model = MduModel()
+        fill_table(model, 3)
+        configure(model, [(BASE_ADDRESS + priority, 100 + priority) for priority in range(4)])
+        configure(model, [(5, 0xABC), (300, 0xDEF)])
+        self.assertEqual((model.handler_table[5], model.handler_table[300]), (0xABC, 0xDEF))
+        self.assertEqual(model.handler_table[105], 3 << 16 | 105)
+        entries = launch_entries(model, [(0, 417), (2, 198), (3, 202)])
+        self.assertEqual(entries, [0xABC, 0xDEF, 3 << 16 | 305])
+
+    def test_data_bits_and_reset(self):
+        model = MduModel()
+        fill_table(model, 4)
+        configure(model, [(BASE_ADDRESS + 2, 0xDEAD_0000_0000_0203), (BASE_ADDRESS + 1, 0xFE00)])
+        self.assertEqual(model.bases, [0, 0, 3, 0])
+        self.assertEqual(launch_entries(model, [(2, 10), (1, 10)]), [4 << 16 | 13, 4 << 16 | 10])
+        model.reset()
+        self.assertEqual(model.bases, [0] * 4)
+        self.assertEqual(launch_entries(model, [(2, 10)]), [4 << 16 | 10])
+
+    def test_base_zero_is_plain_lookup(self):
+        model = MduModel()
+        fill_table(model, 5)
+        configure(model, [(BASE_ADDRESS + priority, 200) for priority in range(4)])
+        configure(model, [(BASE_ADDRESS + priority, 0) for priority in range(4)])
+        messages = [(handler % 4, handler) for handler in range(0, 511, 7)]
+        self.assertEqual(launch_entries(model, messages), [5 << 16 | handler for _, handler in messages])
+
+    def test_base_write_between_messages(self):
+        model = MduModel()
+        fill_table(model, 6)
+        send_message(model, 1, 0, 0, handler=20)
+        configure(model, [(BASE_ADDRESS + 1, 50)])
+        send_message(model, 1, 0, 1, handler=20)
+        entries = [launch.entry for launch in model.run()]
+        self.assertIn(entries[0], (6 << 16 | 20, 6 << 16 | 70))
+        self.assertEqual(entries[1], 6 << 16 | 70)
+
+
 # DROPS
 
 class Drops(unittest.TestCase):
--- a/rtl/mdu_dispatch.v
+++ b/rtl/mdu_dispatch.v
@@ -112,6 +112,7 @@
   reg  [3:0] core_enable;
   reg  [7:0] age_limit;
   reg  [3:0] pick_enable;                // core_enable one cycle later
+  reg  [35:0] handler_base;              // 9 bits per priority
 
   wire table_write = cfg_valid_q & (cfg_addr_q[11:9] == 3'b000);
 
@@ -119,6 +120,7 @@
     if (reset) begin
       core_enable <= 4'b1111;
       age_limit <= 8'd8;
+      handler_base <= 36'd0;
     end else if (cfg_valid_q) begin
       case (cfg_addr_q)
         // A write that would disable every core is ignored: with no core
@@ -127,9 +129,10 @@
         // behind its header in the ingress FIFO.
         12'h200: if (|cfg_data_q[3:0]) core_enable <= cfg_data_q[3:0];
         12'h201: age_limit <= cfg_data_q[7:0];
-        // Spare addresses are decoded apart from the rest because the
-        // per-priority handler base registers will be placed here.
-        12'h204, 12'h205, 12'h206, 12'h207: ;
+        12'h204: handler_base[8:0] <= cfg_data_q[8:0];
+        12'h205: handler_base[17:9] <= cfg_data_q[8:0];
+        12'h206: handler_base[26:18] <= cfg_data_q[8:0];
+        12'h207: handler_base[35:27] <= cfg_data_q[8:0];
         default: ;
       endcase
     end
@@ -235,9 +238,7 @@
   wire [8:0] winner_handler = winner_word[17:9];
 
   // HANDLER ADDRESS REGISTER
-  // Nothing may be placed between these registers and the table pins, to keep
-  // setup slack free for the per-priority base adder.
-  reg  [1:0]  handler_enable;            // one per table macro
+  reg         handler_access;            // lookup or table write
   reg         handler_write;
   reg  [1:0]  handler_priority;
   reg  [8:0]  handler_index;
@@ -245,17 +246,12 @@
 
   always @(posedge clk) begin
     if (reset) begin
-      handler_enable <= 2'b00;
+      handler_access <= 1'b0;
       handler_write <= 1'b0;
       lookup_valid <= 1'b0;
     end else begin
-      if (table_write) begin
-        handler_enable <= {cfg_addr_q[8], ~cfg_addr_q[8]};
-        handler_write <= 1'b1;
-      end else begin
-        handler_enable <= {2{|grant}} & {winner_handler[8], ~winner_handler[8]};
-        handler_write <= 1'b0;
-      end
+      handler_access <= table_write | (|grant);
+      handler_write <= table_write;
       lookup_valid <= |grant;
     end
     handler_index <= table_write ? cfg_addr_q[8:0] : winner_handler;
@@ -263,6 +259,15 @@
     handler_write_data <= cfg_data_q;
   end
 
+  // BASE ADD
+  // The add sits between the address register and the table pins, in the
+  // cycle of the SRAM access, so it reads the base that stands in that cycle.
+  // Table writes take the configured address as it is.
+  wire [8:0] handler_offset = handler_base[handler_priority*9 +: 9];
+  wire [8:0] handler_sum = handler_index + handler_offset;
+  wire [8:0] handler_address = handler_write ? handler_index : handler_sum;
+  wire [1:0] handler_enable = {2{handler_access}} & {handler_address[8], ~handler_address[8]};
+
   // LOOKUP STAGE
   reg  [7:0]  lookup_slot;
   reg         lookup_q;
@@ -286,7 +291,7 @@
     .clk        (clk),
     .enable     (handler_enable[0]),
     .write      (handler_write),
-    .address    (handler_index[7:0]),
+    .address    (handler_address[7:0]),
     .write_data (handler_write_data),
     .read_data  (table0_data)
   );
@@ -295,7 +300,7 @@
     .clk        (clk),
     .enable     (handler_enable[1]),
     .write      (handler_write),
-    .address    (handler_index[7:0]),
+    .address    (handler_address[7:0]),
     .write_data (handler_write_data),
     .read_data  (table1_data)
   );
@@ -365,7 +370,7 @@
       assigned_valid <= lookup_valid;
     assigned_core <= pick_core;
     assigned_local <= pick_local;
-    assigned_select <= handler_index[8];
+    assigned_select <= handler_address[8];
     assigned_bank <= handler_priority;
     assigned_slot <= lookup_slot;
     assigned_q <= lookup_q;
--- a/tb/mdu_tb.sv
+++ b/tb/mdu_tb.sv
@@ -145,6 +145,8 @@
   int          msg_state [MAX_MESSAGES];    // 0 made, 1 header sent, 2 launched, 3 lost to reset
   int          msg_plan [MAX_MESSAGES];     // -1 follows the knobs
   int          msg_cancel_at [MAX_MESSAGES];
+  bit          msg_entry_known [MAX_MESSAGES];  // the entry is exact, whatever the write history allows
+  logic [63:0] msg_entry [MAX_MESSAGES];
 
   // MESSAGES OF EACH PRIORITY BETWEEN HEADER AND LAUNCH
   int prio_queue [4][PRIO_QUEUE];
@@ -182,6 +184,9 @@
   int           age_value [HISTORY];
   int           age_packet [HISTORY];
   int           age_count;
+  int           base_value [4][HISTORY];
+  int           base_packet [4][HISTORY];
+  int           base_count [4];
   int           handler_set [64];
   logic [63:0]  config_address [16];
   logic [63:0]  config_data [16];
@@ -395,6 +400,8 @@
         age_value[history_slot(age_count)] = int'(config_data[i][7:0]);
         age_packet[history_slot(age_count)] = packet;
         age_count = age_count + 1;
+      end else if (address >= 12'h204 && address <= 12'h207) begin
+        note_base(address - 12'h204, int'(config_data[i][8:0]), packet);
       end
     end
     config_size = 0;
@@ -415,6 +422,16 @@
       push_config(0);
   endtask
 
+  function automatic void note_base(int p, int value, int packet);
+    base_value[p][history_slot(base_count[p])] = value;
+    base_packet[p][history_slot(base_count[p])] = packet;
+    base_count[p] = base_count[p] + 1;
+  endfunction
+
+  function automatic int current_base(int p);
+    return (base_count[p] == 0) ? 0 : base_value[p][history_slot(base_count[p] - 1)];
+  endfunction
+
   // Values that a message with its header in cycle header_cycle may see: the last value written
   // by a packet that ended before the header, and any value written later.
   function automatic bit entry_allowed(int handler, int header_cycle, logic [63:0] value);
@@ -433,6 +450,21 @@
     return 0;
   endfunction
 
+  // The same for the entry at the handler index plus a base of priority p that the message may see
+  function automatic bit based_entry_allowed(int handler, int p, int header_cycle, logic [63:0] value);
+    int slot;
+    if (base_count[p] == 0)
+      return entry_allowed(handler, header_cycle, value);
+    for (int i = base_count[p] - 1; i >= 0 && i >= base_count[p] - HISTORY; i--) begin
+      slot = history_slot(i);
+      if (entry_allowed((handler + base_value[p][slot]) % 512, header_cycle, value))
+        return 1;
+      if (packet_done[base_packet[p][slot]] < header_cycle)
+        return 0;
+    end
+    return 0;
+  endfunction
+
   function automatic logic [3:0] enable_mask(int header_cycle, output bit single);
     logic [3:0] mask;
     int slot;
@@ -475,6 +507,8 @@
     age_value[history_slot(age_count)] = 8;
     age_packet[history_slot(age_count)] = packet;
     age_count = age_count + 1;
+    for (int p = 0; p < 4; p++)
+      note_base(p, 0, packet);
   endtask
 
   // MESSAGES
@@ -496,6 +530,7 @@
     msg_state[m] = 0;
     msg_plan[m] = plan;
     msg_cancel_at[m] = cancel_at;
+    msg_entry_known[m] = 0;
     push_flit(header_flit(src, handler, prio, len, message_args(m)), m, -1, -1, 0);
     for (int j = 0; j < len; j++)
       push_flit(payload_flit(m, j), m, j, -1, 0);
@@ -658,6 +693,7 @@
     int g;
     int p;
     int slot;
+    int address;
     int m;
     int latency;
     int ready_at;
@@ -697,9 +733,14 @@
       fail($sformatf("launch of message %0d on core %0d: src %0d, expected %0d", m, c, core_launch_src[6*c +: 6], msg_src[m]));
     if (core_launch_args[64*c +: 64] != message_args(m))
       fail($sformatf("launch of message %0d on core %0d: args %h, expected %h", m, c, core_launch_args[64*c +: 64], message_args(m)));
-    if (!entry_allowed(msg_handler[m], msg_header_cycle[m], entry))
-      fail($sformatf("launch of message %0d on core %0d: entry %h for handler %0d, expected %h", m, c, entry, msg_handler[m],
-                     table_value[msg_handler[m]][history_slot(table_count[msg_handler[m]] - 1)]));
+    if (msg_entry_known[m]) begin
+      if (entry != msg_entry[m])
+        fail($sformatf("launch of message %0d (priority %0d) on core %0d: entry %h for handler %0d, expected %h", m, p, c, entry, msg_handler[m], msg_entry[m]));
+    end else if (!based_entry_allowed(msg_handler[m], p, msg_header_cycle[m], entry)) begin
+      address = (msg_handler[m] + current_base(p)) % 512;
+      fail($sformatf("launch of message %0d (priority %0d) on core %0d: entry %h for handler %0d, expected %h from address %0d", m, p, c, entry, msg_handler[m],
+                     table_value[address][history_slot(table_count[address] - 1)], address));
+    end
 
     // context
     if (ctx_busy[g])
@@ -1456,20 +1497,42 @@
     print_rate(name);
   endtask
 
-  // Isolated messages of every length and priority
+  // Isolated messages of every length and priority, with bases at 0 and then with a base on
+  // every priority over a full table
   task automatic test_latency();
     int m;
     int count;
+    int plain_max;
+    int rounds;
+    int priorities;
+    int bases [4] = '{501, 195, 256, 126};
     set_plans(1, 0, 0, 0, 0);
     latency_max = 0;
     count = 64;
     wait_cycles(120);
-    for (int i = 0; i < count; i++) begin
-      m = make_message(i % 4, i / 4, handler_set[sequence_random(64)], sequence_random(64), -1, 0);
-      wait_launched(m, 200);
-      wait_idle(400, "latency");
-      wait_cycles(12);
-    end
+    rounds = 2;
+    priorities = 4;
+    for (int round = 0; round < rounds; round++) begin
+      if (round == 1) begin
+        plain_max = latency_max;
+        latency_max = 0;
+        fill_table(1);
+        for (int p = 0; p < priorities; p++)
+          add_write(12'h204 + p, 64'(bases[p]), 52'h0);
+        push_config(0);
+        wait_idle(2000, "latency");
+        wait_cycles(12);
+      end
+      for (int i = 0; i < count; i++) begin
+        m = make_message(i % 4, i / 4, handler_set[sequence_random(64)], sequence_random(64), -1, 0);
+        wait_launched(m, 200);
+        wait_idle(400, "latency");
+        wait_cycles(12);
+      end
+    end
+    $display("FIGURE launch_latency_base_max_cycles %0d", latency_max);
+    if (plain_max > latency_max)
+      latency_max = plain_max;
     if (latency_max > 12)
       fail($sformatf("launch latency reached %0d cycles, beyond 12", latency_max));
     $display("FIGURE launch_latency_max_cycles %0d", latency_max);
@@ -1554,7 +1617,7 @@
         wait_cycles(1 + i % 7);
         traffic_on = 1;
       end else if (i % 4 == 3) begin
-        // cut a configuration packet that writes only spare and ignored addresses
+        // cut a configuration packet that writes the bases and an ignored address, which reset undoes
         traffic_on = 0;
         add_write(12'h204, 64'h1234, 52'h0);
         add_write(12'h205, 64'h5678, 52'h0);
@@ -1618,11 +1681,11 @@
       wait_cycles(250);
     end
 
-    // ignored and spare addresses leave the table alone
+    // ignored addresses, and base writes whose bits [8:0] are 0, leave the lookup alone
     add_write(12'h202, 64'hdead_beef_0000_0001, 52'h0);
     add_write(12'h203, 64'hdead_beef_0000_0002, 52'h0);
-    add_write(12'h204, 64'hdead_beef_0000_0003, 52'h0);
-    add_write(12'h207, 64'hdead_beef_0000_0004, 52'h0);
+    add_write(12'h204, 64'hdead_beef_0000_0000, 52'h0);
+    add_write(12'h207, 64'hdead_beef_0000_fe00, 52'h0);
     add_write(12'h208, 64'hdead_beef_0000_0005, 52'h0);
     add_write(12'h3ff, 64'hdead_beef_0000_0006, 52'h0);
     add_write(12'h400 | handler_set[1], 64'hdead_beef_0000_0007, 52'h0);
@@ -1655,6 +1718,225 @@
     wait_cycles(1000);
     release_delay_min = 0;
     release_delay_max = 0;
+
+    traffic_on = 0;
+    wait_idle(3000, "configuration traffic");
+    handler_bases();
+  endtask
+
+  // HANDLER BASES
+  task automatic fill_table(int generation);
+    int entries;
+    entries = 512;
+    for (int h = 0; h < entries; h++)
+      add_write(h, entry_value(h, generation), 52'h0);
+    if (config_size != 0)
+      push_config(0);
+  endtask
+
+  // The base test runs in phases, which the plan below describes. Verilator inlines a task at every
+  // call, so each step of a phase has a single call in run_phase and the plan is data.
+  int          plan_writes;
+  int          plan_address [16];
+  logic [63:0] plan_data [16];
+  int          plan_probes;
+  int          plan_priority [32];
+  int          plan_handler [32];
+  logic [63:0] plan_entry [32];
+  bit          plan_reset;
+  int          plan_fill;             // table generation written in full, or -1
+  int          plan_burst;            // messages of every priority sent at once
+  int          plan_base_writes;      // base writes in random traffic
+  int          plan_meeting [5];      // priority, length, handler, old and new base; priority -1 for none
+  int          plan_bases [4];        // bases in force after the phase's writes
+  localparam int TABLE = 7;           // generation of the full table
+
+  function automatic void plan_write(int address, logic [63:0] data);
+    plan_address[plan_writes] = address;
+    plan_data[plan_writes] = data;
+    plan_writes = plan_writes + 1;
+  endfunction
+
+  // Data bits above [8:0] carry junk in some base writes.
+  function automatic void plan_base(int p, int value);
+    plan_write(12'h204 + p, {sequence_random(2) ? 55'h15_a5a5_5a5a_a5a5 : 55'h0, 9'(value)});
+    plan_bases[p] = value;
+  endfunction
+
+  function automatic void plan_bases_all(int b0, int b1, int b2, int b3);
+    plan_base(0, b0);
+    plan_base(1, b1);
+    plan_base(2, b2);
+    plan_base(3, b3);
+  endfunction
+
+  function automatic void plan_probe(int p, int handler, logic [63:0] entry);
+    plan_priority[plan_probes] = p;
+    plan_handler[plan_probes] = handler;
+    plan_entry[plan_probes] = entry;
+    plan_probes = plan_probes + 1;
+  endfunction
+
+  // A probe of a table entry that has kept its value from the full write
+  function automatic void plan_lookup(int p, int handler);
+    plan_probe(p, handler, entry_value((handler + plan_bases[p]) % 512, TABLE));
+  endfunction
+
+  function automatic void plan_meet(int p, int len, int handler, int new_base);
+    plan_meeting = '{p, len, handler, plan_bases[p], new_base};
+    plan_bases[p] = new_base;
+  endfunction
+
+  // Phases in order. Returns 0 past the last one.
+  function automatic bit plan_phase(int phase);
+    int handlers [8] = '{0, 1, 100, 255, 256, 300, 413, 510};
+    int addresses [4] = '{3, 200, 260, 509};
+    plan_writes = 0;
+    plan_probes = 0;
+    plan_reset = 0;
+    plan_fill = -1;
+    plan_burst = 0;
+    plan_base_writes = 0;
+    plan_meeting[0] = -1;
+    case (phase)
+      // bases at reset: the index alone
+      0: begin
+        plan_fill = TABLE;
+        for (int i = 0; i < 8; i++)
+          plan_lookup(i % 4, handlers[i]);
+      end
+      // a distinct base for each priority, past 511 and across the macros
+      1: begin
+        plan_bases_all(37, 300, 129, 511);
+        for (int i = 0; i < 32; i++)
+          plan_lookup(i % 4, handlers[i / 4]);
+      end
+      // all priorities in flight together
+      2: plan_burst = 24;
+      // one base at a time, the others stay
+      3, 4, 5, 6: begin
+        plan_base(phase - 3, 200 + 65 * (phase - 3));
+        for (int i = 0; i < 4; i++)
+          plan_lookup(i, handlers[(phase + 2 * i) % 8]);
+      end
+      // table writes take their address as it is
+      7: begin
+        for (int i = 0; i < 4; i++) begin
+          plan_write(addresses[i], entry_value(addresses[i], TABLE + 1));
+          plan_probe(i, (addresses[i] - plan_bases[i] + 512) % 512, entry_value(addresses[i], TABLE + 1));
+          plan_lookup(0, addresses[i]);
+        end
+      end
+      // base writes in mid-traffic, then all written back to 0 for the index alone
+      8: plan_base_writes = 24;
+      9: begin
+        plan_bases_all(0, 0, 0, 0);
+        for (int i = 0; i < 8; i++)
+          plan_lookup((i + 1) % 4, handlers[i]);
+      end
+      // a base write beside a header of its priority
+      10: plan_meet(1, 0, 40, 90);
+      11: plan_meet(1, 1, 40, 170);
+      12: plan_meet(3, 1, 500, 20);
+      13: begin
+        plan_meet(3, 0, 500, 300);
+        plan_lookup(1, 40);
+        plan_lookup(3, 500);
+      end
+      // reset returns every base to 0
+      14: begin
+        plan_bases_all(11, 222, 333, 444);
+        plan_lookup(2, 5);
+      end
+      15: begin
+        plan_reset = 1;
+        plan_bases = '{0, 0, 0, 0};
+        for (int i = 0; i < 8; i++)
+          plan_lookup(i % 4, handlers[(i + 3) % 8]);
+      end
+      default: return 0;
+    endcase
+    return 1;
+  endfunction
+
+  // One phase: reset, writes in one packet, a meeting, traffic, a burst, then the probes one by one.
+  // A meeting sends a message of priority p followed at once by a packet that writes base[p].
+  // Without payload the write flit arrives two cycles after the header and the lookup uses the new
+  // base, and with one payload flit it arrives three cycles after and the lookup uses the old one.
+  task automatic run_phase();
+    int m;
+    int p;
+    int h;
+    int first;
+    int packet;
+    if (plan_reset) begin
+      reset_dut(4);
+      wait_cycles(20);
+    end
+    if (plan_fill >= 0)
+      fill_table(plan_fill);
+    for (int i = 0; i < plan_writes; i++)
+      add_write(plan_address[i], plan_data[i], 52'h0);
+    if (config_size != 0)
+      push_config(0);
+    if (plan_meeting[0] >= 0) begin
+      p = plan_meeting[0];
+      m = make_message(p, plan_meeting[1], plan_meeting[2], 21, PLAN_READ, 0);
+      msg_entry_known[m] = 1;
+      msg_entry[m] = entry_value((plan_meeting[2] + plan_meeting[plan_meeting[1] == 0 ? 4 : 3]) % 512, TABLE);
+      packet = packet_count;
+      add_write(12'h204 + p, 64'(plan_meeting[4]), 52'h0);
+      push_config(0);
+      wait_launched(m, 300);
+      if (packet_done[packet] - msg_header_cycle[m] != plan_meeting[1] + 2)
+        stop_run($sformatf("base write flit %0d cycles after the header, expected %0d", packet_done[packet] - msg_header_cycle[m], plan_meeting[1] + 2));
+    end
+    if (plan_base_writes > 0) begin
+      set_traffic(1, 1, 1, 1, 0, 3, 10);
+      traffic_on = 1;
+      for (int i = 0; i < plan_base_writes; i++) begin
+        wait_cycles(20 + sequence_random(60));
+        add_write(12'h204 + sequence_random(4), 64'(sequence_random(512)), 52'h0);
+        push_config(0);
+      end
+      traffic_on = 0;
+    end
+    first = message_count;
+    for (int i = 0; i < plan_burst; i++) begin
+      p = sequence_random(4);
+      h = sequence_random(511);
+      m = make_message(p, sequence_random(3), h, sequence_random(64), PLAN_READ, 0);
+      msg_entry_known[m] = 1;
+      msg_entry[m] = entry_value((h + plan_bases[p]) % 512, TABLE);
+    end
+    for (int i = 0; i < plan_burst; i++)
+      wait_launched(first + i, 2000);
+    wait_idle(3000, "handler base phase");
+    wait_cycles(12);
+    for (int i = 0; i < plan_probes; i++) begin
+      m = make_message(plan_priority[i], sequence_random(3), plan_handler[i], sequence_random(64), PLAN_READ, 0);
+      msg_entry_known[m] = 1;
+      msg_entry[m] = plan_entry[i];
+      wait_launched(m, 300);
+      wait_idle(400, "handler base probe");
+      wait_cycles(12);
+    end
+  endtask
+
+  // Per-priority bases over a table whose every entry is written
+  task automatic handler_bases();
+    int phase;
+    int probes;
+    set_plans(1, 0, 0, 0, 0);
+    plan_bases = '{0, 0, 0, 0};
+    phase = 0;
+    probes = 0;
+    while (plan_phase(phase)) begin
+      run_phase();
+      phase = phase + 1;
+      probes = probes + plan_probes;
+    end
+    $display("handler bases: %0d phases, %0d probes", phase, probes);
   endtask
 
   // Releases the context that holds message m at the next edge.
@@ -2020,6 +2302,8 @@
     config_size = 0;
     enable_count = 0;
     age_count = 0;
+    for (int p = 0; p < 4; p++)
+      base_count[p] = 0;
     measure_on = 0;
     latency_max = 0;
     flits_checked = 0;
