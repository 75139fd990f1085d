The top's clock tree against the partitions' measured flop latency
==================================================================

Runs of 2026-12-26 and 27, from 22:55 on. The release figures come from the
``make signoff`` of commit 37e9428, as the run record "The top's flops
against the partitions, and the release run" gives them. The new
ones come from one build of the top with the flow of commit ed578ad. It
started from the release's placed top (``4_place.odb``) and used the
release's partitions, views included. Figures through the SRAMs are
estimates, since the fakeram views are typical only.

Cause
-----

We read the release top's clock arrivals three ways: the tree stage's
``5_cts.odb`` with placement estimates, ``5_grt.odb`` with global-route
parasitics, and ``5_route.odb`` with its extracted SPEF (the swap stage's
``5_swap.spef``). Both sides are the mean of early and late arrival at SS,
which is how flat timing counts a flop. A partition's flops are its clock
pin's arrival plus the mean latency that its slow view session wrote
(``views/NAME_slow.clock``: bank 213.1 ps, dispatch 210.1 ps)::

    ps at SS           tree stage  global route  routed
    top's flops           565.3        578.7      515.4
    u_bank0 clk pin       362.6        373.9      337.5
    u_bank1 clk pin       373.4        383.8      339.9
    u_bank2 clk pin       376.6        384.4      346.8
    u_bank3 clk pin       380.2        386.7      334.6
    u_dispatch clk pin    397.7        403.5      343.7
    clkbuf_0_clk output   117.2        118.2       82.4

Three things put the routed top's flops 46.8 ps before the partitions'
(515.4 ps against 562.2 ps in flat timing):

- The tree stage took a partition's flops the mid-point of the slow view's
  shortest and longest clock tree path after its pin (bank 216.5 ps,
  dispatch 204.3 ps), and compared that with the late arrival of the top's
  flops. Its log read the top's flops 4.9 ps before the partitions'.
  Measured the same way on both sides, its own database put them 33.7 ps
  before.
- From the estimate to the routed database, the top's flops moved 49.8 ps
  earlier and the partitions' clock pins 36.8 ps (mean over their flops),
  a difference of 13.0 ps. The estimate takes every clock wire as M5. Of
  eight trunk nets compared (``report_net``), six routed with 25 to 48% less
  wire capacitance and two with 8 and 14% more. Cell delays moved by 1.2 ps
  or less on average. 30 ps of the drift lies on the wire from the clk port
  to the root buffer, which both sides share.
- Flat timing puts each partition's flops 9.1 to 9.3 ps later behind the
  clock pin than the view's mean, alike in all five instances. The view
  session times the clock port without input slew. The cause was not
  separated.

These add to 46.6 ps. Global-route parasitics are no nearer than the
placement estimate. They put the top's flops 28.8 ps before the
partitions'.

What the tree stage now does
----------------------------

``flow/cts.tcl``, section PARTITION CLOCKS, with the settings under TOP
FLOPS AGAINST THE PARTITIONS and CLOCK TREE in ``flow/settings_route.tcl``:

- Both sides are the mean of early and late arrival at SS. A partition's
  flops are its pin's mean plus the view's mean (``.clock`` file) plus
  ``partition_view_offset_ps`` (9.2 ps).
- The partitions are aimed ``partition_route_lead_ps`` (13.0 ps) ahead of
  the top's flops, for the drift above.
- A partition more than half a step (10 ps) late moves up the tree, and one
  more than half a step early gets BUFx8 buffers in front of its pin.
- The buffer next to the pin then takes whichever of BUFx4, BUFx8 and
  BUFx12f in the L and R flavour brings the partition nearest the aim. A
  partition without buffers that is still more than 5 ps early gets one if
  that brings it nearer.
- The cells next to the pins are tuned once more, since the first tuning
  moves the top's flops by a few ps through the shared nets.
- The balance is reported after legalization.

The swap stage (``flow/route_swap.tcl``) measures both sides the same way
on the routed database and keeps its balance for a top that is still more
than 5 ps early. Its slew swap now takes a driver of any flavour to the next
faster flavour that the flow places (R to L), and counts a net whose driver
has none (L cells, a partition's output) against the limit too. Before, such
a net was not looked at.

Trials
------

Each trial ran the tree stage on the release's placed top, 8 threads on
6 cores. Lines from the stage's log, at SS:

1. BUFx2 in front of the partitions, as before, aimed within half a step.
   A BUFx2 at a partition's pin takes 56 to 59 ps (pin load 10.7 to
   13.8 fF), so the first buffer moved a partition by 40 ps or more::

       check: u_bank0 flops at 584.1 ps against 553.2 ps aimed, 1 balance buffers, moved up 0 levels
       check: top flops at 565.0 ps against the partitions' 564.0 ps at SS, 1.1 ps apart for routing

2. BUFx8 in front of the partitions. The partitions lay from -5.4 to
   +11.2 ps of the aim. Global route: no overflow, setup +11.1 ps, hold
   +10.0 ps, 1,630 hold cells.
3. Partitions aimed to land early (within three quarters of a step), then
   their buffers moved to R one at a time while that brought them nearer.
   None moved, since each landed late or had no buffer, and ``u_bank0``
   lay 13.2 ps early.
4. The cell next to the pin tuned among six (BUFx4, BUFx8, BUFx12f in L
   and R). The partitions lay within -1.6 to +3.4 ps of the aim, but the
   tuning moved the top's flops, which left the sides 9.5 ps apart against
   13.0 ps aimed.
5. A second tuning pass against the new aim: 12.2 ps apart. Global route:
   no overflow, setup +12.3 ps, hold +10.0 ps, 1,620 hold cells. We
   started its detailed route. A probe of the tree stage's database then
   put the dispatch's flops 24.7 ps after the stage's line. The tuning had
   swapped masters without estimating the parasitics again, so the
   dispatch's long upper net was timed without its wire. We stopped the
   route.
6. Parasitics estimated after each swap, and the balance reported after
   legalization::

       check: u_bank0 flops at 555.8 ps against 552.4 ps aimed, 1 balance buffers (BUFx12f_ASAP7_75t_L next to the pin), moved up 0 levels
       check: u_bank1 flops at 555.5 ps against 552.4 ps aimed, 1 balance buffers (BUFx12f_ASAP7_75t_R next to the pin), moved up 0 levels
       check: u_bank2 flops at 553.0 ps against 552.4 ps aimed, 5 balance buffers (BUFx12f_ASAP7_75t_L next to the pin), moved up 0 levels
       check: u_bank3 flops at 552.8 ps against 552.4 ps aimed, 3 balance buffers (BUFx12f_ASAP7_75t_R next to the pin), moved up 0 levels
       check: u_dispatch flops at 553.2 ps against 552.4 ps aimed, 1 balance buffers (BUFx12f_ASAP7_75t_L next to the pin), moved up 4 levels
       check: top flops at 567.2 ps against the partitions' 554.1 ps at SS, 13.1 ps apart for routing
       timing: mdu_top 5_cts, 19106 instances, 822 in the clock tree, setup 16.2 ps (tns 0.0) at SS, hold 10.0 ps (tns 0.0) at FF, ...
       timing: mdu_top 5_grt, 19452 instances, 822 in the clock tree, setup 12.0 ps (tns 0.0) at SS, hold 10.0 ps (tns 0.0) at FF, ...

   Global route had no overflow and 1,592 hold cells. This is the
   candidate that was routed. With global-route parasitics, the sides lay
   18.9 ps apart, against -28.8 ps for the release's database, which then
   routed to -46.8 ps. That drift of 18.0 ps gave an expected +0.9 ps.

The routed candidate
--------------------

Detailed routing ended with 0 violations and 0 antenna nets. Its first
start was killed by the kernel for memory after 1,595 s, when the machine
ran short. The second took 2,673 s. The swap stage then read::

    route: mdu_top, 3 drivers moved to a faster flavour for load slew over 304 ps, 0 without one, worst 358.6 ps before and 314.2 ps after
    route: u_bank0 flops 523.1 ps at SS, 291.9 ps early at FF
    route: u_bank1 flops 518.5 ps at SS, 284.8 ps early at FF
    route: u_bank2 flops 516.1 ps at SS, 286.6 ps early at FF
    route: u_bank3 flops 507.4 ps at SS, 273.0 ps early at FF
    route: u_dispatch flops 504.5 ps at SS, 274.3 ps early at FF
    route: top flops 515.2 ps at SS against the partitions' 514.4 ps, 280.5 ps early at FF against 282.5 ps, 6 groups
    route: 4 data path cells moved to R for hold after the balance, 4 tried
    route: top flops 515.2 ps at SS after 4 swaps (partitions 514.4 ps), 280.5 ps early at FF (partitions 282.5 ps); setup at SS 33.3 to 33.3 ps, hold at FF -2.1 to 3.6 ps
    route: 0 paths into partition pins under 55 ps at SS, 0 of the top's cells moved to L, 0 tried, hold at FF 3.6 to 3.6 ps
    timing: mdu_top 6_final, 884334 instances, 822 in the clock tree, setup 32.8 ps (tns 0.0) at SS, hold 3.6 ps (tns 0.0) at FF, ...

The top's flops landed 0.8 ps after the partitions' by the stage's measure
(13.1 ps apart at the tree stage, 12.3 ps of drift against the 13.0 ps
allowed), so no clock buffer was swapped. The 4 swaps are data-path cells
for hold. Routing left -2.1 ps at FF on ``core_launch_ctx[7]_reg`` to
``u_read.context_bank[26]_reg``, two of the top's own flops, which global
route had repaired to its 10 ps margin. The swap stage used to mend hold
only after a balance. It now also mends when hold is under the floor
(5 ps), and it reached +3.6 ps with setup kept at +33.3 ps. The partition
input guard found no path under 55 ps.

In flat timing the partitions' flops lay only 1.7 to 3.1 ps behind their
views' mean, not the 9.2 ps of the release. That offset was measured behind
the release's BUFx2 pin drivers, and strong drivers now sit at the pins. So
the top's flops ended 7.8 ps after the partitions' in flat timing, against
0.8 ps by the swap stage's measure. The setting stays at 9.2 ps, as run.

The partitions spread more than in the release, by the drift of their own
branches from the estimate to the routed database. Against the root buffer,
whose output moved 34.8 ps earlier in both builds, the branches moved as
follows. The tree builder's branches are the same in both builds, and
``u_bank3``'s branch moved alike in both.

.. list-table::
   :header-rows: 1

   * - Clock pin, drift against the root buffer
     - Release
     - This build
   * - ``u_bank0``
     - +9.7 ps
     - +2.1 ps
   * - ``u_bank1``
     - +1.4 ps
     - -2.2 ps
   * - ``u_bank2``
     - +5.1 ps
     - -2.1 ps
   * - ``u_bank3``
     - -10.7 ps
     - -10.6 ps
   * - ``u_dispatch``
     - -19.2 ps
     - -13.9 ps
   * - top's flops
     - -15.0 ps
     - -17.2 ps

Flat timing, func at SS::

    flat mean 508.2 ps over 31225 flops, port limit 30 ps
    instance     level          flops    entry     mean earliest   latest  ports   offset  worst port register
    top          mdu_top         3157        -    515.2    452.7    547.9      0        -  -
    u_bank0      mdu_bank        5889    301.3    515.8    496.4    541.8    789    +27.6  u_bank0/cmd_len_q[3]_reg/CLK (u_bank0/cmd_len[3])
    u_bank1      mdu_bank        5889    296.4    511.7    492.4    537.8    789    +23.6  u_bank1/cmd_len_q[3]_reg/CLK (u_bank1/cmd_len[3])
    u_bank2      mdu_bank        5889    294.1    508.6    489.3    534.6    789    +20.4  u_bank2/cmd_len_q[3]_reg/CLK (u_bank2/cmd_len[3])
    u_bank3      mdu_bank        5889    285.3    500.5    481.1    526.5    789    -17.1  u_bank3/rd_data[387]_reg/CLK (u_bank3/rd_data[387])
    u_dispatch   mdu_dispatch    4512    285.2    498.4    466.4    515.7    755    -27.6  u_dispatch/cmd_slot[30]_reg/CLK (u_dispatch/cmd_slot[30])

Before and after
----------------

Gaps are the top's flops minus the partitions' (mean over their flops), by
the mean of early and late arrival at SS unless named otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (37e9428)
     - This build (ed578ad)
   * - Gap after the tree stage (placement estimate, views' mean plus 9.2 ps)
     - -33.7 ps (the stage's log, late arrival against the mid-point: -4.9 ps)
     - +13.1 ps, aimed at +13.0 ps
   * - Gap after routing (extracted SPEF, before any swap)
     - -46.8 ps (late arrival, as the swap stage then read it: -38.4 ps)
     - +0.8 ps
   * - Gap in flat timing, SS / FF
     - -10.0 / -14.8 ps, after 65 clock buffer swaps
     - +7.8 / -1.4 ps
   * - Swaps after routing
     - 65 clock buffers and 23 data-path cells (balance), 4 (input guard), 5 (slew)
     - 4 data-path cells (hold), 3 (slew)
   * - Top's hold cells, tree stage / global route
     - 1,488 / 1,630
     - 1,481 / 1,592
   * - Top's worst hold at FF, routed / after the swaps
     - +0.4 / +1.2 ps
     - -2.1 / +3.6 ps
   * - Top's setup at SS, finish stage
     - +33.4 ps
     - +32.8 ps
   * - Flat setup at SS, func
     - +20.3 ps (``scan_in`` to a bank scan input)
     - +15.9 ps (``u_bank1/rd_data[198]_reg`` to ``scan_out[3]``)
   * - Flat hold at FF, func / shift (shift: registers outside clock gates only)
     - +1.2 / +5.6 ps
     - +2.3 / +5.6 ps
   * - Port registers against the flat mean, SS
     - +28.4 ps (``u_bank2``)
     - +27.6 ps (``u_bank0``), -27.6 ps (``u_dispatch``)
   * - Port registers against the flat mean, FF
     - +23.3 ps (``u_dispatch``)
     - +24.8 ps (``u_bank0``)
   * - Scan enable, shift period, setup / hold
     - +4,971.4 / +131.6 ps
     - +4,965.4 / +141.6 ps
   * - Tree stage time (8 threads)
     - 172 s
     - 321 s, about 60 more parasitic estimates

Sign-off
--------

``signoff run signoff/mdu_top.toml --release -j 6`` over this top, from
01:20 to 02:13, gave SIGNOFF FAIL: 27 passed, and ``levels`` and ``record``
failed. Both fails come from the build folder, not from the top. The
partitions' own sign-off runs were not in this build folder, so ``levels``
found no run that had judged their GDS. The top's power then held no
partition power (``macro_power_mw`` 0, against 113.4 mW in the release),
and ``record`` failed power at 8.97 mW against the recorded 122.32 mW. The
top's own share was 8.97 mW against 8.91 mW in the release. The release's
``build/signoff/mdu_bank`` and ``mdu_dispatch``, which judged the same GDS,
were copied in, and the run was started again. Figures of the first run,
next to the release's:

.. list-table::
   :header-rows: 1

   * - Figure (``signoff run``, top)
     - Release 1.0
     - This build, first run
   * - Setup at SS
     - +35.7 ps
     - +30.8 ps
   * - Hold at FF / TT
     - +1.2 / +13.3 ps
     - +3.6 / +15.0 ps
   * - Port skew
     - 36.7 ps
     - 31.9 ps
   * - Clock slew at TT
     - 48.6 ps
     - 49.0 ps
   * - Clock skew, mean latency
     - 97.6 ps, 551.7 ps
     - 95.2 ps, 515.2 ps
   * - DRC beyond stock, LVS
     - 0, pass
     - 0, pass (160 of 800 windows, as in the release run)

The second run, from 02:13 to 03:05, ended with ``SIGNOFF PASS mdu_top:
29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``. Power
was 122.4 mW, 113.4 mW of it in the partitions (release 122.3 mW), and IR
drop 1.89% (release 1.89%). Setup +30.8 ps, hold +3.6 ps, port skew
31.9 ps and clock slew 49.0 ps read as in the first run.

The bank and the dispatch
-------------------------

Their stages were run again with the new flow in a scratch folder, from the
release's databases. ``5_cts.odb``, ``5_grt.odb`` and ``5_swap.odb`` of both
are byte-identical (md5) to the release's, and each ``5_swap.spef`` differs
from the release's only in its date line. The swap stage's slew line now reads, for the bank,
``1 drivers moved to a faster flavour for load slew over 304 ps, 0 without
one, worst 321.8 ps before and 306.1 ps after``, the same swap as before.
Their detailed route, finish and views were not run again.

How the top was built
---------------------

``flow/settings_route.tcl`` is an input of every backend stage, so ``make``
would have run every stage of the bank and the dispatch again from the tree
stage on. The top's stages were therefore run by hand, each with the command
and environment that ``make`` gives it (``LEVEL``, ``RESULTS``,
``FLOW_DIR``, ``CONSTRAINTS_DIR``, ``THREADS=8``), in a folder beside the
release's partitions. ``make flat-timing`` ran with each ``FLAT_*`` file
named by its absolute path, so that no stage was remade.

Open and unchecked
------------------

- The two offsets in the settings come from one routed top. The view
  offset (9.2 ps) belonged to the BUFx2 pin drivers of the release and was
  1.7 to 3.1 ps behind the drivers this stage now puts there, so the top
  landed 7.8 ps late in flat timing. A next run should measure it again or
  set it near 2.5 ps. That was not run.
- The partitions' own branches drifted by +2.1 to -13.9 ps against the
  root buffer from the estimate to the routed database, so the flat port
  registers lie at +27.6 ps (``u_bank0``) and -27.6 ps (``u_dispatch``)
  against the 30 ps limit, near it on both sides. The swap stage balances
  only the top's flops. Moving a partition after routing (its own balance
  buffers to R) was not tried.
- The first detailed route of the candidate was killed for memory. Its
  second run is the one above. The route of trial 5 was stopped by hand.
- The top's views were written again (``write_views.tcl``, all three
  corners) and not checked further.
- The handler-base ECO (``make eco-layout-mdu_top``) and ``make
  flat-timing-eco`` were not run over this top.
- The tree stage takes 321 s against 172 s, for the parasitic estimates of
  the tuning.

The top over the new views and the 2.4 ps offset
------------------------------------------------

A second top was built from 2_scan with the flow of commit 9f160fd. It used
the partitions of the release with the slew-table views of
``view_accuracy.rst``, 8 threads on 8 cores beside other runs. Lines from
its stages::

    check: top flops at 554.4 ps against the partitions' 538.9 ps at SS, 15.4 ps apart for routing
    timing: mdu_top 5_cts, 19910 instances, 826 in the clock tree, setup -51.6 ps (tns -51.6) at SS, hold 10.0 ps (tns 0.0) at FF, ...
    timing: mdu_top 5_grt, 20263 instances, 826 in the clock tree, setup 11.9 ps (tns 0.0) at SS, hold 10.0 ps (tns 0.0) at FF, ...
    route: mdu_top, 0 router violations, 0 antenna nets
    route: mdu_top, 4 drivers moved to a faster flavour for load slew over 304 ps, 0 without one, worst 371.7 ps before and 336.2 ps after
    Error: route_swap.tcl, 135 load slew 336.2 ps is still over 320 ps after the swap

Global route placed 2,164 hold buffers, against 1,592 over the release's
views. The new fast views no longer hide hold at the partitions' outputs.
The swap stage stopped on the slew limit. The net is a bus register's
input in front of ``u_bank2`` (``u_steer.bank[2].bus_flit[34]_reg/D``),
driven by a placement buffer (BUFx3) across the die. Three more such nets
read 301 to 339 ps. In the earlier build the worst one had read 358.6 ps
and 314.2 ps after the swap.

On a scratch copy of the stage, with the slew error left out, the balance
and the finish read::

    route: top flops 504.7 ps at SS against the partitions' 489.6 ps, 275.0 ps early at FF against 271.6 ps, 6 groups
    route: top flops 504.7 ps at SS after 0 swaps (partitions 489.6 ps), 275.0 ps early at FF (partitions 271.6 ps); setup at SS 8.3 to 8.3 ps, hold at FF -6.3 to -6.3 ps
    route: worst min path at FF after the balance, head_slots[1]_reg/QN to u_ingress.entry[0].data[132]_reg/SI, -6.3 ps
    timing: mdu_top 6_final, 883249 instances, 826 in the clock tree, setup -1.0 ps (tns -1.0) at SS, hold -6.3 ps (tns -7.0) at FF, ...

So this top landed 15.1 ps after the partitions, not on them. The
estimated 15.4 ps lead did not drift away in routing as it did in the
earlier build, and the hold mending tried no cell on the -6.3 ps scan
path. Flat timing of this build was started, but the run was stopped
unfinished, because its make began to rebuild the partitions. Neither
the cause of the smaller drift nor the hold mending's empty try list was
found. The tree stage's aim and the long bus nets must be settled before
the release run.
