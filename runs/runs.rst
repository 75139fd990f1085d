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
- ``flat_paths.txt``: the worst flat paths and the cross-level clock table
  of the first top layout, excerpts of the reports of ``make flat-timing``.
