The rebuild from a clean checkout
=================================

``SIGNOFF_RECORD=1 make signoff`` was started at 19:21 on a fresh clone of
commit 769d307 with an empty ``build/``. Its flow is the one of
``closure_trials.rst``: the bus registers in the bank fronts, the clock
balance of gates, leaves and partitions, the scan-enable tree, 11 ps of hold
margin inside the banks, pinned thread counts (bank 4, dispatch 8, top 8)
and the post-route ECO stage ``5_eco``.

Changes during the run
----------------------

- At 20:31, before either partition reached ``5_eco``, the run's checkout
  was moved on to commit 7c6c6b7, which changes ``flow/eco_route.tcl``
  alone (the router's patches kept in held wires, close neighbours routed
  again). No input of an earlier stage changed.
- The dispatch's ECO round stopped on one router violation that it could
  not mend, between a routed net and a held one::

      violation type: Metal Spacing
        srcs: net:_02215_ net:net1176
        bbox = (14.1890, 5.5260) - (14.2070, 5.5350) on Layer M2
      Error: post_route_eco.tcl, 120 1 router violations left, see 5_eco.drc.rpt

  Both nets were written to ``5_eco.release`` by hand and ``make
  final-mdu_dispatch handoff-mdu_dispatch`` was run again in the same
  checkout, while ``make signoff`` was held. The second round added the
  same 12 cells and routed the two nets again with the 131 others: 0
  violations in 562 s. Commit e32f597 makes the stage write those nets
  itself; it was not in this run.
- The bank's ECO round (6 slew buffers, one resized cell and 89 hold
  cells, 192 changed nets and 498 neighbours) went on from pass 5 to pass
  41 with 9 to 19 violations, about 40 minutes, against held nets that the
  router may not move::

      [INFO DRT-0199]   Number of violations = 9.
      ...
      [INFO DRT-0195] Start 41st optimization iteration.
      [INFO DRT-0199]   Number of violations = 19.

  It was stopped at 22:05. Commits e32f597 (the nets of every violation go
  to the release file) and 1770e73 (the ECO router stops after 20 passes)
  were taken into the run's checkout, and ``make final-mdu_bank
  handoff-mdu_bank`` was run again, up to three times, while ``make
  signoff`` was held. These change only the ECO stage's inputs, so the
  bank's earlier stages were not run again. The dispatch's ECO round had
  passed before them and was not run again either.

What sign-off found in the ECO round
------------------------------------

The dispatch's second ECO round came out clean by the router's own count,
and ``signoff run signoff/mdu_dispatch.toml --record`` on it failed
routing::

    FAIL  routing      5 of 8 items passed, 453 s
      fail rules/Corner_Spacing/M2: 34 ... _00564_ and _05702_ at 36.666 57.411 um ...
      fail rules/Corner_Spacing/M3: 79 ... _00048_ and net1142 at 74.763 10.122 um ...
      fail rules/Corner_Spacing/M4: 2 ...

110 of the 115 violations pair a net that the round routed again with one
it held (wires of the 149 nets named compared between ``5_route.odb`` and
``5_eco.odb``). The detailed router checks new wires against the held
nets' special wires, but not for corner spacing. The run was stopped, and
the ECO stage was taken out of the chain (commit ffe530d): ``make
eco-LEVEL`` still builds it beside the chain. Both partitions were then
finished from ``5_route.odb``.

Slew after detailed routing
---------------------------

The bank's sign-off run on that finish failed one item::

    FAIL  electrical   11 of 13 items passed, 104 s
      fail slew/func/SS: 7 pins over; worst _28862_/A 0.3218 ns (at most 0.32)

All seven pins hang on one net whose slew global routing had met. Commit
1ea13cb adds ``5_swap`` between detailed routing and the finish: nets whose
load slew exceeds 95% of the 320 ps limit on the routed extraction get the
L flavour of their driver, whose layout differs from the R cell only in its
implant, so no wire moves. It moved one driver in the bank (321.8 to
306.1 ps) and none in the dispatch. ``make final-LEVEL handoff-LEVEL`` then
finished both partitions again, and both were signed off afresh.

A ``make grt-mdu_top`` started at 22:23 in the same checkout found the
partition stages' inputs changed under it, ran the bank's fast view while
the bank's finish was being rewritten, and stopped on a half-written SPEF
(``STA-1670 ... syntax error``). It was started again once both partitions
were complete.

.. list-table:: Partitions, rebuilt (flow figures are the stage reports')
   :header-rows: 1

   * - Figure
     - mdu_bank
     - mdu_dispatch
   * - clock tree: setup / hold after repair
     - +10.0 / -0.4 ps
     - +0.5 / +3.7 ps
   * - global route, budgets widened by 30 ps: setup / hold
     - +0.9 / +5.2 ps
     - +10.1 / +5.1 ps
   * - hold cells after global route
     - 2,414 (1,117 at flow 1a0a332)
     - 1,278 (1,257)
   * - scan-enable tree: buffers, levels
     - 294, 4 (chain of 616, up to 42 deep, before)
     - 217, 4 (475, up to 27)
   * - detailed route
     - 87 min, 4 threads, 0 violations
     - 69 min, 8 threads, 0 violations
   * - finish, flow extraction: setup / hold
     - +6.3 / +6.3 ps
     - +20.2 / +2.3 ps

Results
-------

Both partitions, finished from ``5_swap.odb``, were signed off afresh in
the same checkout (commit 1ea13cb)::

    SIGNOFF PASS mdu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdu_dispatch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - mdu_bank, flow 1a0a332
     - mdu_bank, rebuilt
     - mdu_dispatch, flow 1a0a332
     - mdu_dispatch, rebuilt
   * - setup at SS
     - +13.4 ps
     - +11.2 ps
     - +14.3 ps
     - +20.8 ps
   * - hold at FF
     - +1.9 ps
     - +4.1 ps
     - +2.0 ps
     - +2.0 ps
   * - port skew at SS
     - 20 ps
     - 20.4 ps
     - 19 ps
     - 17.9 ps
   * - clock slew at TT
     - 44.1 ps
     - 41.7 ps
     - 28.7 ps
     - 30.7 ps
   * - IR drop, worst rail
     - 0.58%
     - 0.55%
     - 0.32%
     - 0.32%
   * - power
     - 24.3 mW
     - 24.3 mW
     - 16.0 mW
     - 16.0 mW

The floorplan checks (utilization 56.1% and 56.3%, SLVT 0%, pins, two
chains each) and the scan flush of both chains of each partition pass on
the rebuilt databases. ``scripts/ir_split.py`` with the second top layout
gives 2.44% together (limit 3%).

The top was then taken to global route on the rebuilt partitions' views
(``make grt-mdu_top``, flow of commit 1ea13cb)::

    check: scan enable tree of 240 buffers to 3183 sinks, 1 > 4 > 10 > 23 > 201 on 5 levels and 1 repeaters, ...
    check: clock gates moved up 9 tree levels
    check: clock leaves moved up 14 tree levels
    check: u_bank0 flops at 602.8 ps against 609.9 ps of the top's, 1 balance buffers, moved up 0 levels
    check: u_dispatch flops at 628.8 ps against 609.9 ps of the top's, 0 balance buffers, moved up 0 levels
    timing: mdu_top 5_cts_built, ... setup -40.5 ps (tns -102.0) at SS, hold -68.7 ps (tns -14382.3) at FF, ... skew 163.85 ps at SS
    timing: mdu_top 5_grt, 19493 instances, 826 in the clock tree, setup 14.5 ps (tns 0.0) at SS, hold 10.1 ps (tns 0.0) at FF, ... skew 171.04 ps at SS

No overflow, 1,619 hold cells (2,485 at the same stage of the first trial
with the old clock structure). Its detailed route, finish, sign-off and flat
timing were not run, so the top's rows and the flat rows stay in
``signoff/pending`` with the second layout's figures. The dispatch lies
18.9 ps after the top's flops, inside the 20 ps step, and was not moved.

Not run
-------

- The top's detailed route, finish, hand-off views and sign-off with this
  flow; ``make flat-timing``, its self-test and the scan flush of the top on
  a rebuilt top.
- ``make signoff`` to its end: the run above was held, resumed and
  finished partly by hand as described, so it does not count as one
  uninterrupted run.

The top's detailed route on the rebuilt partitions (``make final-mdu_top``,
flow of commit 1ea13cb, 8 threads) was started at 22:51. It came down from
7,294 violations after the first pass to one by the 16th pass (about 33
minutes) and stayed at one through the 48th pass, when it was stopped at
23:31, before the session's end. No routed top of this flow exists yet.
