Aging and core_enable mends
===========================

Two function bugs in the delivered design (the RTL frozen at 0fee819 with the
handler-base ECO applied) came from legal input. Both are mended in
``mdu_dispatch`` (commit ed84859), so the layout was built again from the RTL
at every level (see "The new layout" below).

Aging at age_limit 1 and 2
--------------------------

The interface specification bounds the wait of a less urgent head at
``age_limit`` + 3 launches of other priorities. The arbiter took the aged heads
as candidates and then the most urgent of them. A winner's queue restarts at
age 0 and is aged again after ``age_limit`` pass-overs, so with ``age_limit``
1 and two busy more urgent queues one of them was always aged when the
priority 3 head was, and won every grant against it. With ``age_limit`` 2 and
three busy queues the same happened.

Among aged heads the one with the highest age now wins, the more urgent
between equal ages. With ``age_limit`` 0 the arbiter is still plain priority
order, because every head is aged there and ages would otherwise decide. The
six age comparisons run beside the ``age_limit`` compare, so the arbiter
stays a one-cycle loop. A head is aged after ``age_limit`` launches of
others, and then at most the three other queues can be older than it, each
once, because a winner's age returns to 0.

core_enable = 0
---------------

A write of 0 to ``core_enable`` stopped every launch. Message credits come
back only at launch, so once a bank held 16 unlaunched messages the next
header waited at the ingress FIFO's head, credits to the router stopped, and
the configuration packet that could enable a core again waited behind it for
good.

Letting configuration flits pass a waiting header does not mend it. The
router sends a message's flits together, and a header with seven or more
payload flits fills the 8-entry FIFO before the packet behind it can be
sent, so that packet would still wait in the router. Launches must go on,
so a write whose ``core_enable`` field is 0 is now ignored and the register
keeps its value. At least one core is then always enabled.

Tests
-----

The reference model follows both rules. Its tests gain the aging cases at
``age_limit`` 1, 2, 3, 4 and 8 with two and three busy queues, plain order at
``age_limit`` 0, and the ignored write (26 tests). Six of them fail on the
previous model, and all pass on the new one (``make model``).

The bench's aging check counted about ``age_limit`` + 5 launches from 10
cycles after the header left the FIFO, which let the first bug through. It
now counts launches of other priorities after ``max(c + 7, p + 4)`` against
``age_limit`` + 3, as the interface specification states, in every run. Two
cases are new. ``signoff``'s design check allows at most 12 bench runs, so
they open two existing runs:

- ``contention`` starts with the aging case: the stream at ``age_limit`` 1
  (400 messages alternating priorities 0 and 1, one priority 3 message as the
  41st, contexts held 20 to 40 cycles after the last flit), then 8,000 cycles
  of random traffic of all four priorities to slow cores at ``age_limit`` 2.
- ``config`` starts with the core_enable case: a write of 0, 17 priority 0
  messages with L = 0 and a write of 4'hF; then a mask of 4'b0100, a write of
  0 with junk in the upper data bits, and 12 messages that must all go to
  core 2.

``make bench`` with the RTL of cf9df83 (before the mend) and the bench of
49abdf6 fails exactly these two runs; the other ten pass::

    config: ERROR cycle 2005: core_enable written to 0: 0 of 17 messages of priority 0 launched in 2000 cycles, 3 flits not credited, the MDU stopped taking flits
    contention: ERROR cycle 1938: message 40 of priority 3: 375 launches of other priorities after cycle 698 (header credit in cycle 691, ...), age_limit 1 allows 4
    contention: ERROR cycle 2100: message 425 of priority 3: 10 launches of other priorities after cycle 2057 (header credit in cycle 2050, previous launch of the priority in cycle 2031), age_limit 2 allows 5

With the mended RTL all 12 runs pass, with the same figures as before (link
1000 flits and 500 dispatches per 1000 cycles, launch latency 10 cycles).
The aging case, when it still was a run of its own, printed::

    aging: message 40 of priority 3, header in cycle 684, credit in cycle 691, launched in cycle 703

The handler-base ECO's bench (``make eco-bench``) passed its runs with both
cases too, as separate runs at 47401b6.

Not exercised: a message that may see an ``age_limit`` of 0 and a non-zero
value while it waits is checked against the larger value, and no run writes
0 to 0x201 during traffic.
The new layout
--------------

Both mends are in ``mdu_dispatch``, whose netlist changes, so every level was
built again from an empty ``build/`` on this machine, the partitions by
``make final-LEVEL handoff-LEVEL`` and then the rest by ``SIGNOFF_RELEASE=1
make signoff``. The flow's stages follow their inputs' content, so each
stage ran on the inputs of the commit named below. The bank's RTL and flow
are those of release 1.0, and its databases came out the same:
``signoff run signoff/mdu_bank.toml --release`` read setup +11.2 ps and
hold +4.1 ps, as in the release run.

The dispatch first stopped in the swap stage (commit ed84859)::

    route: mdu_dispatch, 1 drivers moved to a faster flavour for load slew over 304 ps, 0 without one, worst 365.7 ps before and 338.1 ps after
    Error: route_swap.tcl, 135 load slew 338.1 ps is still over 320 ps after the swap

The net is the winner select of the arbiter's 92-bit word mux (80 loads
behind ``place804``, a BUFx5). Global route had already left it at 326 ps:
a partition repairs slew in the first of the stage's three rounds only, and
the setup and hold repair and legalization of the later rounds put the net
back over the limit. The stage now repairs slew once more where a pin is
over the limit after the rounds (e7ba6bc)::

    check: 21 pins over the slew limit after the rounds, repaired again

The dispatch's global route and detailed route were run again (3,386 s on
8 threads), and its swap stage then found no net over 304 ps. The bank had
no pin over the limit, and its global route, run again with the new step,
wrote the same database (md5).

The top's tree stage now aims the partitions at the top's flops with no
routed-drift lead (34b756c), since the last top built before these mends
landed 15.1 ps after the partitions with a 15.4 ps lead. It repairs slew at
global route to 30% under the limit, where its bus nets had come out of
routing at 358.6 and 371.7 ps in the two builds before. The swap stage can
now mend a hold path without data cells by its launching flop's own clock
buffers (6d98e6d). The tree stage read::

    check: top flops at 509.9 ps against the partitions' 509.0 ps at SS, 0.9 ps apart for routing
    timing: mdu_top 5_grt, 19582 instances, 817 in the clock tree, setup 11.8 ps (tns 0.0) at SS, hold 10.0 ps (tns 0.0) at FF, ...

with 1,489 hold buffers at global route (2,164 in the build before).

The handler-base ECO's global route, on the new closed dispatch, read setup
-138.9 ps at SS against the guarded budgets on ``desc_len[3]``. Four of
the ECO's new flops load the capture leaf of that port's register
(``clknet_leaf_0_clk_regs``), the stage's hold repair saw -0.9 ps there and
put an HB2 (``hold3334``) on the port's own net in front of the kept path,
which took the path to -108.9 ps against the sign-off budget. A BUFx2 in
its place still read -11.0 ps, with 50.9 ps of hold at FF. A step after
the ECO's global route (``eco/port_hold.tcl``, f9f317b) removes such a cell
where its path misses the setup margin and hold at FF, less the cell's own
delay, keeps the margin and 5 ps more::

    eco: hold3334 (HB2xp67_ASAP7_75t_R) on desc_len[3] removed, hold at FF 86.8 ps less 45.2 ps of its own delay; setup at SS -108.9 ps
    eco: hold cells on input port nets: 1 removed, 0 moved to BUFx2_ASAP7_75t_R, 20 kept
    timing: mdu_dispatch 5_grt, 21324 instances, 942 in the clock tree, setup 16.3 ps (tns 0.0) at SS, hold 5.0 ps (tns 0.0) at FF, ...

Sign-off of the mended design
-----------------------------

``SIGNOFF_RELEASE=1 make signoff`` on f9f317b, from 14:18, over the
partitions built above. A first start at 13:56 was stopped when the ECO's
global route showed the -138.9 ps above. The second run was stopped at
16:21, before the top over the ECO had finished, because release 1.1 could
not be reached in it: the dispatch misses its die area goal.

.. list-table::
   :header-rows: 1

   * - Level (``--release``)
     - Verdict
     - Setup at SS
     - Hold at FF
     - Failed checks
   * - ``mdu_bank``
     - SIGNOFF PASS, 29 passed
     - +11.2 ps
     - +4.1 ps
     - none
   * - ``mdu_dispatch``
     - SIGNOFF FAIL, 27 passed
     - +6.8 ps
     - +4.6 ps
     - ``goals`` (die 7,093.4 um2, at most 7,073), ``record`` (wire length
       163,870 um against 168,800 recorded)
   * - ``mdu_top``
     - SIGNOFF FAIL, 27 passed
     - +8.4 ps
     - -6.6 ps
     - ``slack`` (hold, one endpoint in func and shift), ``levels`` (the
       dispatch's verdict), ``record`` (setup 8.4 ps against 40.6 ps
       recorded)
   * - ``mdu_dispatch_eco``
     - SIGNOFF FAIL, 27 passed (``frozen`` and ``equiv`` pass)
     - -3.8 ps
     - +3.0 ps
     - ``slack`` (setup, ``desc_args[139]`` to
       ``prefetch[2].u_prefetch.input_word[39]_reg/D``, one endpoint),
       ``goals`` (the same die area), ``record`` (wire length 3.3% off)
   * - ``mdu_top_eco``
     - not finished
     - \-
     - \-
     - \-

The dispatch's outline follows its cell area at 56% utilization and grew
by one row (0.27 um, 21.3 um2) with the arbiter's 124 more cells. Its
floorplan now holds the outline (1c79e4c). Run through detailed placement
in a scratch folder, it gave::

    floorplan: die 78.894 x 89.640 um, core 76.734 x 87.480 um, 2 macros
    floorplan: cells 2904.0 um2 over rows 5134.6 um2, utilization 56.6%
    timing: mdu_dispatch func, worst slack 74.6 ps, tns 0.0 ps, rd_req_ready[2]_reg/QN to rd_req_ready[2]

Flat timing of this build (``make flat-timing``) read setup +14.4 ps at SS,
hold -6.6 ps at FF in func (the top's path below) and +4.8 ps in shift
(registers outside clock gates only). The port registers lie within
+22.6 ps of the flat mean at SS (``u_bank3``) and +17.5 ps at FF, against
+28.4 ps in release 1.0, so the tree stage with no lead put the top on the
partitions. The floorplan checks and the scan flushes of the three levels
passed. The flat self-test failed: its late ``scan_en`` case, 9 ns late,
passed at SS (+29.5 ps at the scan-enable pins, the capture clock's 460 ps
latency covering it), so the self-test stopped there; an earlier account
of this run called it passed. The case now arrives 11 ns late, past the
10 ns shift period (c143ecf), and on the same build fails at all 31,579
scan-enable pins (-1,970.5 ps).

The top's hold miss
~~~~~~~~~~~~~~~~~~~

``u_steer.bank[1].bus_flit[116]_reg/QN`` to ``core_launch_entry[31]_reg/SI``
read +14.6 ps at FF at global route and -6.6 ps routed. The launching bus
register sits behind ``u_bank1``'s bus gate, the capturing one behind a
core's record gate. The swap stage's new mend by the launching flop's clock
buffers found no candidate: ``findInst`` was given the timer's names, which
for names with brackets do not match the database's
(``core_rd_data[252]_reg`` against ``core_rd_data\[252\]_reg``), so every
such flop was skipped, and so were data cells with brackets. With
``sta::sta_to_db_inst`` instead, and each path read before any swap (a
swap or a new path search frees the paths found before; the first try
crashed with signal 11 in ``PathExpanded::expand``), the stage run on a
scratch copy of this top's ``5_route.odb`` read::

    route: 3 data path cells and 7 launching clock buffers moved to R for hold after the balance, 39 tried
    route: top flops 463.1 ps at SS after 10 swaps (partitions 460.0 ps), 251.6 ps early at FF (partitions 254.2 ps); setup at SS 20.0 to 20.0 ps, hold at FF -6.6 to -0.2 ps
    route: worst min path at FF after the balance, core_rel_ctx[4] to rel_ctx[4]_reg/D, -0.2 ps

That leaves -0.2 ps on an input port path, which starts at a port and has
no cell to swap. This fix is on main (see the README); it was not run
through the finish stage or sign-off. A blanket hold margin for scan inputs
at global route would be costly: 1,731 of the top's scan inputs read under
25 ps at FF there.

``make view-accuracy`` failed on one pin pair: from ``u_dispatch/cmd_slot[27]``
to ``u_bank3/cmd_slot[3]`` the views read 24.1 ps less setup than flat
timing (486.6 against 510.7 ps), past the 20 ps allowed on the pessimistic
side. Every other pin lay within -4.3 to +3.3 ps for setup at SS and -2.7
to +8.9 ps for hold at FF, and its self-test passed. The IR split passed
(bank 0.55%, dispatch 0.32%, top 1.89%, 2.45% together).

Flat timing after the ECO (``make flat-timing-eco``) read setup +8.4 ps at
SS, hold -6.6 ps at FF in func (the same top path) and +8.4 ps in shift,
port registers within +22.4 ps (SS) and +17.4 ps (FF). The ECO's dispatch
alone misses setup by 3.8 ps against its port budget, while flat timing
with the top's real drivers reads that path with slack to spare.

Not checked in this run: the sign-off of the top over the ECO, which was
still running when the run was stopped. The ECO's setup
miss is on an input port path whose delay cells the ECO keeps from the
closed block; ``eco/port_hold.tcl`` looks only at paths under the setup
margin at global route, and every path read at least +16.3 ps there.

The second build of the mended design
-------------------------------------

The stages follow their inputs' content, so the bank's stages were kept
from the first build (its swap stage ran again on each change of the swap
script and wrote the same database each time); the dispatch, the top and
both ECO levels were built again on 2026-12-27 from 17:09. Each fix below
came from a path read in that build or in the first one, and each was run
before the next stage used it.

The dispatch's outline
~~~~~~~~~~~~~~~~~~~~~~

With the floorplan of 1c79e4c the dispatch came out at 78.894 x 89.640 um
(7,072.1 um2 against at most 7,073), utilization 56.6% at the floorplan.

Setup in the finish stage, and the port budgets' reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatch's finish stage read setup -0.6 ps at SS, on the input port
path from ``desc_src[8]`` to ``prefetch[1].u_prefetch.input_word[24]_reg``,
where its swap stage had read +12.8 ps from the same wires. The port
budgets count from the flops' mean clock arrival at the moment the
constraints are read. The swap stage read them before any SPEF, so that
mean came from the placement's wire estimate; the finish stage reads the
SPEF first. Both read in one session gave +12.8 ps in the swap stage's
order on either SPEF. The swap stage and the ECO's hold swap now read the
SPEF before the constraints as well as after them (720feb8). The same
order explains the top's -0.2 ps input port path of the first build's
scratch swap run (``core_rel_ctx[4]``), which sign-off had read at
+17.4 ps.

The swap stage also lifts setup under a per-level target by moving data
path cells from R to L (on for the dispatch at 12 ps, off for the bank and
the top), each swap kept only if its endpoint gains, worst hold holds and
no endpoint falls under the 5 ps hold floor. On the dispatch it moved 17
cells, and the finish stage then read setup +12.4 ps and hold +2.0 ps at
FF. The sign-off checks that give the recorded figures (``signoff run
signoff/mdu_dispatch.toml --only size,placement,routing,power,slack,
constrained,exceptions --record``) read setup +14.0 ps, hold +2.0 ps and
167,911 um of wire.

The launching-clock mend's floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's launching-clock mend and partition input guard refused a swap
that put more endpoints under the hold floor than before; they now refuse
one that puts any endpoint under it that was above it (6d2a4ec). On the
first build's routed top the stage then took the same 10 swaps.

The ECO's kept port paths
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's first run in this build read -147.3 ps of setup at SS after its
port hold step, on the path from ``desc_args[30]``: the global route
stage's legalization had carried ``input1475``, a kept do-not-touch buffer
of that path, 27 um from the port corner where the closed block has it
(do-not-touch does not stop the legalizer). The run was stopped before
detailed routing. The ECO now locks the kept cells in place, and its hold
swap unlocks them (8d23a9f); the next run read +12.6 ps at global route.

The ECO's hold swap also lifts setup under 12 ps by moving data path cells
from R to L (6d2a4ec). On a scratch copy of the first build's ECO it moved
``input1347`` and ``hold3210``, and the finish stage read +6.2 ps where it
had read -4.5 ps (sign-off -3.8 ps, ``desc_args[139]``).

Views and flat timing on the partitions' port nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make view-accuracy`` had failed the first build on
``u_dispatch/cmd_slot[27]`` to ``u_bank3/cmd_slot[3]``: 486.6 ps of setup
on the views against 510.7 ps flat. Two causes were found, both read on
that build.

- The dispatch's SPEF holds 7.42 fF on that net, 4.12 fF of it coupling to
  other port nets (``desc_args[228]``, ``desc_args[250]``, ``retire[13]``,
  ``cmd_slot[26]``). Flat timing, which reads each partition's SPEF with
  ``read_spef -path``, counted 4.30 fF of wire on the joined net, the
  top's 0.61 fF included; with the couplings of the dispatch's SPEF
  grounded first it counted 8.03 fF and read 488.7 ps. Flat timing and
  the flat side of ``make view-accuracy`` now read such copies, written by
  ``scripts/ground_coupling.py`` (365faa6). Flat func setup at SS on that
  build stayed +14.4 ps. Why ``read_spef -path`` loses these couplings
  was not traced.
- The views' clock-to-output tables were indexed by the total load, the
  frame's 7.42 fF of the output's own wire included, and every point under
  it was measured at no outside load, so the top interpolated across a
  flat stretch. They are now measured over the outside load only, and the
  outputs carry no pin capacitance (dcb2ad2). With views written so, the
  same pin read 491.1 ps against the first build's flat 510.7 ps (-19.6 ps).

The top's setup after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top, built over the second build's partitions with the fixes above,
came out of its finish stage at -9.9 ps of setup at SS on an input port
path (``core_rd_pop_ctx[6]`` through ``hold11393`` to ``pop_valid[7]_reg``),
which the partition input guard does not look at. Its swap stage's hold
mends had moved 6 launching clock buffers to R and taken hold at FF from
-5.1 to +5.7 ps. With the swap stage's setup target on for the top as well
(9f80016) it moved 5 cells from R to L (-9.0 to +16.9 ps in the stage), and
the finish stage read +16.1 ps and +5.7 ps. The checks of the recorded
figures read +17.4 ps and +5.7 ps. ``make flat-timing`` on this build read
setup +22.8 ps, hold +2.9 ps (func) and +5.7 ps (shift), port registers
within +26.9 ps of 30, and ``make view-accuracy`` passed with every pin
within -6.9 to +4.5 ps (setup) and -3.2 to +3.3 ps (hold).

The ECO's new flops and the port registers' clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO with its kept cells locked came out at setup +12.5 ps and hold
+4.2 ps, but ``make flat-timing-eco`` failed: 41 port registers of
``u_dispatch`` lay beyond 30 ps of the flat mean, the worst
``prefetch[1].u_prefetch.input_word[40]_reg`` at +37.3 ps at SS. Four new
flops on ``clkbuf_leaf_59_clk_regs`` had taken its load from 17.0 to
26.6 fF and its flops' clock from 291.1 to 304.4 ps (dispatch alone, SS).
The ECO stage now finds the clock nets of the closed block's port
registers (70 nets) and gives new flops only other leaves (b3f60f1). Run
through global route in a scratch folder, that leaf's latest flop read
314.9 ps against 328.2 ps, and the leaves that took the new flops clocked
internal flops only.

The release run
~~~~~~~~~~~~~~~

``SIGNOFF_RELEASE=1 make signoff`` ran on b3f60f1 from 20:02, every layout
up to date but the ECO's dispatch and the top over it, which it built
(the ECO's dispatch in 3,600 s: setup +12.8 ps, hold +3.3 ps at its finish
stage). The ``record`` rows of the top and both ECO levels had been written
beforehand by ``signoff run ... --only size,placement,routing,power,slack,
constrained,exceptions --record``.

- ``mdu_bank``: SIGNOFF PASS, 29 passed; setup +11.2 ps, hold +4.1 ps.
- ``mdu_dispatch``: SIGNOFF PASS, 29 passed; setup +14.0 ps, hold +2.0 ps,
  die 7,072.1 um2.
- ``mdu_top``: SIGNOFF FAIL, 28 passed; setup +17.4 ps, hold +5.7 ps.
  ``clocks`` failed: port skew 72.0 ps at SS and 56.9 ps at TT against
  55.6 ps (7 and 2 of 1,309 port registers over), and 66.4 ps of slew at
  TT on ``u_steer.wr_valid[1]_reg/CLK`` against 60 ps. The top's flops
  arrive from 390.3 ps (``pop_ctx[1]_reg`` on ``clkbuf_leaf_32_clk_regs``,
  which hangs directly on ``clkbuf_regs_0_clk``; whether the tree stage's
  late-leaf step, which moved leaves up 42 levels, put it there was not
  traced)
  to 533.7 ps (``rd_req_valid[1]_reg`` on ``clkbuf_leaf_1_clk_regs``),
  about a mean of 462.3 ps. The slow pin is a bus register on the mid-tree
  buffer ``clkbuf_2_2_0_clk_regs`` (6 loads, 34.2 fF, 73.2 ps at SS).
  ``record`` failed on power: 122.39 mW against 106.47 mW, which the
  ``--only`` run had written while the dispatch's own run of this build did
  not yet exist, so it had counted the dispatch by its Liberty alone.
  ``--only power --record`` then wrote 122.39 mW.
- ``mdu_dispatch_eco``: SIGNOFF PASS, 30 passed; setup +13.6 ps, hold
  +3.3 ps, launch latency 10 cycles.
- Own checks: all passed. Flat timing setup +22.8 ps, hold +2.9 ps (func)
  and +5.7 ps (shift), port registers +26.9 ps (SS) and +23.0 ps (FF);
  after the ECO +20.3 ps, +4.2 ps and +5.7 ps, port registers +27.4 ps and
  +23.0 ps; ``make view-accuracy`` and both self-tests, the scan flushes,
  the floorplan checks and the IR split (2.45% together).

- ``mdu_top_eco``: SIGNOFF FAIL, 30 passed; setup +17.4 ps, hold +5.7 ps;
  ``clocks`` failed on the same four items as the top, whose tree it keeps.
  Its power record had been renewed to 122.52 mW by ``--only power
  --record`` before its ``record`` check ran, which then passed.

The run passed 23 of 25 steps, from 20:02 to 21:59. The top's two clock
misses were not seen before the release run, since the ``--only`` runs of
the top left ``clocks`` out. They are not mended.

The top's clock tree after routing
----------------------------------

The release run's two clock misses at the top came from its routed tree,
which the tree stage had balanced on placement estimates. Measured on the
extraction of the top's ``5_route.odb`` (late rise arrival at SS against
the mean of its 3,157 flops, over the 1,309 port registers that sign-off
counts):

- ``clkbuf_leaf_32_clk_regs``, 140 um from the root buffer
  ``clkbuf_regs_0_clk`` that drove it, clocked 12 flops 82.7 ps early
  (``pop_ctx[1]_reg`` among them; sign-off had read 72.0 ps).
- ``clkbuf_leaf_1_clk_regs``, beside the root but hung on the branch buffer
  ``clkbuf_2_2_0_clk_regs`` 67 um away, clocked ``rd_req_valid[1]_reg`` and
  ``rel_ctx[1]_reg`` 70.8 ps late; ``clkbuf_leaf_4_clk_regs`` one port
  register 56.1 ps late. Each leaf carried a large dummy load of the tree
  builder (``CKINVDCx14``, ``CKINVDCx8``).
- ``u_steer.wr_valid[1]_reg``, ``u_steer.wr_sop[1]_reg`` and
  ``cfg_valid_reg`` hung directly on ``clkbuf_2_2_0_clk_regs``, whose wire
  spans about 250 um; the farthest saw 75.7 ps of slew at SS.

Global route estimates would not have served a mend before detailed
routing: on the same tree they put each leaf's flops from 23.7 ps before
to 30.8 ps after their routed place against the mean.

A new stage at the top, ``5_skew`` (``flow/clock_skew.tcl``, 36ec347),
measures the routed tree so, mends each place outside a 40 ps band and
routes the top again. Its first versions routed only the changed nets
among the kept wires, in a trial on a scratch copy of ``5_route.odb`` and
in a run in the build folder that was stopped after its first round; two
runs of the router alone over ``5_route.odb``, with no edit, were stopped
after their first pass's first 40%:

- With dummy loads removed first and a 45 ps band, two rounds took the
  port registers to -38.3 to +49.9 ps and the worst slew to 42.1 ps; setup
  and hold before the swap stage were -9.4 and -5.3 ps, against -9.3 and
  -5.1 ps on the unchanged database, which the swap stage had mended. The
  dummy loads moved their leaves by 16 ps at most.
- In the trial the router ended each round with about 100 violations
  that 64 passes did not clear. With no edit at all, its first pass over
  ``5_route.odb`` had found 85 by 30% of the die, on double-spaced clock
  nets beside the rails, where the detailed route stage had ended at
  none; with the non-default rules cleared it had found none by 40%. The
  run in the build folder, with the rules cleared, still ended its round
  with 14 shorts between its rerouted clock branches and kept wires, the
  same after those nets were routed again twice.

The stage therefore removes every signal wire after its edits and routes
the whole top again inside the guides, as the detailed route stage does,
in one round (47.9 minutes on 8 threads in the build). Its rules: balance
buffers in front of an early leaf (one BUFx2 moved a leaf by 21.9 ps at
SS in the trial); a late leaf moves to the nearest branch of its depth
that is nearer and no later, or else loses the dummy loads on its net and
its branch's, or else moves up a level; a flop pin over 60 ps of slew at
SS gets a buffer of its own.

In the build on 36ec347 it made 10 edits:

- two balance buffers in front of ``clkbuf_leaf_32_clk_regs``;
- ``clkbuf_leaf_1_clk_regs`` and ``clkbuf_leaf_17_clk_regs`` moved to the
  nearer branch ``clknet_2_3_0_clk_regs``;
- six dummy loads removed, from ``clkbuf_leaf_0``, ``_4``, ``_23`` and
  ``_24`` and from the branches ``clkbuf_2_0_0`` and ``clkbuf_2_2_0``;
- a buffer of its own for each of the three flops on
  ``clkbuf_2_2_0_clk_regs``.

The router ended at 0 violations. The stage then read the port registers
from -37.4 to +45.6 ps about the mean and the worst flop clock slew at
42.3 ps (SS). That is outside its 40 ps band on the late side, as the
stage's log says. Setup and hold before the swap stage were -8.7 ps and
-7.6 ps. The swap stage then moved 8 launching clock buffers to R for hold
(-7.6 to +5.6 ps) and 3 cells to L for setup (-5.3 to +14.5 ps). The
finish stage read setup +13.4 ps and hold +5.6 ps.

Sign-off of the third build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's figures in ``runs/signoff.csv`` were renewed first, by
``signoff run signoff/mdu_top.toml --only size,placement,routing,power,
slack,clocks,constrained,exceptions --record`` (setup +13.9 ps, hold
+5.6 ps, 122.37 mW, 571,535 um of wire; its ``clocks`` check passed all
ten items), and the top's four rows left ``signoff/pending`` (f783c5c).
Then, on f783c5c:

- ``signoff run signoff/mdu_top.toml --release``: SIGNOFF PASS, 30
  passed, in 3,095 s; setup +13.9 ps, hold +5.6 ps, port skew 47.2 ps at
  SS, 38.0 ps at TT and 36.0 ps at FF (at most 55.6 ps), clock slew
  31.5 ps at TT, clock skew 92.9 ps at SS (143.4 ps in the second build),
  IR 1.89%, 122.37 mW.
- ``make flat-timing``: setup +19.3 ps at SS, hold +2.9 ps (func) and
  +7.2 ps (shift) at FF; port registers within +26.8 ps of the flat mean
  at SS and +23.0 ps at FF (at most 30); ``scan_en`` hold +135.9 ps and
  setup +4,832.7 ps at 31,579 pins.
- ``make view-accuracy``: every partition pin within -6.8 to +4.1 ps for
  setup at SS and -3.2 to +3.3 ps for hold at FF.
- The top's floorplan check and ``make scan-flush-mdu_top
  SCAN_STAGE=6_final``: pass (two chains of 1,579 and 1,578 flops).

The handler-base ECO's layout stages follow file dates, and this
checkout's files were newer than the second build's, so ``make
eco-layout-mdu_top`` built the ECO's dispatch again (4,606 s beside
sign-off runs) from the same inputs. Its ``5_swap.odb`` and
``6_final.odb`` came out byte for byte those of the second build; its GDS
differs only in date stamps (KLayout's layout comparison finds the same
shapes) and its SPEF only in the date line. The top over the ECO was then
relinked from the new top and finished: setup +13.4 ps, hold +5.6 ps.

- ``signoff run signoff/mdu_dispatch_eco.toml --release`` (f783c5c, with
  the top over the ECO's pending rows already removed as in ee51a9f):
  SIGNOFF PASS, 30 passed; setup +13.6 ps, hold +3.3 ps, port skew
  16.7 ps, clock slew 50.4 ps, IR 0.32%, 16.05 mW, launch latency 10
  cycles, the second build's figures.
- The top over the ECO's records: ``--only size,placement,routing,power,
  slack,clocks,constrained,exceptions --record`` passed its eight checks
  (ee51a9f) but wrote 106.45 mW of power, since it ran while the ECO
  dispatch's run above was rewriting its folder and so counted that
  partition by its Liberty alone; ``--only power --record`` after that
  run had passed wrote 122.50 mW (f02b2b6).
- ``signoff run signoff/mdu_top_eco.toml --release`` (f02b2b6): SIGNOFF
  PASS, 31 passed, in 1,791 s; ``frozen`` with 0 changes to the top's
  netlist, placement, pins and outline, ``equiv`` pass; setup +13.9 ps,
  hold +5.6 ps, port skew 47.2 ps at SS, clock slew 31.5 ps at TT, IR
  1.89%, 122.50 mW. ``scripts/ir_split.py`` over it: 2.45% with the worst
  partition.
- ``make flat-timing-eco`` (ee51a9f): setup +16.4 ps at SS, hold +4.2 ps
  (func) and +7.7 ps (shift) at FF, port registers within +27.4 ps (SS)
  and +23.0 ps (FF) of 30.
- The ECO dispatch's scan flush, ``scripts/ir_split.py`` (bank 0.55%,
  dispatch 0.32%, top 1.89%, 2.45% together), ``make view-accuracy-selftest``
  and ``make flat-timing-selftest``: pass. The floorplan check's bad-input
  case on the new top failed as it should (2 failures).

The partitions' level runs are those of the release run on b3f60f1: their
layouts did not change. So every level has SIGNOFF PASS with the release
bars, and ``signoff/pending`` is empty.
