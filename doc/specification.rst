Nisaba-MDU specification
========================

Nisaba-MDU is the active-message dispatch unit of one tile of a 64-tile
message-driven processor. It takes 128-bit flits from the tile router, stores
the payload of each message in the mailbox bank of its priority, picks a free
thread context on one of four cores and sends that core a launch record. The
core then reads the payload through a crossbar at the top and releases its
context, which frees the message's storage.

The design is hardened in ASAP7 at 900 MHz (period 1.111 ns) as the top
``mdu_top`` with five partitions: four identical mailbox banks ``mdu_bank``
(``u_bank0`` to ``u_bank3``, bank p serves priority p, priority 0 is the most
urgent) and the dispatch partition ``mdu_dispatch`` (``u_dispatch``). It holds
14 SRAM macros and 99,660 cells at first synthesis (see the size plan). Ports,
registers and their timing are given in the interface specification, which is
the reference for verification. The chip-level view is in the integration
notes.

Function
--------

A message is a header flit followed by 0 to 15 payload flits. The header
carries the source tile, a handler index (512 handlers), the priority, the
payload length L and 64 bits of arguments. Handler index 511 is reserved. A
packet with that index is a configuration packet, and each of its payload
flits writes one word of the handler table or one control register.

For each message the MDU does the following:

- The top decodes the header, checks that bank p has room, and steers the
  header and payload over bank p's write bus.
- Bank p stores the payload in two-flit slots and queues a descriptor of the
  message (first slot, handler, length, source, arguments).
- The dispatch picks one queue head per cycle, reads the entry point from the
  handler table, picks a free context and sends the launch record (entry,
  arguments, pointer, length, source) to that context's core.
- The core reads the payload by naming its context, pops it flit by flit and
  releases the context. The bank frees the message's slots and then tells the
  dispatch that the context is free again.

The MDU sustains one flit per cycle from the router (115.2 Gb/s at 900 MHz) for
any mix of priorities and lengths while contexts are free. With two-flit
messages (header and one payload flit) that is one launch every two cycles.

Units and pipeline
------------------

Every partition port is registered inside the partition next to its pin, and
every top port is registered next to its pin, so no path runs through a
partition from pin to pin or through the top from port to port.

Top (``mdu_top``)
~~~~~~~~~~~~~~~~~

- **Router input.** The north pin register captures ``rtr_in_valid`` and the
  flit. The ingress tags each flit with its message's bank and slot need
  (``max(1, ceil(L/2))``) by counting lengths, and keeps an 8-flit FIFO
  (seven entries and a head register, bypassed when empty). A credit is sent
  back to the router for every flit that leaves the head register.
- **Steering.** A message header leaves the FIFO only when its bank has a
  message credit and enough slot credits. The top keeps 16 message credits per
  bank (one taken at the header, returned by the dispatch at launch) and 256
  slot credits per bank (``max(1, ceil(L/2))`` taken at the header, one
  returned for each slot the bank frees). A header that lacks either waits at
  the FIFO head, and every flit behind it waits too. Payload flits follow
  their header without a check. The write bus register to each bank carries
  ``wr_valid``, ``wr_sop`` and the flit.
- **Configuration.** The header of a configuration packet is dropped and each
  payload flit becomes one write (``cfg_valid``, ``cfg_addr``, ``cfg_data``)
  to the dispatch, which decodes the address. Configuration packets take no
  bank credit.
- **Core ports.** Launch records from the dispatch are registered per core at
  the south pins. Read requests and releases are registered at the pins and
  passed to the dispatch, and the dispatch's ready is registered on its way
  out. A read request is passed on only if it met the ready shown at the pins.
- **Pop routing and crossbar.** A 16-entry table gives the bank of each
  context's message. It is written from the launch port registers, one cycle
  after the launch, so the entry changes in the cycle after the launch shows
  at the pins. A pop is routed by the table as it enters and is registered at
  the pins with one valid bit per bank. A pop made in the very cycle that a
  launch shows at the pins can therefore go to the context's old bank, which
  holds no flit of that context, and the pop returns nothing. The top
  remembers for two cycles which bank got each core's pop and selects that
  bank's read bus for the core in the 4x4, 128-bit crossbar, into the core's
  read data register.

Bank (``mdu_bank``)
~~~~~~~~~~~~~~~~~~~

- **Write stage.** Takes one flit per cycle with no back pressure. A header
  takes the slot that the allocator holds ready (``alloc_slot``), gives the
  message the bank's ``q`` bit and then toggles it (the first message after
  reset has ``q`` = 0), and pushes the descriptor. Payload flit j goes to
  slot j/2 of the message, in payload macro ``(j + q) mod 2``, so the two
  flits of a slot share one address in the two macros and single-flit
  messages alternate between them. A flit of even index above 0 takes a new
  slot.
- **Allocator.** A 256-bit free map and one free slot found ahead. Taking that
  slot and finding the next lowest free slot happen in one cycle, which is one
  of the two single-cycle loops of the design. Freed slots are registered and
  reach the map a cycle later, together with their slot credits.
- **Link words.** Each slot's link word is written once, when the slot is
  taken, and names the slot found in that cycle as the next one. If the message
  needs another slot it takes exactly that one, so the chain is complete
  without ever rewriting a word.
- **Descriptor queue.** 16 entries of whole descriptors (first slot, ``q``,
  handler, length, source, arguments), bypassed when empty and sent to the
  dispatch on descriptor credits. Forming a descriptor never reads the link
  SRAM.
- **Read engines.** One per core, each with two read records (the active read
  and one pending read) and a read buffer of ``RD_DEPTH`` flit entries tagged
  with the local context. A record follows its message's slot chain through
  the link SRAM and fetches flits into free buffer entries, the pending record
  only after the active one has fetched its last flit. A pop takes the buffer
  head if it belongs to the popped context and has arrived.
- **Slot release during a read.** A slot after the first is freed when the
  engine moves on to the next slot, and the message's last slot when its last
  flit is fetched. The engine reads a slot's next pointer before it frees the
  slot, because the next header can take the freed slot at once and rewrite
  its link word. The first slot is held until the release. Each engine frees
  at most one slot per cycle. In an odd-length message of 5 or more flits the
  last flit sits alone in the last slot, and at full rate its fetch waits one
  cycle after the move to that slot, which frees the slot before it.
- **Release walker.** The bank takes every command in the cycle it arrives and
  never refuses one. A release is matched to its context's read record in the
  stage after the command register and then enters a 16-entry release FIFO,
  which feeds one walker. The actions of a release are listed under hazards
  below. The walker also frees at most one slot per cycle, so the bank frees at
  most five per cycle (four engines and the walker) and ``slot_credit``
  carries 0 to 5. When all slots of a message are freed the walker sends
  ``rel_ack_valid`` with the context, in the same cycle as the slot credit of
  the message's last freed slot.
- **Schedulers.** Each of the three SRAMs has its own scheduler. A write always
  takes its macro, and the reads that want the macro share the remaining
  cycles round robin. Every SRAM input is driven from a register.

Dispatch (``mdu_dispatch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **Prefetch queues.** One per bank, ``DESC_CREDITS`` (6) deep, bypassed when
  empty. Each dequeue returns one descriptor credit to the bank.
- **Arbiter.** Grants one queue head per cycle, the second single-cycle loop.
  A head whose age has reached ``age_limit`` is aged. Among aged heads the one
  with the highest age wins, and between equal ages the more urgent priority.
  Without an aged head the most urgent head wins. Every waiting head that is
  passed over while another wins counts up its age (saturating at 255), and a
  winner's age returns to 0. With ``age_limit`` = 0 every head counts as aged
  and plain priority order decides. Nothing is granted, and nothing ages, in a
  cycle with a handler-table write or without a free context for the grant. A
  grant needs one free context beyond the one that the lookup in flight will
  take. A context whose release is acknowledged in the current cycle counts as
  free for this check, and the pick a cycle later finds it free.
- **Handler table.** 512 x 64 bits in two 256x64 macros (``u_table0`` and
  ``u_table1``), selected by index bit 8. The handler address register (index,
  priority, enables) drives the macro pins with no logic in between, which
  keeps the slack that the ECO needs (see ECO provision).
- **Context pick.** One of 16 contexts (four cores of four) in one cycle,
  among free contexts of enabled cores. The core after the last launched core
  is tried first, then the others in order, and within the chosen core the
  lowest free local context is taken. After reset core 0 is tried first.
- **Core enable.** A configuration write to 0x200 whose ``core_enable`` field
  is 0 is ignored, so at least one core is always enabled. With no core
  enabled nothing would be launched and message credits would never return.
  Once a bank was full, the configuration packet that enables a core again
  would then wait behind the waiting header for good.
- **Launch and context records.** The handler entry, arguments and source go
  to the top once, in the launch record. Per context the dispatch keeps only
  what its commands need (bank, first slot, length and ``q``) until the
  release completes. Each context has four state bits: busy (taken by the
  picker), held (open to commands), releasing, and requested (a read was
  accepted). All four clear at the release acknowledgement. Held is set three
  cycles after the launch leaves the dispatch, so that a command made at the
  core pins in the cycle the launch shows there is the first to find the
  context open.
- **Commands.** Reads and releases from the cores are checked against the
  context state (interface specification, read requests and release) and
  become commands on an in-order queue per bank of 24 entries (16 releases and
  8 reads). A read and a release of one context in the same cycle are judged
  read first. A read accepted before or in the same cycle as a release of the
  same core enters its queue first. An entry holds only the context, the
  started flag and the operation. The first slot, ``q`` and length are read
  from the context record as the command leaves, which is safe because a
  record cannot be rewritten before the bank acknowledges the release. When a
  queue is empty the first new command goes straight to the command output
  register. Each queue sends one command per cycle.
- **Read accounting.** The dispatch counts each core's reads in flight (read
  commands accepted and not yet retired by a bank). A request reaches the
  check three cycles after the ready that it met left the dispatch, so ready
  is raised only while the count plus the ready values sent in the last three
  cycles is at most one. When idle, ready is therefore high 2 cycles in every
  4, and with one read in flight 1 cycle in 4.
- **Message credits.** ``msg_credit`` pulses for the bank of each launch.

Header to launch
~~~~~~~~~~~~~~~~

The table gives the stage that each cycle ends in, for a header at
``rtr_in_*`` in cycle 0 when nothing contends (empty queues, credits, a free
context, the head wins at once, no table write in cycle 6).

===== =========================================================================
Cycle Stage (register loaded at the end of the cycle)
===== =========================================================================
0     north pin register (top)
1     ingress tagging, FIFO head register (bypass)
2     credit check, write bus register (top)
3     bank input register
4     slot taken, link word and descriptor formed, descriptor output register
      (queue bypass)
5     top wires, dispatch prefetch input register
6     prefetch bypass, arbitration, handler address register
7     handler SRAM captures the address, context pick into the assign registers
8     SRAM data (240 ps, typical view with 10% derate) into the launch register
9     top wires, core launch port register
10    launch valid at the core pins
===== =========================================================================

Ten cycles against the bound of 12 in the statement of work, section 4. The
handler SRAM and the four partition crossings are inside the ten. The
``latency`` run measured at most 10 cycles over isolated messages of every
priority and length (``signoff run --only lock,design,bench``, commit
bbb4ac6).

Pop path
~~~~~~~~

A pop takes 4 cycles, fixed.

===== =====================================================================
Cycle Stage
===== =====================================================================
t     pop at the core pins, bank chosen from the context table, top pop register
t+1   bank pop input register
t+2   buffer head checked and taken, bank read bus output register
t+3   crossbar selects the bank, core read data register
t+4   ``core_rd_valid``, ``core_rd_last`` and data at the core pins
===== =====================================================================

Read request path
~~~~~~~~~~~~~~~~~

This path is not visible at the ports except through the first flit, and is
given for budgeting. A request accepted in cycle t is registered at the pins
(t), in the dispatch (t+1), checked (t+2), passes the empty command queue
into its output register (t+3), is registered by the bank (t+4) and starts
its record (t+5). The first flit is granted its macro in t+6, read from the
SRAM in t+7 and written into the buffer in t+8, so a pop made in cycle t+7
returns it in cycle t+11 when nothing contends.

Memories
--------

================== ======================== ====== ============ ===================================
Instance           Macro                    Count  Word         Contents
================== ======================== ====== ============ ===================================
``u_payload_0``    ``fakeram_256x128``      4      128 bits     payload flits with (j + q) even
``u_payload_1``    ``fakeram_256x128``      4      128 bits     payload flits with (j + q) odd
``u_link``         ``fakeram7_256x32``      4      32 bits      link word per slot
``u_table0``       ``fakeram_256x64``       1      64 bits      handler entries 0 to 255
``u_table1``       ``fakeram_256x64``       1      64 bits      handler entries 256 to 511
================== ======================== ====== ============ ===================================

The bank macros are inside each ``mdu_bank`` (one set per bank, 12 in all) and
the table macros are in ``mdu_dispatch``. All are single-port with a one-cycle
read, behind the wrappers ``mdu_sram_payload``, ``mdu_sram_link`` and
``mdu_sram_handler``. Each bank holds 256 slots of two flits (8 KB).

Link word
~~~~~~~~~

======= ================================================
Bits    Field
======= ================================================
[7:0]   next slot (every slot)
[16:8]  handler index (first slot of a message)
[20:17] payload length L (first slot)
[26:21] source tile (first slot)
[27]    ``q`` of the message (first slot)
[31:28] zero
======= ================================================

The read engines and the walker read only the next-slot field, because every
read and release command carries the first slot, length and ``q``. The other
fields describe the message in its first slot and are written in the same
cycle at no cost in SRAM cycles. The next-slot field of a message's last slot
is not used.

Access rules
~~~~~~~~~~~~

================ ================================ ===========================================
SRAM             Writer                           Readers, round robin
================ ================================ ===========================================
payload macro    write stage, one flit per cycle  four read engines
link             write stage, at each slot taken  four read engines and the release walker
handler table    configuration writes             arbiter lookups (one per cycle)
================ ================================ ===========================================

- A write takes its macro in its cycle, and a read that wanted the macro
  retries in a later cycle. A write to one macro and reads of the others share
  a cycle.
- For the handler table the write goes first too. In a cycle with a table
  write the arbiter grants nothing, and the lookup that would have been
  granted is granted in a later cycle.
- A flit is fetched only after the write stage has passed it, so its read
  reaches the SRAM at least one cycle after its write.

Bandwidth
---------

Payload storage holds payload only, one flit per SRAM access. A message of L
payload flits occupies the link for L + 1 cycles. In a bank it costs L payload
writes and L payload reads, spread over the two macros by ``q``,
``max(1, ceil(L/2))`` link writes, and ``max(0, ceil(L/2) - 1)`` link reads for
the next-slot words, whether the engine or the walker reads them (a read
cancelled halfway can cost one more). The worst case puts all traffic into one
bank.

=== ============ ====================== ============ =========== ===========
L   Link cycles  Load per payload macro Link writes  Link reads  Link load
=== ============ ====================== ============ =========== ===========
0   1            0                      1            0           100%
1   2            50%                    1            0           50%
2   3            67%                    1            0           33%
3   4            75%                    2            1           75%
15  16           94%                    8            7           94%
=== ============ ====================== ============ =========== ===========

The payload load is L/(L+1) per macro, averaged over two messages because
``q`` alternates. The link load is 1/(L+1) for L of 2 or less and
``(2 ceil(L/2) - 1)/(L+1)`` above, so it never exceeds one access per cycle.
It reaches 100% only at L = 0, where every access is a write. One flit per
cycle therefore holds for every length, and for any mix, provided nothing but
the scheduled accesses uses the link SRAM. This is why a release of a message
with L of 2 or less frees its only slot without a link read (the release
command carries the length), and why descriptors carry the whole message
description instead of a link SRAM read at the queue head.

The loops that must keep up with one message per cycle (L = 0) or one per two
cycles (L = 1) are these, counted from the pipeline above:

- **Router credits.** A flit arriving in cycle f returns its credit at the pins
  in f+3. Eight credits carry one flit per cycle while the router turns a
  credit into a flit within five cycles.
- **Message credits.** Taken in cycle 2 and usable again in cycle 11, a loop of
  9 cycles against 16 credits per bank.
- **Descriptor credits.** A credit spent in cycle x can be spent again in cycle
  x+5. Six credits keep one descriptor per cycle per bank with one to spare.
- **Contexts at L = 0.** A context taken at the pick (cycle 7) is busy for 14
  cycles when its core releases it in the cycle after the launch.
  Fifteen usable contexts (one is kept back for the lookup in flight) carry
  one launch per cycle.
- **Contexts at L = 1.** With the read above (first flit 11 cycles after the
  request) and a release after the last pop, a context is held for about 27
  cycles, so 16 contexts carry 0.59 launches per cycle against the 0.5
  needed.
- **Reads per core.** A read slot is reopened about 13 cycles after the
  request (11 to the last flit of a one-flit message and 2 more for the retire
  and ready to come back). Two reads per core give the four cores about 0.6
  reads per cycle.

The last three margins are small, so the testbench measures the rate in
single-priority runs at L = 0, 1 and 15 and in a workload of two-flit messages
over all four priorities, with core models that request, pop and release at
the earliest cycle. Every figure reached its goal (``signoff run --only
lock,design,bench``, commit bbb4ac6):

============ ===================================== ====== ======
Run          Figure                                Goal   Result
============ ===================================== ====== ======
``workload`` link flits per 1000 cycles            1000   1000
``workload`` launches per 1000 cycles              500    500
``l0``       flits per 1000 cycles (priority 2)    1000   1000
``l1``       flits per 1000 cycles (priority 0)    1000   1000
``l15``      flits per 1000 cycles (priority 3)    1000   1000
============ ===================================== ====== ======

The margin at L = 1 is thin, so any stage added later to the read or release
path must be checked against the ``workload`` run.

Read buffer depth
~~~~~~~~~~~~~~~~~

The read buffer refills in a loop of four cycles:

1. A pop evaluated in the bank takes the head entry.
2. In the next cycle the engine sees the free entry and its fetch is granted
   into the SRAM pin registers.
3. The SRAM reads.
4. The flit is written into the entry, which a pop can take in the next
   cycle.

A core that pops every cycle therefore needs at least four entries. Three
would give three flits in four cycles. Depths of 5 and 6 add room for cycles
lost to writes, which take the macro first. ``RD_DEPTH`` is a parameter of
``mdu_bank`` limited to 4 to 6. The size plan below sets it to 4.

Hazards
-------

**Slot supply.** The write stage cannot wait, so a header is only let through
when its bank has ``max(1, ceil(L/2))`` slot credits. The top's count is lower
than the bank's free map (credits arrive after the free), so it never
promises a slot that is not there. Note that message credits and contexts
bound a bank to 16 queued and 16 launched messages of at most 8 slots, 256 in
all, so the slot check rarely stalls. It is kept because it makes supply exact
whatever the timing of releases. An assertion in the allocator checks that a
slot is never taken while none is held ready.

**Read of a message still being written.** A record compares its message with
the one in the write stage and fetches flit j only after flit j is written,
and reads a link word only after its slot is taken. Pops return nothing until
then.

**Release of a message still being written.** A walk or a free of a message
still being written waits until the write stage has passed its last flit.

**Release and read.** A release command is matched to the context's read
record, if any, in the stage after the bank's command register:

- Command ``cmd_started`` = 0 (the message was never read). The walker frees
  the first slot and, for L above 2, walks the chain from it, reading one link
  word per slot.
- A record for the context that has not fetched past its first slot. The
  record is cancelled, its buffered flits are dropped and the whole chain is
  walked as above.
- A record that is fetching a later slot. The record is cancelled, its flits
  dropped, and the walker frees the first slot and walks from the record's
  current slot over the slots that remain.
- A record that has fetched every flit. It is cancelled with its flits, and
  only the first slot is freed (the others were freed as they were fetched).
- No record (the read already ended). Only the first slot is freed.

A cancel removes the flits of the cancelled read only. A cancelled active read
drops its flits at the buffer head and a cancelled pending read drops its
flits at the tail, so the other read of the core keeps its order. Each
cancelled or finished read pulses ``retire`` for its core once. If a finish and
a cancel meet in one cycle, the second pulse follows a cycle later.

**Slot reuse.** An engine takes a slot's next pointer before it frees the
slot, because a freed slot can go to the next header at once and its link
word is then rewritten. The walker frees a chain slot in the cycle its link
word read is granted. That read reaches the SRAM two cycles before the slot
can be taken and its word rewritten (one cycle for the free to reach the map,
one to be found).

**Stale commands.** A read or release of a context that is not held (including
one made before the launch shows at the core pins), a read of a context whose
release is pending, a second read, and a second release are dropped in the
dispatch, so no slot is freed twice and no engine follows a freed chain. A
read of an empty message counts as the context's one read, sends no command
and completes at once. A context is free for a new launch only after its bank
has acknowledged the release, so at most 16 releases are ever outstanding,
which bounds the command queues (24 entries) and the release FIFO (16).

**Order of commands.** Commands of one bank travel on one queue, and a read
accepted before or with a release of the same core is queued first, so a
release always finds the read it has to cancel. No read command is ever held
back, because pops name their context and a cancelled read's flits are dropped
in its own bank, so a core's reads in different banks can never mix.

**Configuration against lookup.** A table write goes first and the lookup
waits a cycle. A configuration write reaches the dispatch in the 4th cycle
after its flit arrived, before any later header can reach arbitration (6th
cycle after the header), so a message whose header follows the packet's last
flit sees every write of the packet.

**Header-only floods.** Link reads yield to writes, and a bank that receives
a header in every cycle writes its link SRAM in every cycle. A read that needs
link words in that bank waits until the run of headers ends. The headers
themselves are not delayed, so the rate holds. While the link SRAM is free in
at least one of every four cycles, which any traffic into the bank meets
except back-to-back header-only messages, reads progress within the bound
given in the interface specification.

Reset
-----

``rst_n`` is the tile reset, active low and synchronous. It is asserted
together for the MDU, the router port and the cores. The top registers it once
(``rst_n_q``), and each partition registers that copy again, so the partitions
leave reset one cycle after the top. We count S as the first cycle with
``rst_n`` low and R as the first cycle with ``rst_n`` high again.

- Top registers are reset at the edges ending cycles S+1 to R, partition
  registers at the edges ending S+2 to R+1.
- ``rst_n`` must be low for at least 4 cycles. Two cycles are needed by the
  MDU itself, because a register fed across a partition boundary is only clean
  one edge after its source. The other two let the router and core port
  registers, which register reset in the same way, drain whatever was on the
  wires when reset began.

Reset clears every valid bit, pointer and count: the ingress FIFO and its
message tagging, the 8 router credits owed (sent after reset), 16 message and
256 slot credits per bank, 6 descriptor credits per bank, the free map (all
slots free, slot 0 held ready), ``q`` (0), descriptor queues, read records and
buffers, the release FIFO and walker, prefetch and command queues, context
state bits, read counts and ready, the arbiter ages and round-robin pointers
(core 0 first), and the control registers (``core_enable`` = 4'b1111,
``age_limit`` = 8). Data registers behind clock gates are not reset, because
their valid bits are. The SRAM contents are kept. The handler table keeps its
entries, and a configuration packet cut by the reset may have written any
first part of its writes.

What each port does during reset and after it is given in the interface
specification.

Resetting the MDU alone is not supported. There is one clock domain and one
reset, so no part of the MDU can be reset on its own either. If ``rst_n`` is
asserted without the router and the cores, the MDU still clears itself and
sends 8 credits, but the router keeps the credits it held and may send more
flits than the FIFO holds, the flits of a message cut by the reset are taken
as headers (one with index 511 opens a configuration packet), and the cores
keep contexts that the MDU has forgotten. The MDU does not detect any of this.

Clocking and test
-----------------

There is one clock, ``clk``, which the router and cores also use, and no
crossings. The modes are ``func`` (``scan_en`` = 0, 900 MHz) and ``shift``
(``scan_en`` = 1, 100 MHz).

- Every flop is a plain flop in the RTL and becomes a scan flop in synthesis.
  ASAP7 scan flops have no asynchronous reset, which is why reset is
  synchronous.
- Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``mdu_clock_gate``, with the
  test enable tied to ``scan_en`` so that every gated flop shifts. Gates sit on
  data registers only (flit and record registers, queue and buffer entries,
  the launch register). A register that must be reset is never gated, so
  that it sees every reset edge.
- SRAMs sit behind their wrappers and are not in the chains. Their pin
  registers are.
- Each level has its own chains, stitched by the flow: two per partition and
  two through the top's own flops, 12 chains at the top ports. The RTL
  declares the scan ports and ties ``scan_out`` low.

========================== ===============
Chains                     Top scan bits
========================== ===============
``u_bank0``                [1:0]
``u_bank1``                [3:2]
``u_bank2``                [5:4]
``u_bank3``                [7:6]
``u_dispatch``             [9:8]
``mdu_top`` own flops      [11:10]
========================== ===============

Chains stay inside one level, so no chain crosses a partition boundary, and
the top's scan ports connect to partition scan ports by wires alone. Chains of
one level are balanced by the flow.

The clock enters at the south centre of the die. Each partition has its own
tree from its ``clk`` pin, and the top's tree drives the partition pins and
the top's own flops, balanced against each partition's insertion delay so that
partition-to-partition paths see little skew.

Floorplan
---------

The die is 394.200 x 197.100 um (77,697 um2), twice as wide as it is high,
and the core is inset by 1.08 um on each side (``make place-mdu_top``, commit
6899346). The banks stand in the four corners with their ports facing the
centre column, the west pair in R0 and the east pair in MY. The dispatch
stands in R0 at the north end of the centre column between the two lanes,
and the spine takes the rest of the column below it. The narrow columns
marked ch are plain channels. The picture is not to scale and leaves out the
core margin.

::

  y=197.10 +------------+--+-------+--+------------+--+------+--+------------+
           |            |  |       |  |            |  |      |  |            |
           |  u_bank0   |ch| west  |ch| u_dispatch |ch| east |ch|  u_bank2   |
           |  R0        |  | lane  |  | R0         |  | lane |  |  MY        |
           |            |  |       |  |            |  |      |  |            |
  y=106.38 |            +--+-------+--+------------+--+------+--+            |
  y=99.36  +------------+                                       +------------+
  y=98.82  +------------+                                       +------------+
           |            |                                       |            |
           |  u_bank1   |                 spine                 |  u_bank3   |
           |  R0        |                                       |  MY        |
           |            |                                       |            |
  y=0      +------------+---------------------------------------+------------+
         x=0         106.33        160.27       239.17       287.87       394.20

The coordinates are those of the top floorplan in the same run. A partition
is given by its die edges, and the flow keeps a 1.08 um halo clear of top
cells around it.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - ``u_bank0``
     - 1.08 to 106.33
     - 99.36 to 196.02
     - bank, R0
   * - ``u_bank1``
     - 1.08 to 106.33
     - 2.16 to 98.82
     - bank, R0
   * - ``u_bank2``
     - 287.87 to 393.12
     - 99.36 to 196.02
     - bank, MY
   * - ``u_bank3``
     - 287.87 to 393.12
     - 2.16 to 98.82
     - bank, MY
   * - ``u_dispatch``
     - 160.27 to 239.17
     - 106.38 to 196.02
     - dispatch, R0
   * - west lane
     - 115.24 to 151.20
     - 106.38 to 196.02
     - top logic for the router path and bank 0
   * - east lane
     - 248.02 to 278.96
     - 106.38 to 196.02
     - top logic for bank 2, repeaters
   * - channels
     - 106.33 to 115.24, 151.20 to 160.27, 239.17 to 248.02, 278.96 to 287.87
     - 106.38 to 196.02
     - spare top rows, and the outer two take the nets that leave the bank pins
   * - spine
     - 106.33 to 287.87
     - 1.08 to 106.38
     - ingress, steering, crossbar, core port registers

The lanes, channels and spine are recorded by the flow for reports and
pictures, and they are not fences. Global placement puts top cells wherever
they fit outside the partitions and their halos. In the run above
the ingress FIFO was placed at the north end of the west lane rather than in
the spine. A fence for it made global placement diverge, so none is used.

Sizes
~~~~~

We size the partitions from their netlists first and then fit the top around
them. The partition figures are from ``make place-mdu_bank
place-mdu_dispatch`` at commit 9bdccf8, and the top figures from ``make
place-mdu_top`` at commit 6899346.

The core of a partition holds its macros, each with a 1.08 um keep-out, and
its standard cells at a starting utilization of 56%. The flow stops if the result
is off by more than one percentage point. The cell area is that of the scan netlist, which is the
synthesized area plus 0.0729 um2 per flop, because ``SDFHx1_ASAP7_75t_R`` is
five sites wider than the flop it replaces. One side of the core is fixed by
the macros or by the pins. The other follows from the area and is rounded up
to whole sites (0.054 um) or rows (0.27 um). The die adds the 1.08 um core
margin on each side.

.. list-table::
   :header-rows: 1

   * - Partition
     - Fixed side
     - Macros + keep-outs (um2)
     - Scan cells (um2)
     - Core (um)
     - Die (um)
     - Utilization
   * - ``mdu_bank``
     - height
     - 3,160.1 + 464.8
     - 3,424
     - 103.086 x 94.500
     - 105.246 x 96.660
     - 56.1%
   * - ``mdu_dispatch``
     - width
     - 1,404.5 + 129.2
     - 2,896
     - 76.734 x 87.480
     - 78.894 x 89.640
     - 56.4%

The cell areas are the utilizations applied to the rows that each outline
leaves beside its macros (6,102.8 um2 in the bank and 5,134.6 um2 in the
dispatch).

- **Bank height.** The payload macro stands upright (see macros) and is 84 um
  tall. The core is sized for it and for 5.2 um of rows above and below it,
  which hold the halo and the wires and buffers that pass the macro row. This
  rounds up to 350 rows (94.500 um). The macros stand on the 2.16 um macro
  grid at y = 6.48 um, which leaves 5.40 um of rows below them and 5.10 um
  above.
- **Bank width.** The core is (3,424 / 0.56 + 3,624.9) / 94.5 = 103.060 um
  wide, rounded up to 1,909 sites (103.086 um). The keep-out of the westmost
  payload macro is clipped by the core edge.
- **Dispatch width.** It is set by the pins. The 761 ports on the south edge
  at two M5 tracks (0.096 um) each need 73.06 um, and 5% to spare gives a core
  of 1,421 sites (76.734 um).
- **Dispatch height.** The core is (2,896 / 0.56 + 1,533.6) / 76.734 =
  87.38 um high, rounded up to 324 rows (87.480 um). The two tables stand in
  the north corners, so each keep-out is clipped by the core on two sides.

The top is sized by its partitions and its wires. Its logic (1,338.6 um2 at
synthesis, 1,684.8 um2 after the scan swap and with taps) fills 6.1% of its
rows.

- **Die height.** Bank pins are on M4 (0.048 um pitch) and rows are 0.27 um
  high, so the banks stand on a 2.16 um grid in y. The south banks start at
  the first grid step inside the core (2.16 um) and the north banks at the
  first step above the south banks (99.36 um). The two are 0.54 um apart, and
  there is no channel between them. The core ends at 99.36 + 96.66 =
  196.02 um and the die at 197.100 um.
- **Die width.** The die is twice its height, 394.200 um (7,300 sites), and
  the flow stops if that width is off the site grid. The centre column between
  the banks is 392.040 - 2 x 105.246 = 181.548 um wide.
- **Lanes.** A lane carries the signal nets of its north bank from north to
  south on M3, M5 and M7, which give 27.8 + 20.8 + 15.6 = 64.2 vertical tracks
  per um. We plan 40% of these tracks for the lane nets. The rest is left to
  the local wiring of the registers and repeaters in the lane on M2 and M3, to
  the power straps on M7 and to the nets that leave the bank edge on M4 and
  turn. The west lane carries the 794 nets of bank 0 (all its signal ports
  except ``clk``) and the 130 nets of the router link. These 924 nets need
  924 / (64.2 x 0.40) = 35.96 um, rounded up to 35.964 um. The east lane
  carries the 794 nets of bank 2 and is 30.942 um wide. A lane holds cells, so
  it is a top region and not a plain channel. A plain channel is limited to
  10 um, which gives 642 tracks, fewer than the nets of the west lane.
- **Channels.** The centre column less the dispatch and both lanes leaves
  35.748 um. It is split into four plain channels, one on each side of each
  lane, of 8.937 um rounded down to 8.910 um. The dispatch is then moved to
  the nearest step of its 0.432 um grid (1.296 um plus a multiple of 0.432 um),
  which puts its M5 pins on tracks and its rows on sites. This widens the
  channel west of it to 9.072 um and narrows the one east of it to 8.856 um.
  The outer channels lie in front of the bank pins, where the nets leave on M4
  and turn. The flow stops if a channel comes out negative or wider than
  10 um. Because the west lane is 5.02 um wider, the dispatch sits 2.62 um
  east of the centre line of the die.
- **Spine.** The spine is the rest of the centre column, 181.548 x 105.300 um
  below the dispatch. The 16 read buses of 130 nets converge there, so it is
  sized for wires, not cells. It has about 6,570 horizontal tracks on M2, M4
  and M6 for the 1,588 nets of the south banks.

Macros
~~~~~~

The fakeram pins lie on one vertical edge (the west edge in R0) on M4, which
is horizontal, so a macro can only be reached from a vertical edge, and only
R0 and MY are used.

- Every macro has a 1.08 um halo (four rows) and at least 10.8 um (40 rows)
  clear in front of its pins. That channel holds the via stacks that lift an
  outer macro's pin nets (269 for a payload macro) from M4 onto M5 and M6, and
  a column of the registers that drive the pins.
- In the bank's own frame (ports on its east edge), ``u_payload_0``,
  ``u_payload_1`` and ``u_link`` stand in a row at the outer (west) edge, each
  MY so that its pins face east, toward the logic: ``u_payload_0``
  (16.72 x 84 um), a pin channel, ``u_payload_1``, a pin channel, then
  ``u_link`` (8.36 x 42 um), level with the top of the payload pair. Nets of the outer macros cross the
  inner ones on M5 and M6. The macro row ends about 65 um from the outer edge,
  and the logic fills the rest of the bank, including the pin channels.
- Banks 2 and 3 are the same block placed MY, so their macros stand on the
  die's east edge with pins facing west.
- In the dispatch, ``u_table0`` (MY) and ``u_table1`` (R0) stand at the two
  ends of the north edge with their pins facing each other. The handler
  address register and the launch register sit between them, which keeps the
  register-to-pin wires short for the ECO's adder.

Pins
~~~~

- The bank's 795 ports (788 signals with clock, reset and scan) are on its
  east edge, the edge facing the lane or spine, on M4 at two-track spacing
  (about 76 um in the middle of the edge), grouped by bus in the order the lane needs them.
- The dispatch's 761 ports are on its south edge, facing the spine, on M5 at
  two-track spacing, grouped west to east as the buses arrive: configuration
  and message credits, banks 0 and 1, clock, reset and scan, the core ports,
  banks 2 and 3.
- Top pins: router link (130) on the north edge above the west lane, core ports
  (1,164) on the south edge of the spine, ``clk`` and ``rst_n`` at the south
  centre, ``scan_en`` and the 24 scan pins on the north edge above the east
  lane. Top pins are on M5.

Layers and power
~~~~~~~~~~~~~~~~

- Partitions route on M1 to M6. Their grid has M1 and M2 rails and M5 and M6
  stripes, with power pins on M6. Macro pins (M4) connect to M5 stripes.
- The top routes signals on M1 to M7, over partitions only on M7. Its grid
  straps M7 down to the partitions' M6 pins, and M8 and M9 carry power over
  the whole die.
- Static IR drop is split because the drops add: 1.0% of the supply inside
  each partition (from its M6 pins to its cells and macros) and 2.0% at the
  top (from M9 down to the partition pins and the top's cells), 3% together.
  Macro power for the analysis is 5 mW per 256x128, 3 mW per 256x64 and 2 mW
  per 256x32 macro, which are estimates, so 12 mW of macros in each bank and
  6 mW in the dispatch. Cell power comes from the workload run's activity.

Partition port budgets
----------------------

Every partition port is registered inside the partition, so each crossing is
one register-to-register path. The budget gives 30% of the period (333 ps)
inside a partition at each end, from the pin to the first register or from the
last register to the pin, and 40% (444 ps) to the top's wires between two
partitions. A partition is therefore constrained with 778 ps of input and
output delay on its ports, and its clock uncertainty comes out of its own
333 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Crossing
     - Source inside
     - Top
     - Sink inside
   * - bank to dispatch (``desc_*``, ``retire``, ``rel_ack_*``) and dispatch to bank (``desc_credit``, ``cmd_*``)
     - 333 ps
     - 444 ps
     - 333 ps
   * - partition to top register (``slot_credit``, ``msg_credit``, read buses, launch, ``rd_req_ready``)
     - 333 ps
     - 778 ps
     - n/a
   * - top register to partition (write buses, ``cfg_*``, pops, read requests, releases)
     - n/a
     - 778 ps
     - 333 ps
   * - router pins to top register, and back
     - 450 ps outside
     - 661 ps
     - n/a
   * - core pins to top register, and back
     - 560 ps outside
     - 551 ps
     - n/a

The 778 ps on the top side includes the pop routing table, the crossbar
select and the 33 ps uncertainty. Budgets are checked on the flat design with
extracted parasitics by the project's own timing script.

Size plan
---------

The cell counts are from first synthesis (``make synth``, Yosys against the SS
Liberty, commit 9bdccf8), before scan, clock tree and repair.

================== ========== ============= ====== =========== ==============================
Level              Estimate   Cells         Flops  Clock gates Macros
================== ========== ============= ====== =========== ==============================
``mdu_bank`` x 4   19,000     18,830 each   5,889  48          2 x 256x128, 1 x 256x32 each
``mdu_dispatch``   20,000     16,446        4,512  141         2 x 256x64
``mdu_top`` own    12,000     7,894         3,157  21          none
total              108,000    99,660                           14
================== ========== ============= ====== =========== ==============================

The total is 4 x 18,830 + 16,446 + 7,894. The planned size is corrected to
these counts, and nothing was padded or cut to reach a count.

``RD_DEPTH`` sets most of the bank's size, since each step adds four 128-bit
entries with their tags and read multiplexers to every bank. We synthesized
the bank at each depth in a scratch build (``make synth-mdu_bank
mdu_bank_PARAMETERS=RD_DEPTH=N``) and got 18,759 cells at 4, 19,670 at 5 and
21,225 at 6. These builds ran on bank RTL slightly older than the commit,
hence 18,759 against 18,830 at depth 4. Depth 4 is nearest the 19,000
estimate and is chosen.

The dispatch comes out below its estimate mainly because the command queues
hold only the context, the started flag and the operation. The top's own
logic is also below its estimate.

ECO provision
-------------

After closure a per-priority base register is added to the handler lookup.
The table address becomes ``(index + base[priority]) mod 512``, and bit 8 of
the sum selects the macro. The design carries these provisions now:

- Configuration addresses 0x204 to 0x207 are decoded today as spare (writes
  have no effect). They become ``base[0]`` to ``base[3]``, 9 bits each in data
  bits [8:0], reset to 0, so the change is invisible until a base is written.
- The configuration port carries the full 12-bit address to the dispatch, so
  no port of any partition changes.
- The handler address register drives the SRAM address and enable pins
  directly. The 9-bit add and the base select go between that register and the
  pins in cycle 7, without a new stage, so launch stays at 10 cycles. Table
  writes bypass the add. The paths from the register to the table pins keep at
  least 350 ps of setup slack at SS for this, and the trial netlist's timing
  report shows the slack. If the add does not fit, a stage is added and launch
  takes 11 cycles, still within 12.
- The dispatch keeps its 56% starting utilization, so the new cells (four 9-bit
  registers, decode, select and adder) place without moving its outline or
  pins.

Handler base registers (ECO)
----------------------------

The ECO adds the per-priority base registers that the ECO provision
planned. It is kept as a patch over the frozen RTL, reference model and
testbench, so the signed-off design is unchanged until the patch is applied.
No port of any partition changes, and the change lies in ``mdu_dispatch``
alone.

=============== ============== ========= ======= ==========================================
Address         Name           Bits      Reset   Meaning
=============== ============== ========= ======= ==========================================
0x204 + p       ``base[p]``    [8:0]     0       handler base of priority p (0 to 3)
=============== ============== ========= ======= ==========================================

A lookup for a message of priority p reads table address
``(index + base[p]) mod 512``, and bit 8 of the sum selects ``u_table1``.
Table writes carry their own address and bypass the add.

- **Pipeline.** The handler address register still holds the index and the
  priority, with one access bit in place of the two macro enables. In cycle 7
  the base of the registered priority is selected and added to the index, and
  bit 8 of the sum gives the macro enables and the macro select that goes to
  the assign stage. No stage is added, so launch stays at 10 cycles.
- **Base write against a header.** The add reads the base in the cycle of the
  table access, so a lookup uses the base that stands in the cycle after its
  grant. A base write is loaded at the end of the 4th cycle after its flit
  arrived, and an uncontended header reaches the table in its 7th cycle. A
  write whose flit arrives up to two cycles after the header is therefore
  used by that header, and one that arrives three or more cycles after is
  not.
- **Reset.** Every base returns to 0, which gives the lookup of the design
  before the ECO.

We verify the ECO with the config and latency runs of the patched testbench,
and the reference model and its tests carry the same rule. The config run
writes the whole table and then goes through these cases:

- bases at reset, then a distinct base on every priority, with sums past 511
  and sums that cross from one macro to the other;
- a burst of all priorities in flight at once;
- one base rewritten at a time while the others stay;
- table writes while every base is non-zero, read back through the bases;
- base writes in mid-traffic, where a message in flight may use either base
  and every later one must use the new;
- bases written back to 0, and a tile reset with non-zero bases;
- a header followed at once by a packet that writes its base, with the write
  flit two cycles after the header (new base) and three cycles after (old
  base).

Outside mid-traffic, every launch of these cases is checked against the exact
entry.

The latency run sends its 64 isolated messages once with every base at 0 and
once more over a full table with a base on every priority. Both halves
launched in at most 10 cycles (``make eco-bench``).

Eight mutants of the new logic, made by hand, each fail the patched testbench
(``make eco-mutants``): the base of the arbiter's current choice or of the
priority with its bits swapped, a sum that is not wrapped at 512, table writes
through the add, bases without reset, the macro enables or the read select
taken from the index, and the base captured with the index. The last one is
caught only by the header and base write case above. On the patched dispatch
the sign-off command's mutant check caught 28 of 30 and 20 of 20 (one of its
draws, a lost decode of 0x205, lies in the new logic), and the testbench
covers every line and branch.
