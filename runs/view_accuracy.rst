The partition views against flat timing
=======================================

Runs of 2026-12-26 and 2026-12-27 on copies of the release build of commit
37e9428 (layout, SPEF and views of every level unchanged). The views were
written again by ``flow/write_views.tcl`` of commit e073214, the check is
``make view-accuracy`` of commit 988c3af, and the guard trial ran
``flow/route_swap.tcl`` with the setting of commit 7e1d6f5. Figures
through the SRAMs are estimates, since the fakeram views are typical only.

The release views
-----------------

The release's top read its paths into the banks' ``scan_in`` pins 43 to
45 ps better against the banks' Liberty views than flat timing did. We
timed the worst of them in three sessions, each with the release's
constraints: flat timing (``sta``, all netlists and SPEF files), the top over
the views (top netlist, top SPEF, ``mdu_bank_slow.lib``), and the bank's own
view session (``openroad``, as ``write_views.tcl`` sets it up). At SS::

    flat    wire12573/Y  1384.16, u_bank1/hold2808/A  78.91 slew  1404.22,
            hold2808/Y  84.19  1488.41, rd_data[170]_reg/SI 1542.23,
            CLK 1630.17, setup 31.70, slack 23.24
    views   wire12573/Y  1375.96, u_bank1/scan_in[1]  78.33 slew  1395.72,
            u_bank1/clk 1426.20, library setup time 71.00, slack 68.48
    bank    scan_in[1] 0.00 slew, hold2808/A 0.76 slew, hold2808/Y 54.55,
            SI 108.39 after the pin, CLK 195.62 after clk

The view reads this path 45.2 ps better. Its constraint, -71.00 ps in
``mdu_bank_slow.lib``, is the bank session's 103.23 ps of data delay plus
31.69 ps of setup less 205.92 ps of clock delay, all without derates.
``write_timing_model`` wrote the same file with the derates set to 1.0, and
with ``set_input_transition 80`` on the data pins its ``scan_in[1]`` setup
rose from -71.0 to -41.9 ps. The parts of the 45.2 ps:

.. list-table::
   :header-rows: 1

   * - Cause
     - Part (ps)
   * - Input slew at the first cell behind the pin (HB2 ``hold2808`` takes
       84.19 ps at 78.9 ps and 54.55 ps at 0.8 ps)
     - +29.6
   * - Derates missing from the constraint (5% of the 103.2 ps of data and
       of the 205.9 ps of clock)
     - +15.5
   * - Port budgets counted from the top's own flops, in flat timing from
       the mean over all flops (reference clock arrival 1155.9 against
       1164.1 ps), which is no property of the view
     - +8.2
   * - Clock arrival at the bank's first clock cell (1428.5 ps through the
       view's clk pin capacitance, 1423.4 ps flat)
     - +5.1
   * - Clock slew at that cell (the bank's tree takes 206.8 ps from 86.9 ps
       of slew and 193.3 ps from an ideal edge, both derated)
     - -13.5
   * - Wire, second buffer and setup time
     - +0.6
   * - Total
     - +45.5

The view session already had no driving cell, so the ideal edge at every
pin comes from its absence. Two more faults of the views showed in the
other pin classes:

- A Liberty arc has one delay, and ``write_timing_model`` gives the latest.
  In the fast view, which the top judges hold against,
  ``u_bank1/desc_args[20]`` has 227.9 ps at 4.35 fF and a 40 ps clock slew,
  while its earliest arrival is 219.7 ps (both without derates).
- The hold constraints also lack their derates. ``scan_in[1]`` at SS and an
  80 ps slew: 75.0 ps without, 92.4 ps with.

An output's ``capacitance`` in the view is its wire inside the partition,
and the top counts it into the load of the arc: ``u_dispatch/cmd_slot[31]``
has 9.00 fF, the top's timing put 22.70 fF on the arc, and flat timing
22.64 fF on the driver inside. So the tables' loads are the whole net.

The fix (commit e073214)
------------------------

``write_views.tcl`` keeps ``write_timing_model`` for the frame of each view
(pins, capacitances, clock tree arcs) and replaces its timing:

- Each input's setup and hold constraint is measured on the session with
  the derates of the constraints, over a slew at the pin of 10 to 320 ps
  and a slew at ``clk`` of 10 to 160 ps. With no uncertainty, the setup
  constraint is the period less the required time at the pin, and the hold
  constraint the required time. With the derates at 1.0 and ideal edges,
  this gave the frame's constraints at all 167 bank inputs to within
  0.001 ps.
- Each output's clock-to-output delay and slew is measured without derates
  over the clock slews and seven loads, the latest arrival in the slow and
  typical views and the earliest in the fast view. Each load is set less
  the output's own wire. A load set after the SPEF is read keeps its old
  timing (``cmd_slot[31]`` of the dispatch stayed at 429.05 ps from 1.44
  to 5.76 fF and read 444.80 ps once the SPEF was read again), so the SPEF
  is read again after each load.

A view stage now takes 94 to 104 s for a partition (bank slow, dispatch
fast), against 21 to 28 s. The abstract, netlist, GDS, SPEF, ``.clock``
and corner SDC files came out byte-identical. The bank's ``mdu_bank.sdc``
came out so once, and once with its two SRAM derate lines in another order,
from the same script and database.

The check (commit 988c3af)
--------------------------

``make view-accuracy`` runs ``scripts/view_accuracy.tcl`` in four ``sta``
sessions: flat timing and the top over the views, each at SS for setup and
at FF for hold. For every partition pin but ``clk`` it takes the worst slack
through the pin: in flat timing at the leaf pins behind an input or in
front of an output's loads, over the views at the view's pin. Both sides
count the top's port budgets from the ideal clock edge, and both leave out
clock reconvergence pessimism: with it, flat timing gave the load pins of
``u_bank0/rd_data[245]`` 17 ps less slack than their worst path. Pins that
neither side times (``scan_en`` held by case analysis) are counted and left
out, and a pin timed on one side only fails.

A pin fails when the views read it more than 10 ps better or more than
20 ps worse than flat timing. The 10 ps is what the top's partition input
guard allows for, and it clears the 8.1 ps measured below. The 20 ps
clears the 18.4 ps by which the views read the dispatch's ``cmd_slot``
nets into ``u_bank3`` too slow. Both come from the same nets, which a
partition drives (below). A view that is pessimistic costs margin only, so
the wider bound stands.

``make view-accuracy`` took 71 to 91 s with ``-j 2`` on three cores, each
flat session about 2.0 GB. ``make view-accuracy-selftest`` reuses its flat
tables and took 26 to 29 s::

    views: FAIL views SS, scan_in u_bank1/scan_in[1] setup slack 678.3 ps against the views, 627.4 ps flat, +51.0 ps beyond the 10.0 ps allowed
    views: FAIL views FF, data input u_dispatch/desc_args[84] hold slack 182.3 ps against the views, 159.1 ps flat, +23.1 ps beyond the 10.0 ps allowed
    views: FAIL views SS, BANK_LIB build/view-accuracy/selftest/missing/none.lib is missing or empty
    views: self-test pass, the short setup constraint, the short hold constraint and the missing view all fail

Both targets are steps of ``make signoff``, after the flat self-test.

.. list-table:: Views minus flat timing at every partition pin, release layout (ps; positive is the view optimistic)
   :header-rows: 1

   * - Pin class
     - Pins
     - Setup at SS, release views
     - Setup at SS, e073214
     - Hold at FF, release views
     - Hold at FF, e073214
   * - data in
     - 1,166 (and 5 untimed)
     - +18.0 to +91.2
     - -18.4 to +6.4
     - -27.9 to +13.8
     - -6.0 to +8.1
   * - data out
     - 2,745
     - -0.3 to +91.2
     - -18.4 to +6.4
     - -22.0 to +13.8
     - -6.0 to +8.1
   * - ``scan_in``
     - 10
     - +22.9 to +60.6
     - +1.3 to +6.0
     - -11.4 to +3.1
     - -3.5 to +0.6
   * - ``scan_out``
     - 10
     - +8.8 to +14.4
     - -6.6 to -0.4
     - +2.8 to +7.1
     - +0.9 to +5.0
   * - pins failing the check
     -
     - 3,804
     - 0
     - 82
     - 0

The release views were worst at the dispatch's ``desc_len[15]`` input,
+91.2 ps, and at ``u_dispatch/scan_in[0]``, +60.6 ps. With the new views the
largest optimism at SS is ``u_bank1/cmd_len[3]``, +6.4 ps, and at FF
``u_dispatch/desc_args[84]``, +8.1 ps. The largest pessimism is
``u_bank3/cmd_slot[2]`` at SS, -18.4 ps. We traced three of these nets,
all driven from inside a partition:

- ``u_bank0/rd_data[7]`` (hold +7.7 ps): the bank's SPEF has 3.72 fF on the
  net and the top's 3.90 fF, and flat timing reads 5.96 fF of wire.
- ``u_bank1/desc_args[20]`` into the dispatch (hold +8.1 ps): flat timing
  has 3.12 fF on the driver, the top over the views 4.35 fF.
- ``u_dispatch/cmd_slot[26]`` into ``u_bank3/cmd_slot[2]`` (setup
  -18.4 ps): the top over the views puts 23.98 fF on the arc (14.34 fF of
  the top's wire, 5.73 and 3.91 fF of the two pins), flat timing 20.09 fF
  on the driver. The views reach the bank's first cell 17.6 ps later and
  with 216 against 189 ps of slew.

So flat timing joins less of a partition-driven net than the SPEF files
hold, and the views read those nets slower, which is pessimistic for
setup and optimistic for hold. Why the join loses it was not found. The
other pins were not traced.

The guard (commit 7e1d6f5)
--------------------------

The top's swap stage guarded every path into a partition pin with 55 ps
because of the release views. It now guards with 20 ps: the 10 ps that the
check allows the views, and the 9.0 ps by which the top's own flops arrived
before the flat mean at SS in the release run (551.6 against 560.6 ps).
The second part is a matter of the top's clock balance, not of the views.

``flow/route_swap.tcl`` ran on a copy of the release top's ``5_route.odb``
with the new views (8 threads). With the guard at 10 ps nothing moved,
and with 20 ps::

    route: top flops 596.2 ps late at SS after 88 swaps (partitions 595.4 ps), 292.0 ps early at FF (partitions 306.3 ps); setup at SS 26.8 to 12.7 ps, hold at FF 0.4 to 1.2 ps
    route: worst max path at SS after the balance, scan_in[3] to u_bank1/scan_in[1], 12.7 ps
    route: 1 paths into partition pins under 20 ps at SS, 1 of the top's cells moved to L, 1 tried, hold at FF 1.2 to 1.2 ps
    route: partition pin u_bank1/scan_in[1], setup at SS 12.7 to 20.5 ps

Flat timing over that top (netlist written from ``5_swap.odb``, its SPEF
from the stage) with the release partitions::

    flat: func SS setup 8.9 ps, hold 27.0 ps, tns 0.0 ps setup, 0.0 ps hold
    flat: func FF setup not timed, hold 1.2 ps, tns 0.0 ps hold

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (55 ps, release views)
     - Guard 20 ps, new views
   * - Guarded paths into partition pins, top against the views, SS
     - +60.4 to +65.9 ps
     - +20.5 ps
   * - Flat setup at SS, func
     - +20.3 ps
     - +8.9 ps
   * - Flat hold at FF, func
     - +1.2 ps
     - +1.2 ps
   * - Top cells moved to L by the guard
     - 4
     - 1

The release trial's ECO relink took 2.1 ps off flat setup at SS, so the
top over the ECO should read about +6.8 ps. That was not run.

The top rebuilt over the new views
----------------------------------

The top's stages from the scan stage through global routing ran on the
release top's synthesis netlist, in a scratch folder, with the new views
(8 threads each)::

    place: 16794 instances, 23.4 ps worst setup slack, 0.0 ps total
    timing: mdu_top 5_cts, 19942 instances, 830 in the clock tree, setup -8.1 ps (tns -8.1) at SS, hold 10.0 ps (tns 0.0) at FF, clock latency 470.44 to 690.21 ps, skew 219.78 ps at SS
    timing: mdu_top 5_grt, 20270 instances, 830 in the clock tree, setup 12.1 ps (tns 0.0) at SS, hold 10.1 ps (tns 0.0) at FF, clock latency 481.33 to 711.09 ps, skew 229.76 ps at SS

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Release
     - New views
   * - Instances
     - 19,494
     - 20,270
   * - Hold buffers
     - 1,630
     - 2,166
   * - Setup at SS
     - +15.9 ps
     - +12.1 ps
   * - Hold at FF
     - +10.0 ps
     - +10.1 ps
   * - Overflow
     - 0
     - 0
   * - Clock latency at SS
     - 478.3 to 648.9 ps
     - 481.3 to 711.1 ps

The fast views' earliest arcs and derated hold constraints cost 536 more
hold buffers. The worst setup path is now ``scan_in[2]`` into
``u_bank1/scan_in[0]``, whose pin sees 247 ps of slew. The latest flop,
``head_flit[58]_reg``, came 62 ps later than the release's latest. Its
cause was not looked into. Detailed routing then ran on three cores beside
other jobs and was killed (status 137) after 31 minutes, in its second
iteration with 7,807 violations left from the first. It was not run again,
so the rebuilt top has no swap stage, sign-off or flat timing.

What was not checked
--------------------

- The guard trial ran on the release top. The rebuilt top is in the
  section above.
- Flat timing after the ECO with the new guard, and the ECO levels' views
  against flat timing after the ECO.
- The typical views, hold at SS and setup at FF against the views, and
  shift mode. The check compares func mode only.
- ``mdu_top``'s own views, which the same script writes, against anything.
- The clock tree path arcs and the ``.clock`` files still come from an ideal
  edge at ``clk``. At the 86.9 ps the top gives ``u_bank1/clk`` at SS, the
  bank's tree took 13.5 ps longer than from an ideal edge, which the top's
  balance does not see.
- Why flat timing joins less of a partition's output wire than the SPEF
  files hold. Only the two nets above were traced.
