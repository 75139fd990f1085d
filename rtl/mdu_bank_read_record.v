// One read of one core in a bank: position in the message and slot chain.
module mdu_bank_read_record (
  input  wire        clk,
  input  wire        reset,

  input  wire        start,
  input  wire [1:0]  start_ctx,
  input  wire [7:0]  start_slot,
  input  wire        start_q,
  input  wire [3:0]  start_len,
  input  wire        cancel,
  input  wire        finish,

  input  wire        write_open,
  input  wire [7:0]  write_first,
  input  wire [3:0]  write_count,

  input  wire        fetch_grant,
  input  wire        link_grant,
  input  wire        link_return,
  input  wire [7:0]  link_data,
  input  wire        pop,

  output reg         valid,
  output reg  [1:0]  ctx,
  output reg         done,
  output reg  [2:0]  buffered,

  output wire        fetch_want,
  output wire        fetch_macro,
  output wire [7:0]  fetch_slot,
  output wire        fetch_last,
  output wire        link_want,
  output wire [7:0]  link_slot,
  output wire        free_valid,
  output wire [7:0]  free_slot,

  output wire        cancel_free_first,
  output wire [7:0]  cancel_start,
  output wire [3:0]  cancel_count
);

  reg  [7:0] first;
  reg        q;
  reg  [3:0] flit;         // next flit to fetch
  reg  [3:0] last_index;   // len - 1
  reg  [3:0] remaining;    // slots from slot to the end of the message
  reg        past_first;   // slot is not the first slot
  reg        stale;        // every flit of slot fetched, next slot not yet known
  reg  [7:0] slot;
  reg  [7:0] next;
  reg        next_known;
  reg        link_sent;    // link word of slot read or in flight
  reg        writing;      // message still arriving

  wire last_flit = (flit == last_index);
  wire more_after_this = (remaining[3:1] != 3'd0);
  wire more_after_next = (remaining > 4'd2);

  // WRITER PROGRESS
  // A slot is taken when its first flit is written, so the first flit of a
  // slot also tells whether its link word is in.
  wire write_match = writing & write_open;
  wire flit_written = ~write_match | (flit < write_count);
  wire slot_taken = stale | flit[0] | flit_written;

  // SLOT CHAIN
  // Every slot ends stale: the record waits for the next slot number, which
  // comes from the link SRAM and is used in the cycle it arrives. The move to
  // the next slot never depends on a grant, which keeps the grants short.
  wire       next_ready = next_known | link_return;
  wire [7:0] next_slot = link_return ? link_data : next;
  wire       advance = stale & next_ready;

  // REQUESTS
  // A last flit alone in its slot waits one cycle after the move when that
  // move frees a slot, so a record frees at most one slot per cycle.
  assign fetch_want = valid & ~done & flit_written & (~stale | (next_ready & ~(last_flit & past_first)));
  assign fetch_macro = flit[0] ^ q;
  assign fetch_slot = stale ? next_slot : slot;
  assign fetch_last = last_flit;

  assign link_want = valid & ~done & (advance ? (flit_written & more_after_next) : (~link_sent & more_after_this & slot_taken));
  assign link_slot = advance ? next_slot : slot;

  // SLOT FREE
  wire slot_end = flit[0] & ~last_flit;
  wire last_free = fetch_grant & last_flit & (past_first | stale);

  assign free_valid = valid & ~cancel & ((advance & past_first) | last_free);
  assign free_slot = (advance & ~past_first) ? next_slot : slot;

  // CANCEL
  assign cancel_free_first = ~done & past_first;
  assign cancel_start = (~done & past_first) ? slot : first;
  assign cancel_count = done ? 4'd1 : remaining;

  // STATE
  wire [2:0] buffered_pop = buffered - {2'b00, pop};
  wire [2:0] buffered_grow = buffered_pop + 3'd1;

  always @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (start) begin
      valid <= 1'b1;
    end else if (cancel | finish) begin
      valid <= 1'b0;
    end
  end

  // The writer can only be on this message if it was when the read started.
  always @(posedge clk) begin
    if (start) begin
      writing <= write_open & (write_first == start_slot);
    end else begin
      writing <= writing & write_open;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      ctx <= start_ctx;
      first <= start_slot;
      q <= start_q;
      flit <= 4'd0;
      last_index <= start_len - 4'd1;
      remaining <= {1'b0, start_len[3:1]} + {3'b000, start_len[0]};
      past_first <= 1'b0;
      stale <= 1'b0;
      slot <= start_slot;
      next_known <= 1'b0;
      link_sent <= 1'b0;
      done <= 1'b0;
      buffered <= 3'd0;
    end else if (valid & ~cancel) begin
      if (fetch_grant) begin
        flit <= flit + 4'd1;
      end
      if (fetch_grant & last_flit) begin
        done <= 1'b1;
      end

      if (advance) begin
        slot <= next_slot;
        remaining <= remaining - 4'd1;
        past_first <= 1'b1;
        next_known <= 1'b0;
      end else if (link_return) begin
        next <= link_data;
        next_known <= 1'b1;
      end

      if (advance) begin
        stale <= 1'b0;
      end else if (fetch_grant & slot_end) begin
        stale <= 1'b1;
      end

      if (link_grant) begin
        link_sent <= 1'b1;
      end else if (advance) begin
        link_sent <= 1'b0;
      end

      buffered <= fetch_grant ? buffered_grow : buffered_pop;
    end
  end

endmodule
