// Read engine of one core in a bank: two read records, the read buffer and pops.
module mdu_bank_engine #(
  parameter RD_DEPTH = 4
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         cmd_read,
  input  wire         cmd_cancel,
  input  wire [1:0]   cmd_ctx,
  input  wire [7:0]   cmd_slot,
  input  wire         cmd_q,
  input  wire [3:0]   cmd_len,
  output wire         cancel_hit,
  output wire         cancel_free_first,
  output wire [7:0]   cancel_start,
  output wire [3:0]   cancel_count,

  input  wire         write_open,
  input  wire [7:0]   write_first,
  input  wire [3:0]   write_count,

  output wire         fetch_request,
  output wire         fetch_macro,
  output wire [7:0]   fetch_slot,
  output wire [2:0]   fetch_entry,
  output wire [1:0]   fetch_ctx,
  input  wire         fetch_grant,
  input  wire         fill_valid,
  input  wire [2:0]   fill_entry,
  input  wire [1:0]   fill_ctx,
  input  wire [127:0] fill_data,

  output wire         link_request,
  output wire [7:0]   link_slot,
  output wire         link_record,
  output wire [1:0]   link_ctx,
  input  wire         link_grant,
  input  wire         link_read,
  input  wire         link_read_record,
  input  wire [1:0]   link_read_ctx,
  input  wire [7:0]   link_data,

  output wire         free_valid,
  output wire [7:0]   free_slot,

  input  wire         pop_valid,
  input  wire [1:0]   pop_ctx,
  output wire         pop_hit,
  output wire         pop_last,
  output wire [127:0] pop_data,
  output wire         retire
);

  // READ RECORDS
  reg         older;                // record whose flits are at the buffer head
  wire        pending = ~older;

  wire [1:0]  record_valid;
  wire [3:0]  record_ctx;
  wire [1:0]  record_done;
  wire [5:0]  record_buffered;
  wire [1:0]  record_fetch_want;
  wire [1:0]  record_fetch_macro;
  wire [15:0] record_fetch_slot;
  wire [1:0]  record_fetch_last;
  wire [1:0]  record_link_want;
  wire [15:0] record_link_slot;
  wire [1:0]  record_free_valid;
  wire [15:0] record_free_slot;
  wire [1:0]  record_cancel_free_first;
  wire [15:0] record_cancel_start;
  wire [7:0]  record_cancel_count;

  wire [1:0]  record_start;
  wire [1:0]  record_cancel;
  wire [1:0]  record_finish;
  wire [1:0]  record_turn;
  wire [1:0]  record_fetch_grant;
  wire [1:0]  record_link_grant;
  wire [1:0]  record_link_return;
  wire [1:0]  record_pop;

  wire        active_valid = record_valid[older];
  wire        active_done = record_done[older];

  genvar r;
  generate
    for (r = 0; r < 2; r = r + 1) begin : g_record
      wire is_active = (older == r);

      // A release is matched to its read one cycle ahead of the cancel.
      reg armed;

      always @(posedge clk) begin
        if (reset) begin
          armed <= 1'b0;
        end else begin
          armed <= cmd_cancel & record_valid[r] & (record_ctx[2*r +: 2] == cmd_ctx);
        end
      end

      assign record_cancel[r] = armed & record_valid[r];
      assign record_turn[r] = record_valid[r] & ~record_done[r] & ~record_cancel[r] & (is_active | ~active_valid | active_done);
      assign record_fetch_grant[r] = fetch_grant & record_turn[r];
      assign record_link_grant[r] = link_grant & record_turn[r];
      // A link word in the SRAM is matched to its record a cycle before it
      // arrives.
      reg link_hit;

      always @(posedge clk) begin
        if (reset) begin
          link_hit <= 1'b0;
        end else begin
          link_hit <= link_read & (link_read_record == r) & record_valid[r] & (record_ctx[2*r +: 2] == link_read_ctx);
        end
      end

      assign record_link_return[r] = link_hit & record_valid[r];
      assign record_pop[r] = pop_hit & is_active;
      assign record_finish[r] = pop_hit & pop_last & is_active;

      mdu_bank_read_record u_record (
        .clk               (clk),
        .reset             (reset),
        .start             (record_start[r]),
        .start_ctx         (cmd_ctx),
        .start_slot        (cmd_slot),
        .start_q           (cmd_q),
        .start_len         (cmd_len),
        .cancel            (record_cancel[r]),
        .finish            (record_finish[r]),
        .write_open        (write_open),
        .write_first       (write_first),
        .write_count       (write_count),
        .fetch_grant       (record_fetch_grant[r]),
        .link_grant        (record_link_grant[r]),
        .link_return       (record_link_return[r]),
        .link_data         (link_data),
        .pop               (record_pop[r]),
        .valid             (record_valid[r]),
        .ctx               (record_ctx[2*r +: 2]),
        .done              (record_done[r]),
        .buffered          (record_buffered[3*r +: 3]),
        .fetch_want        (record_fetch_want[r]),
        .fetch_macro       (record_fetch_macro[r]),
        .fetch_slot        (record_fetch_slot[8*r +: 8]),
        .fetch_last        (record_fetch_last[r]),
        .link_want         (record_link_want[r]),
        .link_slot         (record_link_slot[8*r +: 8]),
        .free_valid        (record_free_valid[r]),
        .free_slot         (record_free_slot[8*r +: 8]),
        .cancel_free_first (record_cancel_free_first[r]),
        .cancel_start      (record_cancel_start[8*r +: 8]),
        .cancel_count      (record_cancel_count[4*r +: 4])
      );
    end
  endgenerate

  // A new read goes to a free record. The dispatch never sends a third.
  assign record_start[0] = cmd_read & ~record_valid[0];
  assign record_start[1] = cmd_read & record_valid[0] & ~record_valid[1];

  always @(posedge clk) begin
    if (reset) begin
      older <= 1'b0;
    end else if (cmd_read & ~record_valid[0] & ~record_valid[1]) begin
      older <= 1'b0;
    end else if (record_finish[older] | record_cancel[older]) begin
      older <= ~older;
    end
  end

  // CANCEL
  wire cancel_record = record_cancel[1];

  assign cancel_hit = |record_cancel;
  assign cancel_free_first = record_cancel_free_first[cancel_record];
  assign cancel_start = record_cancel_start[8*cancel_record +: 8];
  assign cancel_count = record_cancel_count[4*cancel_record +: 4];

  // READ BUFFER STATE
  reg  [2:0]            head;
  reg  [2:0]            held;
  wire [RD_DEPTH-1:0]   entry_used;
  wire [RD_DEPTH-1:0]   entry_filled;
  wire [RD_DEPTH-1:0]   entry_last;
  wire [2*RD_DEPTH-1:0] entry_tag;
  wire [128*RD_DEPTH-1:0] entry_data;

  localparam [3:0] DEPTH = RD_DEPTH;

  wire [3:0] tail_sum = {1'b0, head} + {1'b0, held};
  wire [3:0] tail_wrap = tail_sum - DEPTH;
  wire [2:0] tail = (tail_sum >= DEPTH) ? tail_wrap[2:0] : tail_sum[2:0];
  wire       space = ({1'b0, held} != DEPTH);

  // FETCH AND LINK REQUESTS
  wire turn_record = record_turn[1];

  assign fetch_request = |(record_turn & record_fetch_want) & space;
  assign fetch_macro = record_fetch_macro[turn_record];
  assign fetch_slot = record_fetch_slot[8*turn_record +: 8];
  assign fetch_entry = tail;
  assign fetch_ctx = record_ctx[2*turn_record +: 2];

  assign link_request = |(record_turn & record_link_want);
  assign link_slot = record_link_slot[8*turn_record +: 8];
  assign link_record = turn_record;
  assign link_ctx = record_ctx[2*turn_record +: 2];

  // Only the record that fetches frees slots, so one slot per cycle at most.
  assign free_valid = |record_free_valid;
  assign free_slot = record_free_slot[8*turn_record +: 8];

  // POP
  wire [1:0] head_tag = entry_tag[2*head +: 2];

  assign pop_hit = pop_valid & entry_used[head] & entry_filled[head] & (head_tag == pop_ctx);
  assign pop_last = entry_last[head];
  assign pop_data = entry_data[128*head +: 128];

  // READ BUFFER UPDATE
  // A cancel of the active read drops its flits at the head, one of the
  // pending read drops its flits at the tail, so the order of the rest stays.
  wire [2:0] active_buffered = record_buffered[3*older +: 3];
  wire [2:0] pending_buffered = record_buffered[3*pending +: 3];
  wire       active_cancel = record_cancel[older];
  wire       pending_cancel = record_cancel[pending];
  wire [2:0] drop_head = active_cancel ? active_buffered : {2'b00, pop_hit};
  wire [2:0] drop_tail = pending_cancel ? pending_buffered : 3'd0;
  wire [3:0] head_sum = {1'b0, head} + {1'b0, drop_head};
  wire [2:0] held_drop = held - drop_head - drop_tail;
  wire [2:0] held_grow = held_drop + 3'd1;
  wire [3:0] head_wrap = head_sum - DEPTH;
  wire [2:0] head_next = (head_sum >= DEPTH) ? head_wrap[2:0] : head_sum[2:0];

  always @(posedge clk) begin
    if (reset) begin
      head <= 3'd0;
      held <= 3'd0;
    end else begin
      head <= head_next;
      held <= fetch_grant ? held_grow : held_drop;
    end
  end

  genvar e;
  generate
    for (e = 0; e < RD_DEPTH; e = e + 1) begin : g_entry
      reg         used;
      reg         filled;
      reg         last;
      reg  [1:0]  tag;
      reg  [127:0] data;
      wire        gated_clk;

      wire drop = (record_cancel[0] & (tag == record_ctx[1:0])) | (record_cancel[1] & (tag == record_ctx[3:2]));
      wire reserve = fetch_grant & (tail == e);
      wire fill = fill_valid & (fill_entry == e) & used & (tag == fill_ctx);

      always @(posedge clk) begin
        if (reset) begin
          used <= 1'b0;
        end else if (reserve) begin
          used <= 1'b1;
        end else if (drop | (pop_hit & (head == e))) begin
          used <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (reserve) begin
          tag <= fetch_ctx;
          last <= record_fetch_last[turn_record];
          filled <= 1'b0;
        end else if (fill) begin
          filled <= 1'b1;
        end
      end

      // entry data
      mdu_clock_gate u_gate (
        .clk       (clk),
        .enable    (fill),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= fill_data;
      end

      assign entry_used[e] = used;
      assign entry_filled[e] = filled;
      assign entry_last[e] = last;
      assign entry_tag[2*e +: 2] = tag;
      assign entry_data[128*e +: 128] = data;
    end
  endgenerate

  // RETIRE
  // A pop of one read's last flit and a cancel of the other read can meet
  // in one cycle, so the second retire is sent a cycle later.
  reg  [1:0] retire_owed;
  wire       active_leaves = record_finish[older] | active_cancel;
  wire [1:0] retire_total = retire_owed + {1'b0, active_leaves} + {1'b0, pending_cancel};

  assign retire = (retire_total != 2'd0);

  always @(posedge clk) begin
    if (reset) begin
      retire_owed <= 2'd0;
    end else begin
      retire_owed <= retire_total - {1'b0, retire};
    end
  end

endmodule
