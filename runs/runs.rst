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
