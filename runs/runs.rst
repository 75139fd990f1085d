Runs
====

One row for each run that produced a database or a sign-off verdict. WNS and
TNS are setup at SS in func mode; hold is at FF. A dash means the stage had
not produced the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Die (um)
   * - ``make place-mdu_bank``
     - 9bdccf8
     - mdu_bank
     - detailed placement, ideal clocks
     - 0 (worst +94.3)
     - 0
     - \-
     - \-
     - \-
     - 105.246 x 96.660
   * - ``make place-mdu_dispatch``
     - 9bdccf8
     - mdu_dispatch
     - detailed placement, ideal clocks
     - 0 (worst +86.2)
     - 0
     - \-
     - \-
     - \-
     - 78.894 x 89.640
   * - ``signoff run ... --only coverage,mutants``
     - f3e1784
     - all three
     - function
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``make place-mdu_top``
     - 6899346
     - mdu_top
     - detailed placement, ideal clocks, trial views
     - 0 (worst +6.4)
     - 0
     - \-
     - 0
     - \-
     - 394.200 x 197.100
   * - ``make final-mdu_bank``, ``signoff run signoff/mdu_bank.toml``
     - dfdaddb
     - mdu_bank
     - GDS, whole sign-off run (FAIL: slack, gatesim, record)
     - -18.0
     - -20.5
     - +0.8
     - 0
     - 0 beyond stock
     - 105.246 x 96.660
   * - ``make final-mdu_dispatch``
     - dfdaddb
     - mdu_dispatch
     - GDS, no sign-off run
     - -28.7
     - -794.4
     - +3.0
     - 0
     - 0 router violations
     - 78.894 x 89.640

   * - ``make final-mdu_bank handoff-mdu_bank``, ``signoff run signoff/mdu_bank.toml --record``
     - 1a0a332 (flow), 61c3521 (sign-off)
     - mdu_bank
     - GDS, whole sign-off run (PASS)
     - 0 (worst +13.4)
     - 0
     - +1.9
     - 0
     - 0 beyond stock
     - 105.246 x 96.660
   * - ``make final-mdu_dispatch handoff-mdu_dispatch``, ``signoff run signoff/mdu_dispatch.toml --record``
     - 1a0a332 (flow), 61c3521 (sign-off)
     - mdu_dispatch
     - GDS, whole sign-off run (PASS)
     - 0 (worst +14.3)
     - 0
     - +2.0
     - 0
     - 0 beyond stock
     - 78.894 x 89.640
   * - ``make final-mdu_top``, ``signoff run signoff/mdu_top.toml --record``
     - bcf0c25 (flow)
     - mdu_top
     - GDS, whole sign-off run (FAIL: macros, ir, drc, lvs, slack, clocks, electrical)
     - 0 (worst +2.5)
     - 0
     - -5.1
     - 0
     - 15 beyond stock (160 of 800 windows)
     - 394.200 x 197.100
   * - ``make place-mdu_top final-mdu_top``, ``signoff run signoff/mdu_top.toml --record``
     - f8c454c (flow)
     - mdu_top
     - GDS, second whole sign-off run (FAIL on stale rows; open: slack, clocks, electrical)
     - -38.0
     - -133.6
     - -6.3
     - 0
     - 0 beyond stock (160 of 800 windows)
     - 394.200 x 197.100
   * - ``make flat-timing``
     - bcf0c25 (layout), 84494b2 (script)
     - all three, flat
     - flat timing, four sessions
     - 0 (worst +2.5)
     - 0
     - -11.9
     - \-
     - \-
     - \-
   * - top trial 1: bus registers into the lanes, to the clock tree
     - working tree before 429f81a
     - mdu_top
     - clock tree, placement parasitics
     - 0 (worst +4.3)
     - 0
     - +10.0
     - \-
     - \-
     - 394.200 x 197.100
   * - top trial 2: bus registers into the bank fronts
     - working tree before 429f81a
     - mdu_top
     - clock tree
     - -4.0
     - -4.0
     - +10.0
     - \-
     - \-
     - 394.200 x 197.100
   * - top trial A: 2 with ``-distance_between_buffers 40``
     - working tree before 429f81a
     - mdu_top
     - clock tree
     - -3.6
     - -3.6
     - +10.0
     - \-
     - \-
     - 394.200 x 197.100
   * - top trial B: 2 with branching-point buffers
     - working tree before 429f81a
     - mdu_top
     - clock tree
     - -13.2
     - -25.1
     - +10.0
     - \-
     - \-
     - 394.200 x 197.100
   * - top trial C: 2 with late clock gates moved up
     - working tree before 429f81a
     - mdu_top
     - clock tree
     - 0 (worst +9.0)
     - 0
     - +10.0
     - \-
     - \-
     - 394.200 x 197.100
   * - top trial D: C with late leaves moved up
     - working tree before 429f81a
     - mdu_top
     - clock tree
     - 0 (worst +12.7)
     - 0
     - +10.0
     - \-
     - \-
     - 394.200 x 197.100
   * - top trial E: D with partitions balanced both ways
     - 429f81a (top flow)
     - mdu_top
     - global route
     - 0 (worst +17.3)
     - 0
     - +10.0
     - 0
     - \-
     - 394.200 x 197.100
   * - bank trial: hold margin 11 ps on every path, ``make cts-mdu_bank``
     - working tree before 429f81a
     - mdu_bank
     - clock tree
     - -92.4
     - -257.9
     - +9.6
     - \-
     - \-
     - 105.246 x 96.660
   * - bank trial: 5 ps on ports, 11 ps inside, ``make grt-mdu_bank``
     - 429f81a
     - mdu_bank
     - global route, budgets widened by 30 ps
     - 0 (worst +0.9)
     - 0
     - +5.2
     - 0
     - \-
     - 105.246 x 96.660
   * - dispatch trial: hold margin 11 ps, ``make cts-mdu_dispatch``
     - working tree before 429f81a
     - mdu_dispatch
     - clock tree (stopped, DPL-0036)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 78.894 x 89.640
   * - dispatch trial: hold margin 5 ps with the scan-enable tree, ``make grt-mdu_dispatch``
     - 429f81a
     - mdu_dispatch
     - global route, budgets widened by 30 ps
     - 0 (worst +10.1)
     - 0
     - +5.1
     - 0
     - \-
     - 78.894 x 89.640
   * - ``make signoff`` from a clean checkout (partitions; see ``closure_run.rst``)
     - 769d307, 7c6c6b7 (ECO routing)
     - mdu_dispatch
     - post-route ECO round, whole sign-off run (FAIL: routing, 115 corner-spacing violations)
     - 0 (worst +15.2, flow)
     - 0
     - +4.4
     - 0
     - 115 at sign-off
     - 78.894 x 89.640
   * - ``make final-mdu_bank handoff-mdu_bank``, ``signoff run signoff/mdu_bank.toml --record``
     - 1ea13cb
     - mdu_bank
     - GDS after the threshold swap, whole sign-off run (PASS)
     - 0 (worst +11.2)
     - 0
     - +4.1
     - 0
     - 0 beyond stock
     - 105.246 x 96.660
   * - ``make final-mdu_dispatch handoff-mdu_dispatch``, ``signoff run signoff/mdu_dispatch.toml --record``
     - 1ea13cb
     - mdu_dispatch
     - GDS, whole sign-off run (PASS)
     - 0 (worst +20.8)
     - 0
     - +2.0
     - 0
     - 0 beyond stock
     - 78.894 x 89.640
   * - ``make grt-mdu_top`` on the rebuilt partitions, then ``make final-mdu_top`` (stopped in detailed route at 1 violation)
     - 1ea13cb
     - mdu_top
     - global route
     - 0 (worst +14.5)
     - 0
     - +10.1
     - 0
     - \-
     - 394.200 x 197.100
   * - ``make final-mdu_top`` with the scan-enable keep-out at 0.216 um (stopped in detailed route pass 0 for the next change)
     - 0017993
     - mdu_top
     - global route
     - 0 (worst +16.4)
     - 0
     - +10.0
     - 0
     - \-
     - 394.200 x 197.100
   * - ``make final-mdu_top handoff-mdu_top``, ``signoff run signoff/mdu_top.toml --record`` (SIGNOFF PASS)
     - d885d78
     - mdu_top
     - sign-off
     - 0 (worst +40.6)
     - 0
     - +0.4
     - 0
     - 0 beyond stock
     - 394.200 x 197.100
   * - ``make flat-timing`` on that top
     - d885d78
     - flat
     - flat timing
     - -4.4
     - -4.4
     - +0.4 (func), +5.6 (shift)
     - \-
     - \-
     - \-
   * - ``make signoff`` from a clean checkout (layouts of every level and the ECO, partition sign-off: SIGNOFF PASS twice; stopped at landing)
     - d885d78 (checkout moved to later commits before its sign-off steps)
     - mdu_bank, mdu_dispatch, mdu_top
     - sign-off of the partitions
     - +11.2, +20.8
     - 0
     - +4.1, +2.0
     - 0
     - 0 beyond stock
     - 105.246 x 96.660, 78.894 x 89.640
   * - ``make eco-layout-mdu_dispatch``, first run (flow's port hold margin)
     - 11b3d6c
     - mdu_dispatch_eco
     - sign-off (FAIL: hold)
     - 0 (worst +6.3)
     - 0
     - -3.0
     - 0
     - 0 beyond stock
     - 78.894 x 89.640
   * - ``make eco-layout-mdu_dispatch`` in the clean run (15 ps port hold margin), ``signoff run signoff/mdu_dispatch_eco.toml --record``
     - b17fdd0
     - mdu_dispatch_eco
     - sign-off (FAIL: hold, pending)
     - 0 (worst +13.2)
     - 0
     - -5.6
     - 0
     - 0 beyond stock
     - 78.894 x 89.640
   * - ``make eco-layout-mdu_top`` on the clean run, ``signoff run signoff/mdu_top_eco.toml --record`` (stopped before landing: macros and frozen failed, LVS passed, DRC not finished)
     - 6077349, d1f4179
     - mdu_top_eco
     - finish (database byte-identical to the closed top)
     - 0 (worst +38.9, flow's report)
     - 0
     - +0.4
     - 0
     - not finished
     - 394.200 x 197.100
   * - ``make flat-timing-eco`` on the clean run's databases
     - d1f4179
     - flat, after the ECO
     - flat timing
     - -6.9
     - -8.3
     - +0.4 (func), +2.2 (shift)
     - \-
     - \-
     - \-
   * - ``SIGNOFF_RELEASE=1 make signoff`` in the clean checkout, closed levels (``signoff run signoff/LEVEL.toml --release``)
     - 454d25a (flow d885d78)
     - mdu_bank, mdu_dispatch, mdu_top
     - sign-off, release bars (SIGNOFF PASS each)
     - 0 (worst +11.2, +20.8, +40.6)
     - 0
     - +4.1, +2.0, +0.4
     - 0
     - 0 beyond stock
     - 105.246 x 96.660, 78.894 x 89.640, 394.200 x 197.100
   * - ``make eco-layout-mdu_dispatch``, third run (port paths kept), in that ``make signoff`` (``--release``)
     - 9dbb81d
     - mdu_dispatch_eco
     - sign-off, release bars (SIGNOFF PASS)
     - 0 (worst +1.2)
     - 0
     - +3.2
     - 0
     - 0 beyond stock
     - 78.894 x 89.640
   * - ``make eco-layout-mdu_top`` over the third run, ``signoff run signoff/mdu_top_eco.toml --record`` (stopped in DRC)
     - 23cd2b3
     - mdu_top_eco
     - sign-off (FAIL: routing, M5 and M6 spacing to the new abstract)
     - 0 (worst +38.9, flow's report)
     - 0
     - +0.4 (flow's report)
     - 0
     - not finished
     - 394.200 x 197.100
   * - ``make flat-timing-eco`` over the third run
     - 23cd2b3
     - flat, after the ECO
     - flat timing
     - -6.0
     - -6.5
     - -0.9 (func), +4.6 (shift)
     - \-
     - \-
     - \-
   * - ``make eco-layout-mdu_dispatch``, fourth run (edge blockages, port hold swap), ``signoff run signoff/mdu_dispatch_eco.toml --release``
     - d7d557e
     - mdu_dispatch_eco
     - sign-off, release bars (SIGNOFF PASS)
     - 0 (worst +20.0)
     - 0
     - +1.9
     - 0
     - 0 beyond stock
     - 78.894 x 89.640
   * - ``make flat-timing-eco`` over the fourth run
     - d7d557e
     - flat, after the ECO
     - flat timing
     - -5.9
     - -6.2
     - -0.1 (func), +4.0 (shift)
     - \-
     - \-
     - \-
   * - ``make eco-layout-mdu_top`` over the fourth run, ``signoff run signoff/mdu_top_eco.toml --record``, then ``--release``
     - d7d557e, 1c65cf7
     - mdu_top_eco
     - sign-off, release bars (SIGNOFF PASS)
     - 0 (worst +40.6)
     - 0
     - +0.4
     - 0
     - 0 beyond stock
     - 394.200 x 197.100
   * - ``flow/route_swap.tcl`` and ``flow/finish.tcl`` by hand on a copy of c4cfe32's routed top: the top's flops balanced against the partitions
     - 477c2fc (trial)
     - mdu_top
     - finish (flow's report)
     - 0 (worst +33.4)
     - 0
     - +1.2
     - \-
     - \-
     - 394.200 x 197.100
   * - ``make flat-timing`` over that trial top
     - 477c2fc (trial)
     - flat
     - flat timing
     - 0 (worst +1.1)
     - 0
     - +1.2 (func), +5.6 (shift)
     - \-
     - \-
     - \-
   * - ``make flat-timing`` over that trial top relinked to the fourth ECO run's dispatch
     - 477c2fc (trial)
     - flat, after the ECO
     - flat timing
     - -1.0
     - -1.0
     - not read
     - \-
     - \-
     - \-
   * - the same trial with the partition input guard, ``make flat-timing``
     - 37e9428 (trial)
     - flat
     - flat timing
     - 0 (worst +20.3)
     - 0
     - +1.2 (func), +5.6 (shift)
     - \-
     - \-
     - \-
   * - the same, relinked to the fourth ECO run's dispatch, ``make flat-timing``
     - 37e9428 (trial)
     - flat, after the ECO
     - flat timing
     - 0 (worst +18.2)
     - 0
     - +1.2 (func), +4.0 (shift)
     - \-
     - \-
     - \-
   * - ``SIGNOFF_RELEASE=1 make signoff`` on a clean checkout, empty ``build/``: ``signoff run signoff/mdu_bank.toml --release``
     - 37e9428
     - mdu_bank
     - sign-off, release bars (SIGNOFF PASS)
     - 0 (worst +11.2)
     - 0
     - +4.1
     - 0
     - 0 beyond stock
     - 105.246 x 96.660
   * - the same run, ``signoff/mdu_dispatch.toml --release``
     - 37e9428
     - mdu_dispatch
     - sign-off, release bars (SIGNOFF PASS)
     - 0 (worst +20.8)
     - 0
     - +2.0
     - 0
     - 0 beyond stock
     - 78.894 x 89.640
   * - the same run, ``signoff/mdu_top.toml --release``
     - 37e9428
     - mdu_top
     - sign-off, release bars (SIGNOFF PASS)
     - 0 (worst +35.7)
     - 0
     - +1.2
     - 0
     - 0 beyond stock
     - 394.200 x 197.100
   * - the same run, ``make flat-timing``
     - 37e9428
     - flat
     - flat timing (pass)
     - 0 (worst +20.3)
     - 0
     - +1.2 (func), +5.6 (shift)
     - \-
     - \-
     - \-
   * - the same run, ``signoff/mdu_dispatch_eco.toml --release``
     - 37e9428
     - mdu_dispatch_eco
     - sign-off, release bars (SIGNOFF PASS)
     - 0 (worst +17.1)
     - 0
     - +4.1
     - 0
     - 0 beyond stock
     - 78.894 x 89.640
   * - the same run, ``signoff/mdu_top_eco.toml --release``
     - 37e9428
     - mdu_top_eco
     - sign-off, release bars (SIGNOFF PASS)
     - 0 (worst +35.7)
     - 0
     - +1.2
     - 0
     - 0 beyond stock
     - 394.200 x 197.100
   * - the same run, ``make flat-timing-eco``
     - 37e9428
     - flat, after the ECO
     - flat timing (pass)
     - 0 (worst +17.3)
     - 0
     - +1.2 (func), +5.3 (shift)
     - \-
     - \-
     - \-
   * - the top's stages from the tree stage on, by hand, on the release's
       placed top and partitions (``top_tree_balance.rst``)
     - ed578ad
     - mdu_top
     - GDS, hand-off views
     - 0 (worst +32.8, finish stage)
     - 0
     - +3.6
     - 0
     - 0
     - 394.200 x 197.100
   * - the same top, ``signoff run signoff/mdu_top.toml --release``, after
       a first run without the partitions' sign-off folders had failed
       ``levels`` and ``record``
     - ed578ad
     - mdu_top
     - sign-off, release bars (SIGNOFF PASS)
     - 0 (worst +30.8)
     - 0
     - +3.6
     - 0
     - 0 beyond stock
     - 394.200 x 197.100
   * - the same top, ``make flat-timing``
     - ed578ad
     - flat
     - flat timing (pass)
     - 0 (worst +15.9)
     - 0
     - +2.3 (func), +5.6 (shift)
     - \-
     - \-
     - \-
   * - the top from 2_scan with the slew-table views and the tree stage
       together, by make and then by hand (``top_tree_balance.rst``)
     - 9f160fd
     - mdu_top
     - swap stage stopped on a 336.2 ps load slew; finish run past it on a
       scratch copy
     - -1.0 (finish stage, scratch)
     - -1.0
     - -6.3
     - 0
     - 0 router violations
     - 394.200 x 197.100
   * - ``make final-mdu_dispatch handoff-mdu_dispatch`` from an empty
       ``build/``, with the mended arbiter and core_enable decode
       (``function_mends.rst``)
     - ed84859
     - mdu_dispatch
     - swap stage stopped: the winner select (80 loads) read 365.7 ps,
       338.1 ps after the driver's flavour swap
     - \-
     - \-
     - +4.1 (global route)
     - 0
     - 0 router violations
     - 78.894 x 89.640
   * - the same dispatch from global route on, with the last slew repair
     - e7ba6bc
     - mdu_dispatch
     - finish and views
     - 0 (worst +2.0, finish stage)
     - 0
     - +4.6
     - 0
     - 0 router violations
     - 78.894 x 89.640
   * - ``make final-mdu_bank handoff-mdu_bank`` from an empty ``build/``;
       its global route was run again at e7ba6bc and wrote the same
       database (md5)
     - 34b756c
     - mdu_bank
     - finish and views
     - 0 (worst +6.3, finish stage)
     - 0
     - +6.3
     - 0
     - 0 router violations
     - 105.246 x 96.660
   * - ``SIGNOFF_RELEASE=1 make signoff`` over the build above:
       ``signoff run signoff/mdu_bank.toml --release``
     - f9f317b
     - mdu_bank
     - sign-off, release bars (SIGNOFF PASS)
     - 0 (worst +11.2)
     - 0
     - +4.1
     - 0
     - 0 beyond stock
     - 105.246 x 96.660
   * - the same run, ``signoff/mdu_dispatch.toml --release``
     - f9f317b
     - mdu_dispatch
     - sign-off, release bars (SIGNOFF FAIL: ``goals``, die area 7,093.4
       um2 over 7,073; ``record``, wire length 2.9% off)
     - 0 (worst +6.8)
     - 0
     - +4.6
     - 0
     - 0 beyond stock
     - 78.894 x 89.910
   * - the same run, the top's stages
     - f9f317b
     - mdu_top
     - finish and views; hold -6.6 ps at FF after the swap stage
     - 0 (worst +14.9, finish stage)
     - 0
     - -6.6
     - 0
     - 0 router violations
     - 394.200 x 197.100
   * - the same run, the handler-base ECO's dispatch
     - f9f317b
     - mdu_dispatch_eco
     - finish and views
     - -4.5 (finish stage)
     - -4.6
     - +3.0
     - 0
     - 0 router violations
     - 78.894 x 89.910
   * - the same run, ``signoff/mdu_top.toml --release``
     - f9f317b
     - mdu_top
     - sign-off, release bars (SIGNOFF FAIL: ``slack``, ``levels``,
       ``record``)
     - 0 (worst +8.4)
     - 0
     - -6.6
     - 0
     - 0 beyond stock
     - 394.200 x 197.100
   * - the same run, ``make flat-timing``
     - f9f317b
     - flat
     - flat timing (fails hold in func at FF)
     - 0 (worst +14.4)
     - 0
     - -6.6 (func), +4.8 (shift)
     - \-
     - \-
     - \-
   * - the same run, ``signoff/mdu_dispatch_eco.toml --release``
     - f9f317b
     - mdu_dispatch_eco
     - sign-off, release bars (SIGNOFF FAIL: ``slack``, ``goals``,
       ``record``)
     - -3.8
     - -3.8
     - +3.0
     - 0
     - 0 beyond stock
     - 78.894 x 89.910
   * - the dispatch with the held outline, through detailed placement, in a
       scratch folder
     - 1c79e4c
     - mdu_dispatch
     - detailed placement, ideal clocks
     - 0 (worst +74.6)
     - 0
     - \-
     - \-
     - \-
     - 78.894 x 89.640
   * - the swap stage with the name fix, by hand on a scratch copy of the
       top's ``5_route.odb`` above
     - 3ba1b71
     - mdu_top
     - swap stage only
     - 0 (worst +20.0)
     - 0
     - -0.2
     - 0
     - 0 router violations
     - 394.200 x 197.100

   * - second build of the mended design, ``make final-mdu_dispatch
       handoff-mdu_dispatch`` (finish stage, before the setup swaps)
     - 6d2a4ec
     - mdu_dispatch
     - GDS and views
     - -0.6
     - -0.6
     - +2.0
     - 0
     - 0 router violations
     - 78.894 x 89.640
   * - the same dispatch, swap stage and finish again with the setup swaps
     - 720feb8
     - mdu_dispatch
     - GDS and views
     - 0 (worst +12.4)
     - 0
     - +2.0
     - 0
     - 0 router violations
     - 78.894 x 89.640
   * - ``signoff run signoff/mdu_dispatch.toml --only size,placement,
       routing,power,slack,constrained,exceptions --record`` on it
     - 720feb8
     - mdu_dispatch
     - sign-off checks of the recorded figures (record failed only on
       its stale pending row)
     - 0 (worst +14.0)
     - 0
     - +2.0
     - \-
     - \-
     - 78.894 x 89.640
   * - ``make eco-layout-mdu_dispatch`` over that dispatch, stopped in
       detailed routing
     - 720feb8
     - mdu_dispatch_eco
     - global route and port hold step
     - -147.3
     - -170.5
     - +5.1
     - 0
     - \-
     - 78.894 x 89.640
   * - ``make place-mdu_top final-mdu_top handoff-mdu_top`` (finish stage,
       before the top's setup swaps)
     - 8d23a9f
     - mdu_top
     - GDS and views
     - -9.9
     - -9.9
     - +5.7
     - 0
     - 0 router violations
     - 394.200 x 197.100
   * - the same top, swap stage and finish again with the setup swaps
     - 9f80016
     - mdu_top
     - GDS and views
     - 0 (worst +16.1)
     - 0
     - +5.7
     - 0
     - 0 router violations
     - 394.200 x 197.100
   * - ``signoff run signoff/mdu_top.toml --only size,placement,routing,
       power,slack,constrained,exceptions --record`` on it
     - 9f80016
     - mdu_top
     - sign-off checks of the recorded figures (slack and record failed
       only on their stale pending rows)
     - 0 (worst +17.4)
     - 0
     - +5.7
     - \-
     - \-
     - 394.200 x 197.100
   * - ``make flat-timing`` on that top and both partitions
     - 9f80016
     - flat
     - flat timing (passes)
     - 0 (worst +22.8)
     - 0
     - +2.9 (func), +5.7 (shift)
     - \-
     - \-
     - \-
   * - ``make eco-layout-mdu_dispatch`` with the kept cells locked
     - b501fd0
     - mdu_dispatch_eco
     - GDS and views
     - 0 (worst +12.5)
     - 0
     - +4.2
     - 0
     - 0 router violations
     - 78.894 x 89.640
   * - ``make flat-timing-eco`` over it and ``make eco-layout-mdu_top``
     - b501fd0
     - flat after the ECO
     - flat timing (fails: 41 port registers of ``u_dispatch`` beyond
       30 ps, worst +37.3 ps at SS)
     - 0 (worst +19.3)
     - 0
     - +4.2 (func), +5.5 (shift)
     - \-
     - \-
     - \-
   * - the ECO stage with new flops kept off the port registers' clock
       nets, through global route in a scratch folder
     - b3f60f1
     - mdu_dispatch_eco
     - global route and port hold step
     - 0 (worst +3.3)
     - 0
     - +2.8
     - 0
     - \-
     - 78.894 x 89.640

   * - ``SIGNOFF_RELEASE=1 make signoff`` from 20:02, ``signoff run
       signoff/mdu_bank.toml --release``
     - b3f60f1
     - mdu_bank
     - sign-off, release bars (SIGNOFF PASS)
     - 0 (worst +11.2)
     - 0
     - +4.1
     - 0
     - 0 beyond stock
     - 105.246 x 96.660
   * - the same run, ``signoff/mdu_dispatch.toml --release``
     - b3f60f1
     - mdu_dispatch
     - sign-off, release bars (SIGNOFF PASS)
     - 0 (worst +14.0)
     - 0
     - +2.0
     - 0
     - 0 beyond stock
     - 78.894 x 89.640
   * - the same run, ``make eco-layout-mdu_dispatch``
     - b3f60f1
     - mdu_dispatch_eco
     - GDS and views (3,600 s)
     - 0 (worst +12.8)
     - 0
     - +3.3
     - 0
     - 0 router violations
     - 78.894 x 89.640
   * - the same run, ``signoff/mdu_top.toml --release``
     - b3f60f1
     - mdu_top
     - sign-off, release bars (SIGNOFF FAIL: ``clocks``, port skew 72.0
       ps, one clock pin 66.4 ps at TT; ``record`` on power)
     - 0 (worst +17.4)
     - 0
     - +5.7
     - 0
     - 0 beyond stock
     - 394.200 x 197.100
   * - the same run, ``signoff/mdu_dispatch_eco.toml --release``
     - b3f60f1
     - mdu_dispatch_eco
     - sign-off, release bars (SIGNOFF PASS)
     - 0 (worst +13.6)
     - 0
     - +3.3
     - 0
     - 0 beyond stock
     - 78.894 x 89.640
   * - the same run, ``signoff/mdu_top_eco.toml --release``
     - b3f60f1
     - mdu_top_eco
     - sign-off, release bars (SIGNOFF FAIL: ``clocks``, as the top)
     - 0 (worst +17.4)
     - 0
     - +5.7
     - 0
     - 0 beyond stock
     - 394.200 x 197.100
   * - the same run, ``make flat-timing`` and ``make flat-timing-eco``
     - b3f60f1
     - flat
     - flat timing (both pass)
     - 0 (worst +22.8; +20.3 after the ECO)
     - 0
     - +2.9 (func), +5.7 (shift); +4.2 and +5.7 after the ECO
     - \-
     - \-
     - \-
   * - ``make handoff-mdu_top``, the new stage ``5_skew`` then the swap,
       finish and view stages
     - 36ec347
     - mdu_top
     - clock tree mended after routing, routed again, GDS and views
       (``5_skew`` 2,872 s)
     - 0 (worst +13.4)
     - 0
     - +5.6
     - 0
     - 0 router violations
     - 394.200 x 197.100
   * - ``signoff run signoff/mdu_top.toml --release``
     - f783c5c
     - mdu_top
     - sign-off, release bars (SIGNOFF PASS, 30 passed)
     - 0 (worst +13.9)
     - 0
     - +5.6
     - 0
     - 0 beyond stock
     - 394.200 x 197.100
   * - ``make flat-timing``
     - f783c5c
     - flat
     - flat timing (pass)
     - 0 (worst +19.3)
     - 0
     - +2.9 (func), +7.2 (shift)
     - \-
     - \-
     - \-
   * - ``make eco-layout-mdu_top``: the ECO's dispatch built again (its
       stages follow file dates, and this checkout's are new), then the top
       over it
     - f783c5c
     - mdu_dispatch_eco
     - GDS and views (4,606 s); ``5_swap.odb`` and ``6_final.odb`` byte
       for byte those of b3f60f1's build
     - 0 (worst +12.8)
     - 0
     - +3.3
     - 0
     - 0 router violations
     - 78.894 x 89.640
   * - the same run
     - f783c5c
     - mdu_top_eco
     - relinked and finished over the ECO's views and GDS
     - 0 (worst +13.4)
     - 0
     - +5.6
     - \-
     - \-
     - 394.200 x 197.100
   * - ``signoff run signoff/mdu_dispatch_eco.toml --release``
     - f783c5c (with ee51a9f's pending rows)
     - mdu_dispatch_eco
     - sign-off, release bars (SIGNOFF PASS, 30 passed)
     - 0 (worst +13.6)
     - 0
     - +3.3
     - 0
     - 0 beyond stock
     - 78.894 x 89.640
   * - ``signoff run signoff/mdu_top_eco.toml --release``
     - f02b2b6
     - mdu_top_eco
     - sign-off, release bars (SIGNOFF PASS, 31 passed)
     - 0 (worst +13.9)
     - 0
     - +5.6
     - 0
     - 0 beyond stock
     - 394.200 x 197.100
   * - ``make flat-timing-eco``
     - ee51a9f
     - flat
     - flat timing after the ECO (pass)
     - 0 (worst +16.4)
     - 0
     - +4.2 (func), +7.7 (shift)
     - \-
     - \-
     - \-

Records
-------

- ``synthesis.rst``: first synthesis of every level and the choice of
  ``RD_DEPTH``.
- ``partition_placement.rst``: placed timing of both partitions.
- ``bench_throughput.rst``: the context turnaround that held the workload
  below one flit per cycle, and its fix.
- ``mutants.rst``: the first mutant and coverage runs.
- ``top_placement.rst``: the top's outline, lanes and placed timing.
- ``partition_route.rst``: both partitions routed to GDS and the bank's
  first whole sign-off run.
- ``route_signoff.rst``: the port guard band, both partitions signed off,
  the routed top and its first sign-off run, and flat timing.
- ``signoff.csv``: the figures that ``signoff run --record`` wrote.
- ``closure_trials.rst``: the causes of the top's clock, setup and hold
  misses, and the trials on the clock structure and hold margins.
- ``signoff_run.rst``: the top's stuck violation and the scan-enable
  keep-out, the top of flow d885d78 and its sign-off, flat timing, the
  clean ``make signoff`` run and the handler-base ECO runs.
- ``release_run.rst``: why the ECO's dispatch missed hold, the third and
  fourth ECO runs, the top relinked with the ECO's abstract, and ``make
  signoff`` with the release bars.
- ``closure_run.rst``: the rebuild of both partitions from a clean
  checkout, the ECO round that sign-off failed, the threshold swap, and the
  top at global route.
- ``flat_balance.rst``: why flat timing missed (the top's flops 42 ps
  before the partitions' at SS), the swap stage's balance and partition
  input guard, their trials, and the release run: ``SIGNOFF_RELEASE=1 make
  signoff`` on a clean checkout of 37e9428 from an empty ``build/``.
- ``worst_paths.txt``: the worst setup and hold paths of each level,
  both ECO levels included, from the release 1.1 level runs' sign-off
  reports (its header names them), written by ``scripts/path_excerpts.py``.
- ``flat_paths.txt``: the worst flat paths (func at SS and FF, shift at
  FF), and the worst func paths at SS and FF after the ECO, excerpts of the
  reports of ``make flat-timing`` and ``make flat-timing-eco`` of the third
  top build, written by ``scripts/flat_excerpts.sh``.
- ``view_accuracy.rst``: why the release's partition views read up to
  91 ps more setup than flat timing, the slew-table views, ``make
  view-accuracy`` and the top's 20 ps partition input guard.
- ``top_tree_balance.rst``: the top's tree stage aimed at the partitions'
  measured flop latency, its trials and one routed top built with it.
- ``eco_routing.rst``: three ECO rounds on the closed wires, why the full
  reroute stays, and the causes of the ECO layout's run-to-run
  differences.
- ``ci_time.rst``: the CI steps' times and their arrangement.
- ``function_mends.rst``: the aging and ``core_enable`` bugs, their mends
  and tests, and the layout of the mended design with its sign-off.
