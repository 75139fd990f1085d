Top routing, clean sign-off run and the handler-base ECO
========================================================

This record follows ``closure_run.rst``. It covers the stuck violation of
the rebuilt top's detailed route and its fix, the top's first routed
database of this flow and its sign-off, flat timing, the handler-base ECO
on the rebuilt dispatch, and the ``make signoff`` run from a clean checkout.
Times are wall-clock on this machine with other runs beside them.

The top's stuck violation
-------------------------

The rebuilt top's detailed route (flow of commit 1ea13cb) came down to one
violation by pass 16 and kept it through pass 48. The router's reports of
passes 10 to 40 name it::

    violation type: Metal Spacing
        srcs: net:VSS net:scan_enable_net_L5_139
        bbox = (121.8600, 182.4890) - (121.8780, 182.5030) on Layer M3

Earlier passes had the same kind at (121.75, 4.29) with
``scan_enable_net_L5_1``. Both nets are outputs of scan-enable leaf
buffers (BUFx8) placed at x = 120.3 and 121.5 um, under the VSS strap on M7
at x = 121.608 to 122.152 um. The top's grid joins its M2 rails to the M7
straps with stacked vias at every rail, which put a 0.508 um pad on M3 and
M4 every 0.54 um along each strap (``VIA23_1_7_78_78``, ``VIA34_1_7_78_78``
in the database). The buffer's output pin lay under that column, and every
way out on M3 came too close to a pad.

Fix (commits 0017993 and d885d78). The top's grid script names M7 in the
block property ``scan_enable_keepout``; the scan-enable tree then places its
nodes beside those straps with a margin of 1.5 um, and a node that the
legalizer puts back under a strap is moved to the middle of a free band and
legalized again, up to two more times. Partitions set no property and keep
their placement: their ``5_cts.odb`` came out byte-identical (md5) after the
change, so no later stage of theirs ran again.

.. list-table::
   :header-rows: 1

   * - Top, flow of commit
     - scan-enable nodes under an M7 strap after the tree
     - detailed route
   * - 1ea13cb
     - not counted (no keep-out)
     - 1 violation from pass 16 to pass 48, stopped
   * - 0017993 (margin 0.216 um, one legalizing run)
     - 12 of 240 output pins under a strap (13 nodes)
     - stopped at pass 0 for the next change
   * - d885d78 (margin 1.5 um, up to three legalizing runs)
     - 0 of 240, also at global route
     - 0 violations after pass 17, 2,188 s

The top of flow d885d78
-----------------------

Built with ``make final-mdu_top handoff-mdu_top`` on the rebuilt
partitions (8 threads; partitions byte-identical to those of the clean run
below)::

    check: scan enable tree, 0 of 240 nodes under the 74 supply straps on M7 after 3 legalizing runs
    timing: mdu_top 5_grt, 19494 instances, 826 in the clock tree, setup 15.9 ps (tns 0.0) at SS, hold 10.0 ps (tns 0.0) at FF, ... skew 170.60 ps at SS
    route: mdu_top, 0 router violations, 0 antenna nets
    route: mdu_top, 5 drivers moved to the L flavour for load slew over 304 ps, worst 330.5 ps before and 313.7 ps after
    timing: mdu_top 6_final, 884312 instances, 826 in the clock tree, setup 38.9 ps (tns 0.0) at SS, hold 0.4 ps (tns 0.0) at FF, ... skew 167.70 ps at SS

Router violations by pass: 7,368, 1,754, 1,395, 134, 41, 12, 10, 10, 4, 4,
4, 3, 3, 2, 2, 2, 1, 0. Hold cells at global route: 1,630.

Its sign-off run (``signoff run signoff/mdu_top.toml``) passed slack,
clocks and electrical, which had been pending since the second top layout;
it failed only on those three pending rows, which it asked to remove. They
were removed (commit 912fce0).

Flat timing on that top (``make flat-timing``)::

    flat: FAIL func SS, setup slack -4.4 ps, tns -4.4 ps
    flat: FAIL func SS, 3 port registers of u_bank2 lie beyond 30.0 ps of the flat mean, worst u_bank2/cmd_len_q[3]_reg/CLK +32.1 ps
    flat: func FF setup not timed, hold 0.4 ps, tns 0.0 ps hold
    flat: shift SS setup 5440.6 ps, hold 40.8 ps, tns 0.0 ps setup, 0.0 ps hold
    flat: shift SS scan_en setup 4973.4 ps at 31579 pins (31225 scan flops, 354 clock gates), ...
    flat: shift FF setup not timed, hold 5.6 ps, tns 0.0 ps hold
    flat: shift FF scan_en hold 144.0 ps at 31579 pins (31225 scan flops, 354 clock gates), ...

.. list-table::
   :header-rows: 1

   * - Flat figure
     - second top layout (f8c454c)
     - top of d885d78
   * - setup at SS, func
     - -38.0 ps
     - -4.4 ps at 1 endpoint
   * - hold at FF, func
     - -20.8 ps
     - +0.4 ps
   * - hold at FF, shift
     - -10.5 ps
     - +5.6 ps
   * - worst port register from the flat mean, SS
     - u_dispatch +93.1 ps
     - u_bank2 +32.1 ps (limit 30)
   * - scan_en setup at SS, hold at FF
     - +1526.8 ps, +18.4 ps
     - +4973.4 ps, +144.0 ps

The setup miss is an input path, ``core_rd_pop_ctx[3]`` to
``pop_valid[5]_reg``, with three HB2 hold cells (180 ps) from the top's
port hold repair. The flat run counts the input budget from the flat mean
clock arrival, and this register's clock arrives 64 ps before it. The
u_bank2 registers lie 11.6 ps after the flat mean on average after routing;
the tree stage had put them 2.8 ps after the top's flops, inside its 20 ps
balance step. Both rows stay in ``signoff/pending``.

The clean ``make signoff`` run
------------------------------

``make signoff`` was started at 00:26 on a fresh clone of commit d885d78
with an empty ``build/`` (a first start at 0017993 was stopped after 20
minutes for the keep-out change). Before its sign-off steps read them, the
checkout was moved forward to later commits (b17fdd0 at 02:01, then
dd2695d, 6077349, d1f4179): these change the ECO's layout script, the top
ECO stage, ``signoff/pending``, ``runs/signoff.csv`` and records, and no
file that a layout stage before them had read (the flow, constraints, RTL
and ``scripts/signoff.sh`` are those of d885d78). Steps, from
``build/signoff-steps``::

    signoff: pass layout-mdu_bank (6896 s)
    signoff: pass layout-mdu_dispatch (5650 s)
    signoff: pass layout-mdu_top (5147 s)
    signoff: pass signoff-mdu_bank (1542 s)
    signoff: pass signoff-mdu_dispatch (3562 s)
    signoff: pass layout-eco-mdu_dispatch (6414 s)

    signoff: pass signoff-mdu_top (3679 s)
    SIGNOFF PASS mdu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: pass layout-eco-mdu_top (2 s)
    signoff: pass signoff-mdu_dispatch_eco (751 s)
    SIGNOFF OPEN mdu_dispatch-eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, faults

Both partitions give SIGNOFF PASS (29 passed, record within 2% of
``runs/signoff.csv``), and so does the top (30 passed, record 20 of 20,
against the row written by the record run below). The dispatch ECO's step
is OPEN on the pending hold miss alone. The run was stopped at 05:27, in
its top ECO sign-off step, to leave the machine to the CI run before
landing, so that step and the scan, floorplan, flat and IR steps after it
have no result of their own. The databases of every level are byte-identical
(md5) to those of the second build that the top's record run read; the
SPEF files differ only in their date line and the GDS files only in their
date fields (564, 570 and 822 bytes).

Sign-off of the top on those databases, ``signoff run
signoff/mdu_top.toml --record`` (the first such run was stopped by the
kernel's out-of-memory killer while three detailed routes ran beside it,
and was run again): SIGNOFF PASS, 29 passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - mdu_bank
     - mdu_dispatch
     - mdu_top
   * - setup at SS
     - +11.2 ps
     - +20.8 ps
     - +40.6 ps
   * - hold at FF
     - +4.1 ps
     - +2.0 ps
     - +0.4 ps
   * - port skew
     - 20.4 ps
     - 17.9 ps
     - 34.2 ps
   * - clock slew at TT
     - 41.7 ps
     - 30.7 ps
     - 48.6 ps
   * - IR drop
     - 0.55%
     - 0.32%
     - 1.89%
   * - power
     - 24.3 mW
     - 16.0 mW
     - 122.3 mW
   * - DRC beyond stock
     - 0
     - 0
     - 0

The handler-base ECO
--------------------

First run (commit 11b3d6c, on the dispatch of flow d885d78). The ECO script
copied the changed cones (56 changed points, 37 new flops, 2 removed, 208
gates copied, 70 database nets reused), swept 27 dead cells, spliced the
new flops into chain 0 (2,256 to 2,291 flops), removed every signal wire
and handed the block to the flow's global route, detailed route, swap and
finish stages. The router reached 0 violations in pass 4. The netlist was
proved equivalent to the patched synthesis (5,330 miter inputs). Sign-off
(``signoff run signoff/mdu_dispatch_eco.toml``): everything but slack and
record passed, frozen included; setup +6.3 ps, hold -3.0 ps at FF on
``desc_slot[26]`` to ``prefetch[3].u_prefetch.input_word[2]_reg``, launch
10 cycles, 276 cells added, 15,273 nets rerouted, 0 DRC.

Second run (commit b17fdd0, in the clean run): hold buffers on the input
port paths to 15 ps on global-route parasitics before the flow's stages
(132 cells). ``signoff run signoff/mdu_dispatch_eco.toml --record``:

.. list-table::
   :header-rows: 1

   * - Figure
     - closed dispatch
     - after the ECO
   * - setup at SS
     - +20.8 ps
     - +13.2 ps
   * - hold at FF
     - +2.0 ps
     - -5.6 ps (2 endpoints; -1.4 ps at TT)
   * - adder path, setup at SS (flow's report)
     - 665.1 ps to the table pins
     - 87.0 ps
   * - cells added, removed, moved, resized
     - \-
     - 421, 102, 806, 59
   * - nets rerouted
     - \-
     - 15,437
   * - launch latency
     - 10 cycles
     - 10 cycles
   * - port skew, clock slew at TT, IR drop, power
     - 17.9 ps, 30.7 ps, 0.32%, 16.0 mW
     - 23.0 ps, 45.0 ps, 0.32%, 16.1 mW
   * - DRC beyond stock, LVS, frozen, equivalence
     - \-
     - 0, pass, pass, pass

The hold miss is ``desc_args[183]`` to
``prefetch[2].u_prefetch.input_word[83]_reg``: one hold buffer and the
input buffer, with the capture register on a leaf 33 ps after the mean
arrival that the port budget counts from. The port margin at global route
did not survive the flow's setup repair rounds and detailed routing. A
third trial, not in the chain, moved that path's hold buffer from the L to
the R flavour on the routed block: hold at that stage's SPEF went from
-1.3 ps to +1.5 ps, while the finish stage's extraction had read 2.4 ps
less than that SPEF. The miss stays in ``signoff/pending``.

The top over the ECO (``make eco-layout-mdu_top``, commit 6077349): the
dispatch's abstract keeps its outline and pins, but its bloated
obstructions start at x = 0.097 um instead of 0.229 um, which stopped the
first version of the stage. The finish stage over the ECO's views gives the
same database byte for byte as the closed top, and the same report: setup
+38.9 ps, hold +0.4 ps at FF. Sign-off refuses that identical database as
the ``[frozen]`` start; with the closed top's DEF as the start, netlist,
placement and pins pass and the outline fails because the core is taken
from the rows. Sign-off's ``macros`` check also fails: the top's database
holds the closed dispatch abstract, and the ECO's LEF differs from it in the
obstructions of ten layers. Both items are pending; the stage should read
the closed top again with the ECO's abstract, after which the top's
database is no longer identical to the closed one.

Flat timing after the ECO (``make flat-timing-eco`` on the clean run's
databases)::

    flat: FAIL func SS, setup slack -6.9 ps, tns -8.3 ps
    flat: FAIL func SS, 3 port registers of u_bank2 lie beyond 30.0 ps of the flat mean, worst u_bank2/cmd_len_q[3]_reg/CLK +31.9 ps
    flat: func FF setup not timed, hold 0.4 ps, tns 0.0 ps hold
    flat: shift SS scan_en setup 4972.3 ps at 31614 pins (31260 scan flops, 354 clock gates), ...
    flat: shift FF setup not timed, hold 2.2 ps, tns 0.0 ps hold
    flat: shift FF scan_en hold 144.2 ps at 31614 pins (31260 scan flops, 354 clock gates), ...

The worst setup path is the top's input path of the closed design,
``core_rd_pop_ctx[3]`` to ``pop_valid[5]_reg``, now 2.5 ps worse, with a
second one (``core_rd_pop_ctx[1]``, -1.4 ps). Flat hold passes in both
modes: the dispatch's hold miss at its budgeted input does not appear with
the top's real input paths in front of it. The u_dispatch port registers
moved from +23.0 to +29.5 ps from the flat mean.

Hand mutants side by side (commit 09c1d2b): ``make eco-mutants`` with four
at a time caught all 8 as before (34 minutes with three detailed routes and
two sign-off runs beside it), and a patch that only changes a comment in
``rtl/mdu_dispatch.v`` (``ECO_MUTANTS=noop.patch``) is reported as
``survived`` and fails the target (exit 2).
