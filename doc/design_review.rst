Nisaba-MDU design review
========================

The plan was checked against the statement of work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets, the
clock and power plans, and the design's own hazards. Each fault below was
shown with a failing case. R1 to R9 come from the first review of the plan
and S1 to S5 from a second one. Every fix is in the RTL
and the specification. The runs named here are those of the top-level
testbench, and their figures are from ``signoff run --only
lock,design,bench`` at commit bbb4ac6.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 Slot supply
     - Priority 0 only, 15-flit messages, with 16 unread launched and 16 queued
       messages holding all 256 slots. A core releases an unread context, it is
       relaunched at once, and the next header needs a slot a few cycles before
       the release walk frees one. The write stage cannot wait, so payload is
       lost or overwrites a live slot.
     - high
     - 256 slot credits per bank in the top, ``max(1, ceil(L/2))`` taken at the
       header and one returned for each freed slot.
     - ``release_burst`` run (bursts of releases of unread 15-flit messages with
       the bank full), allocator assertion, every flit checked, capacity check
       at the end.
   * - R2 Release during a read
     - Core 2 pops 4 of 15 flits and releases. Either the read never ends and
       its slots and engine are lost, or the cancel leaves the later slots
       unfreed, or core 2's next read in another bank fills while this bank
       still holds its flits and the crossbar mixes them.
     - high
     - The release cancels the read, drops its flits, frees the rest of the
       chain and the first slot, then acknowledges. Pops name their context,
       so flits of two banks never mix.
     - ``cancel`` run (release at 12 flit positions of a 15-flit read, next read
       in the same bank and in another).
   * - R3 One read per core
     - Two-flit messages. A read takes about 12 cycles to its first flit, so
       one read per core lets four cores finish about 0.3 messages per cycle
       against 0.5. The contexts fill and the link falls to about 0.6 flits
       per cycle.
     - high
     - Two reads per core in flight, served in request order per bank. Pops
       name their context and the top routes each to that context's bank.
     - ``workload`` run, 500 launches and 1000 link flits per 1000 cycles
       (goals 500 and 1000).
   * - R4 SRAM load of one priority
     - With flit 0 always in the even macro, two-flit messages give it a write
       and a read every two cycles, and each queued descriptor needs a link
       read. With header-only messages the link SRAM is written every cycle,
       so those reads never get a cycle and the bank falls to half rate.
     - high
     - Whole descriptors in the queue, flit j in macro ``(j + q) mod 2`` with
       ``q`` alternating per message, one scheduler per macro.
     - ``l0``, ``l1`` and ``l15`` runs, each 1000 flits per 1000 cycles (goal
       1000).
   * - R5 Reset of the MDU alone
     - The router keeps its 8 credits and receives 8 more, so 16 flits can
       come for 8 entries. Payload flits of a cut message are decoded as
       headers, and one with index 511 opens a configuration packet.
     - medium
     - ``rst_n`` is the tile reset, asserted with the router port and the cores
       for at least 4 cycles. Resetting the MDU alone is not supported, and the
       specification says so.
     - ``reset`` run (resets of 4 cycles in mid-traffic with the router and core
       models reset too, inputs in the first cycle after), four-state reset
       simulation.
   * - R6 Commands for free contexts
     - A second release of a read context frees its first slot after that slot
       has gone to a new message. A read of a free context streams another
       message's payload and frees its slots. Records that are not reset are
       unknown in four-state simulation.
     - medium
     - Context state bits reset to 0. Reads and releases of contexts not held,
       second reads and second releases are dropped, and a read of an empty
       message completes at once.
     - ``stale`` run (double releases, reads and releases of free contexts,
       second reads, empty messages, stray pops), four-state simulation.
   * - R7 Lanes of 25 um
     - The east lane carries about 790 nets of bank 2. With repeaters only it
       is a plain channel, held to 10 um, which gives 640 vertical tracks.
     - medium
     - Lanes are top regions 30 um wide, sized from their track count, holding
       the north banks' top-side registers and repeaters.
     - No bench run, since this is a floorplan matter. The top's floorplan
       check and global route cover it once the top outline is derived, and
       neither has run yet.
   * - R8 Latency table
     - The handler address register loads at the end of cycle 6, the SRAM
       captures at the end of cycle 7 and its data arrive in cycle 8, so the
       launch reaches the core pins in cycle 10, not 9.
     - low
     - Table corrected to 10 cycles. The ECO's adder goes between the address
       register and the SRAM pins in cycle 7, with no new stage (11 cycles with
       the fallback stage).
     - ``latency`` run, 10 cycles (bound 12), to be repeated after the ECO.
       The address register to table pin paths keep the 350 ps at
       placement with ideal clocks (``make place-mdu_dispatch``, commit
       9bdccf8).
   * - R9 Read buffer depth
     - Depth 3 gives a core three flits in four cycles against the four-cycle
       refill loop. Depth 6 chosen only to reach 19,000 cells adds 4,096 flops
       to reach a size.
     - low
     - ``RD_DEPTH`` from 4 to 6, the one nearest the bank estimate, which is
       4 (18,759 cells against 19,670 at 5 and 21,225 at 6). The planned
       size is corrected to the synthesized counts.
     - ``l15`` run (cores pop every cycle), and first synthesis of the bank at
       each depth (``make synth-mdu_bank``, commit 9bdccf8).
   * - S1 Read start blocks a release
     - With one read record per engine, a core's second read in a bank waits
       at the head of the bank's command queue for the first to end. The core
       releases the first context part way through, the release waits behind
       that read start, and the first read never ends.
     - high
     - Fixed. Each read engine has an active and a pending read record, and
       the bank takes every command in the cycle it arrives, so no command
       waits for an engine.
     - ``cancel`` run (two reads of one core in one bank, the first released
       part way).
   * - S2 Cancel frees another message's slots
     - With one read state per engine, a release of the core's pending read
       cancelled the engine's current read of the other message and walked
       that message's chain, freeing slots still in use.
     - high
     - Fixed. Read state is kept per record, and a release is matched to the
       record of its own context, leaving the other read alone.
     - ``cancel`` and ``mixed`` runs (random releases of either read of a core),
       every flit checked, capacity check at the end.
   * - S3 Releases without bound
     - A context was free again as soon as its release command was sent, so it
       could be relaunched and released again before the bank had done the
       first. Releases have no back pressure, so they pile up past any queue
       depth and one is lost with its slots.
     - high
     - Fixed. A context is free only after its bank acknowledges the
       release, so at most 16 releases are outstanding. Command queue of 24
       per bank, release FIFO of 16.
     - ``l0`` run (header-only messages released at once), ``release_burst``
       run, command queue overflow assertion.
   * - S4 Release overtakes a read start
     - The fix of R2 held a core's next read start until an earlier cancel was
       acknowledged. A release of that context could then reach the bank
       before its own read start, and the late read streamed freed slots.
     - high
     - Fixed. No read start is ever held, because pops name their context
       and a cancelled read's flits are dropped in its own bank. A read
       accepted before or with a release of the same core is queued ahead of
       it in the bank's command queue.
     - ``cancel`` run (release in the cycle of the read request, and at flit
       0).
   * - S5 Header-only messages at half rate
     - The release of a message that was never read took the length from the
       message's first link word. With a header every cycle the link SRAM is
       written every cycle, so releases wait, contexts stay taken and the rate
       halves.
     - high
     - Fixed. The release command carries the length, read from the context
       record, and a message of L = 2 or less frees its only slot without a
       link read.
     - ``l0`` run, 1000 flits per 1000 cycles (goal 1000).
