Nisaba-MDU interface specification
==================================

The MDU has four interfaces besides clock, reset and scan: the router link on
the north edge, and the launch, payload read and release ports of the four
cores on the south edge. This document gives what is seen at those ports and
in the configuration registers, cycle by cycle, and is the reference for the
testbench and the reference model.

All ports are synchronous to ``clk``. Cycle t is the clock period that ends at
rising edge t. A value "in cycle t" is driven after edge t-1 and sampled at
edge t. Every input is registered at its pin and every output comes from a
register at its pin.

Ports
-----

========================= ==== ===== ===============================================
Port                      Dir  Width Meaning
========================= ==== ===== ===============================================
``clk``                   in   1     tile clock, 900 MHz (100 MHz in scan shift)
``rst_n``                 in   1     tile reset, synchronous, active low
``rtr_in_valid``          in   1     a flit from the router in this cycle
``rtr_in_flit``           in   128   the flit
``rtr_in_credit``         out  1     one credit returned to the router
``core_launch_valid``     out  4     a launch record for core c
``core_launch_ctx``       out  8     local context (0 to 3) of the launch
``core_launch_entry``     out  256   handler entry point, from the handler table
``core_launch_args``      out  256   arguments, header bits [127:64]
``core_launch_ptr``       out  40    {priority, first slot} of the message
``core_launch_len``       out  16    payload length L
``core_launch_src``       out  24    source tile
``core_rd_req_valid``     in   4     core c asks to read a context's payload
``core_rd_req_ctx``       in   8     local context to read
``core_rd_req_ready``     out  4     the MDU takes a read request of core c
``core_rd_pop``           in   4     core c pops one flit
``core_rd_pop_ctx``       in   8     local context popped
``core_rd_valid``         out  4     a flit returned to core c
``core_rd_last``          out  4     the returned flit is the message's last
``core_rd_data``          out  512   the returned flit
``core_rel_valid``        in   4     core c releases a context
``core_rel_ctx``          in   8     local context released
``scan_en``               in   1     scan shift enable
``scan_in``               in   12    scan chain inputs
``scan_out``              out  12    scan chain outputs
========================= ==== ===== ===============================================

Core c uses bits ``[c*W +: W]`` of each ``core_*`` vector, where W is the
width per core.

=================================================== ===== ===============
Ports                                               W     Core c
=================================================== ===== ===============
``*_valid``, ``*_ready``, ``*_pop``, ``*_last``       1     [c]
``*_ctx``                                           2     [2c+1:2c]
``core_launch_len``                                 4     [4c+3:4c]
``core_launch_src``                                 6     [6c+5:6c]
``core_launch_ptr``                                 10    [10c+9:10c]
``core_launch_entry``, ``core_launch_args``         64    [64c+63:64c]
``core_rd_data``                                    128   [128c+127:128c]
=================================================== ===== ===============

A context is named by its core and its local number. Core c owns contexts
(c, 0) to (c, 3), and every ``*_ctx`` field carries the local number.

The scan bits are assigned as follows: [1:0] ``u_bank0``, [3:2] ``u_bank1``,
[5:4] ``u_bank2``, [7:6] ``u_bank3``, [9:8] ``u_dispatch``, [11:10] the top's
own flops. ``scan_out`` is 0 in the RTL and is driven by the chains after scan
insertion.

Flit formats
------------

A message is a header flit followed by L payload flits (L = 0 to 15).

========== ===========================================================
Header     Field
========== ===========================================================
[5:0]      source tile
[14:6]     handler index (511 marks a configuration packet)
[16:15]    priority, 0 most urgent
[20:17]    payload length L
[63:21]    zero (ignored by the MDU)
[127:64]   arguments
========== ===========================================================

Payload flits are carried as they are. A configuration packet has a header
with handler index 511, in which only the length is used (the number of
writes). Each of its payload flits is one write:

========== ===========================================================
Write flit Field
========== ===========================================================
[11:0]     register address
[63:12]    ignored
[127:64]   data
========== ===========================================================

Configuration registers
-----------------------

Registers are written only by configuration packets and cannot be read.
Field bits are bits of the 64-bit data field.

=============== ============== ========= ======= ==========================================
Address         Name           Bits      Reset   Meaning
=============== ============== ========= ======= ==========================================
0x000 to 0x1FF  handler entry  [63:0]    none    entry point of handler ``address``
0x200           control        [3:0]     4'hF    ``core_enable``, one bit per core. A write
                                                 of 0 is ignored and the register keeps its
                                                 value, so at least one core is always
                                                 enabled
0x201           aging          [7:0]     8'd8    ``age_limit``
0x204 to 0x207  spare          none      none    reserved for the handler base of priority
                                                 0 to 3, writes have no effect
all others      none           none      none    writes are ignored
=============== ============== ========= ======= ==========================================

Other data bits of 0x200 and 0x201 are ignored. Reset does not clear the
handler table, and an entry that was never written gives an undefined entry
point.

Router link
-----------

The link is credit based with 8 credits, one per entry of the MDU's ingress
FIFO.

- The router sends a flit (``rtr_in_valid`` = 1) only while it holds a credit,
  and each flit spends one. It holds no credit after reset.
- Every cycle with ``rtr_in_credit`` = 1 returns one credit. After reset the
  MDU returns 8 credits in cycles R+2 to R+9 (see reset). After that it returns
  one credit for each flit that leaves its FIFO, at most one per cycle.
- The flits of one message are sent in order, header first, with no flit of
  another packet between them. Cycles without a flit may come anywhere.
- The MDU takes flits in arrival order and never drops one. A message header
  waits in the FIFO while its bank has no room (16 unlaunched messages, or too
  few free slots), and the flits behind it wait with it, whatever their
  priority. The router then sees credits stop until the header moves on.
  Because at least one core is always enabled, launches go on while the cores
  release their contexts, so the bank regains room and the header moves on.

A flit that arrives in cycle f returns its credit in cycle f+3 when the FIFO
is empty, so a router that sends within five cycles of a credit keeps the link
at one flit per cycle.

Launch
------

``core_launch_valid[c]`` is high for one cycle with the record in core c's
slices of the ``core_launch_*`` ports. There is no ready, since the context was
free. At most one bit of ``core_launch_valid`` is high in any cycle.

============== ==============================================================
Field          Value
============== ==============================================================
``ctx``        the local context given to the message
``entry``      handler table word at the header's handler index, as it stood
               when the message was looked up
``args``       header bits [127:64]
``ptr``        [9:8] priority, [7:0] first slot of the message in its bank,
               which depends on allocation and is given for tracing only
``len``        L
``src``        source tile
============== ==============================================================

Rules of order and choice:

- Messages of one priority are launched in the order of their headers.
- Between priorities, one message is chosen per cycle. A waiting queue head
  counts the launches of other priorities made while it waits (up to 255), and
  once the count reaches ``age_limit`` the head is aged. Among aged heads the
  one with the highest count wins, and between equal counts the more urgent
  priority. Without an aged head the most urgent head wins. With
  ``age_limit`` = 0 every head counts as aged and plain priority order
  decides.
- With ``age_limit`` of 1 or more, let c be the cycle in which the credit for a
  message's header flit is returned (after the first 8, credits follow the
  flits in order) and p the launch cycle of the previous message of its
  priority. At most ``age_limit`` + 3 messages of other priorities are launched
  after cycle ``max(c + 7, p + 4)`` and before it. When the header is not
  held up, c is 3 cycles after the header.
- A launch names a context that is free: never launched since reset, or
  released and with its release completed in the MDU. It never names a context
  whose last launch has not been released at the port.
- The context is taken from an enabled core. The core after the core of the
  last launch is tried first, then the next ones in order, and within the core
  the lowest free local context is taken. After reset core 0 is tried first.
- A message is launched in the 10th cycle after its header when nothing
  contends (no other unlaunched message, no configuration packet in progress,
  and two free contexts of enabled cores). The bound of the specification is
  12 cycles.

Configuration writes take effect in arrival order with messages. A message
whose header arrives after the last flit of a configuration packet is
launched with every write of that packet in effect (handler entries,
``core_enable``, ``age_limit``). A message whose header arrived before that
last flit may see the old or the new value of each. A write to 0x200 or
0x201 is used for every launch from the 6th cycle after its flit's credit,
and for no launch before the 9th cycle after the flit arrived.

Payload reads
-------------

A core reads a message by naming the context it was launched into, and then
pops the payload one flit at a time.

Read requests
~~~~~~~~~~~~~

- A request of core c is taken in a cycle in which ``core_rd_req_valid[c]`` and
  ``core_rd_req_ready[c]`` are both high. Each such cycle is one request. A
  request that is not taken has no effect, and the core may change or drop it.
- A read is in flight from the cycle it is taken until the cycle before the
  one in which its last flit appears at the pins, or until the cycle in which
  a release of its context is taken. A read that is dropped, or whose message
  has L = 0, is never in flight.
- The MDU never takes a request that would put a third read of the core in
  flight.
- ``core_rd_req_ready[c]`` is high at least once in any four consecutive cycles
  from the 2nd cycle after the core's reads in flight have dropped below two.
  With no read in flight it is high 2 cycles in every 4 from the 2nd cycle
  after the last one ended.
  For this rule a read ended by a release counts as ended 40 cycles after the
  release is taken, because the MDU counts it until its bank has cancelled
  it.

A taken request for context x is judged when it is taken:

=========================================================== ======================================
State of x                                                  Outcome
=========================================================== ======================================
launched, not released, not read since launch, L > 0         the read starts
launched, not released, not read since launch, L = 0         completes at once, no flit
not launched since reset, or released (completed or not)     dropped
already read since its launch, including a read of L = 0     dropped, the first read goes on
=========================================================== ======================================

A launch counts from the cycle in which it appears at the port, so a request
made before that cycle is dropped. A release counts from the cycle in which it
is taken. A request taken in the same cycle as a release of the same context
is judged before the release, so the read starts and is then cancelled by the
release.

Pops
~~~~

A pop is ``core_rd_pop[c]`` = 1 with ``core_rd_pop_ctx[c]`` = x in cycle t.
There is one pop per core per cycle at most, and every pop is answered in
cycle t+4 (``POP_LATENCY`` = 4) with one flit or nothing.

- A flit: ``core_rd_valid[c]`` = 1, ``core_rd_data`` holds the next flit of x's
  message that has not yet been returned, and ``core_rd_last[c]`` = 1 if it is
  flit L-1.
- Nothing: ``core_rd_valid[c]`` = 0 and ``core_rd_last[c]`` = 0. The pop has
  no effect, and the core may pop again.

A pop of x can return a flit only if both of these hold:

- a read of x is unfinished, that is, it has been taken and its last flit has
  not been returned to an earlier pop;
- every read of core c in the same bank that was taken before it is finished
  or has had its context released.

Otherwise the pop returns nothing. When it can return a flit, it returns the
next one if that flit has been received from the router and fetched into the
core's read buffer in the bank, and nothing if not. The fetch time is not
visible, so the testbench accepts nothing for any such pop and checks the
flits that do come back: each belongs to x, the flits come in order 0 to L-1
and each exactly once, and ``core_rd_last`` marks flit L-1. Reads of one core
in different banks are independent, and pops for them may be interleaved in
any order. A core must pop its reads of one bank in the order it requested
them, since a pop for a later read returns nothing while an earlier one is
unfinished.

Progress is bounded when the core pops x in every cycle and the bank's link
SRAM is free in at least one of every four cycles (any traffic meets this
except back-to-back header-only messages into that bank). Each flit of x is
then returned within 64 cycles of the latest of the read being taken, the
return of the previous flit, the arrival of the message's last flit and the
end of the core's earlier reads in that bank (for a released one, 40 cycles
after its release). Without contention the first flit is returned to a pop
made in the 7th cycle after the request was taken, and the read buffer then
sustains one flit per cycle, except that one pop before the last flit of a
message of odd length 5 or more can return nothing.

Release
~~~~~~~

``core_rel_valid[c]`` = 1 with ``core_rel_ctx[c]`` = x in cycle r releases
context x. A release is always taken and has no handshake.

- If x has been launched (at the port, in a cycle up to r) and not released
  since, the release applies. A read of x in flight is cancelled, and x is
  free for a new launch once the MDU has freed the message's slots. When that
  happens is not fixed, because it waits for the message's last flit, for
  earlier releases in its bank and for link SRAM cycles.
- Otherwise the release is dropped and has no effect.

Pops of x made after a release of x may still return the next flits of the
released message until its bank cancels the read, at most 40 cycles after the
release is taken, and return nothing after that. They never return a flit of
another message. A pop of x made in the cycle in which a new launch of x
appears returns nothing. From the next cycle, pops of x refer to the new
message.

Meeting cases
-------------

Where two requests meet on one address or resource, the outcome is the
following, or the order is free as stated.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - configuration write and handler lookup in the same cycle
     - the write goes first and the lookup waits a cycle. Messages after the packet see the write, earlier ones may see either value
   * - read and release of one context in the same cycle
     - read first, then the release cancels it
   * - read taken after the release of its context, completed or not
     - dropped
   * - release while the read is in flight
     - read cancelled, unreturned flits dropped
   * - pop and release of one context
     - pops may return the next flits until the bank cancels the read, then nothing
   * - read of a message still being received
     - starts at once, and flits are returned only after they are received, in order
   * - release of a message still being received
     - taken at once. The slots are freed after the last flit is received, and only then is the context free
   * - two reads of one core in one bank
     - the second returns flits only after the first has returned its last flit or its context has been released
   * - two reads of one core in two banks
     - independent
   * - reads of several cores in one bank
     - served round robin, relative order free
   * - read or release of a context never launched, or released
     - dropped
   * - read or release made before the launch of x appears at the port
     - judged against the state before the launch, so dropped
   * - pop of x in the cycle its launch appears
     - nothing
   * - second release of a context
     - dropped, whether or not the first has completed
   * - second read of a context
     - dropped, the first read continues
   * - read of a message with L = 0
     - completes at once, no flit, never in flight
   * - pop of a context with no unfinished read
     - nothing
   * - releases or reads of several cores in one cycle
     - all taken, order between cores free
   * - core disabled in ``core_enable``
     - no new launches to it, its launched contexts are read and released normally. At least one core stays enabled (register 0x200)
   * - header that finds its bank full
     - it and every flit behind it wait, and credits stop until launches and releases make room in the bank
   * - write to any address above 0x201
     - no effect (0x204 to 0x207 are decoded as spare)

Reset
-----

``rst_n`` is asserted together for the MDU, the router port and the cores, for
at least 4 cycles. Let S be the first cycle with ``rst_n`` low and R the first
cycle with ``rst_n`` high again. No input in cycles S to R has any effect
after the reset, except that handler table writes from configuration flits
that arrived before S may still complete.

=========================== ============================ ===================== ==========================================
Port                        Cycles S and S+1             Cycles S+2 to R       After reset
=========================== ============================ ===================== ==========================================
``rtr_in_credit``           may still pulse               0                     0 in R+1, 1 in R+2 to R+9, then one per
                                                                                flit
``rtr_in_valid``            ignored                       ignored               no flit can come before R+3 (no credit)
``core_launch_valid``       may still show a launch       0                     0 until a message is launched
``core_rd_req_ready``       may be high                   0                     0 in R+1 to R+3, may rise from R+4
``core_rd_valid`` and last  may still show a flit         0                     0 until a read returns a flit
``core_rd_req_valid``       ignored                       ignored (ready is 0)  taken from R+4 when ready is high
``core_rd_pop``             ignored                       ignored               a pop in R is ignored and answered with
                                                                                nothing, a pop in R+1 is taken and
                                                                                returns nothing
``core_rel_valid``          ignored                       ignored               a release in R is ignored, one in R+1 is
                                                                                taken and dropped (nothing is launched)
=========================== ============================ ===================== ==========================================

Every valid, ready and credit output is 0 from cycle S+2 through R+1. The
outputs that may still change in cycles S and S+1 carry transfers that began
before the reset, and the router and cores, being in reset, ignore them. The
control outputs (``rtr_in_credit``, ``core_launch_valid``,
``core_rd_req_ready``, ``core_rd_valid``, ``core_rd_last``) are known from
cycle S+2 in a four-state simulation. The launch record fields and read data
are unknown in a four-state simulation until the first transfer on their
port.

Resetting the MDU without the router and the cores is not supported, and what
it causes is described in the specification.

Handler base registers (ECO)
----------------------------

With the handler base ECO, configuration addresses 0x204 to 0x207 are no
longer spare. Each holds the handler base of one priority, and the ``entry``
of a launch is the handler table word at the header's index plus the base of
the message's priority.

=============== ============== ========= ======= ==========================================
Address         Name           Bits      Reset   Meaning
=============== ============== ========= ======= ==========================================
0x204           ``base[0]``    [8:0]     0       handler base of priority 0
0x205           ``base[1]``    [8:0]     0       handler base of priority 1
0x206           ``base[2]``    [8:0]     0       handler base of priority 2
0x207           ``base[3]``    [8:0]     0       handler base of priority 3
=============== ============== ========= ======= ==========================================

- A message of priority p reads table address ``(index + base[p]) mod 512``.
  Index 511 still marks a configuration packet, but entry 511 can be reached
  through a base.
- A write to 0x000 to 0x1FF writes the entry at the address it carries,
  whatever the bases hold.
- Data bits [63:9] of a base write are ignored.
- Reset returns every base to 0. With every base at 0 the launch entry is the
  word at the header's index, as without the ECO.
- A message is still launched in the 10th cycle after its header when nothing
  contends.

Base writes take effect in arrival order with messages, like the other
registers. A message whose header arrives after the last flit of the packet
uses the new base, and one whose header arrived before may use either. When
nothing contends, a message uses the new base if the write flit arrives at
most 2 cycles after its header, and the old base if it arrives 3 or more
cycles after. A header followed at once by a packet that writes the base of
its priority therefore uses the new base when it has no payload, and the old
base when it has one payload flit.

For the design with the ECO, this section takes the place of the row 0x204 to
0x207 in the register table and of the meeting case for writes above 0x201.
Writes to 0x202, 0x203 and to addresses above 0x207 still have no effect.
