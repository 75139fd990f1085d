First coverage and mutant runs
==============================

``signoff run signoff/LEVEL.toml --only coverage,mutants`` on commit f3e1784
(the RTL of bbb4ac6 with the flow added). Coverage passed at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Coverage
     - Mutants, all modules (26 of 30 needed)
     - Mutants, control (14 of 20 needed)
   * - mdu_top
     - pass
     - pass, 4 survivors
     - pass, 2 survivors
   * - mdu_bank
     - pass
     - pass, 4 survivors
     - pass, 3 survivors
   * - mdu_dispatch
     - pass
     - **fail, 23 of 30**
     - pass, 2 survivors

The dispatch's survivors cluster in two places:

- The command queue's multi-lane fill (``lane_valid``, ``base``,
  ``tail_start`` in ``mdu_dispatch_command_queue.v``), which only matters
  when several cores send commands for contexts of one bank in the same
  cycle. The bench's traffic rarely does that.
- The read-ready timing (``exposure``, ``ready_delay_1``), whose exact
  pattern the bench does not check cycle by cycle.

One survivor, a clock gate's enable stuck at 1, changes only power.

Among the bank's survivors, a payload SRAM's write enable stuck at 1 writes
stale data into a word that is being read for the last time; no later read
can see it, so no port can show it.

The dispatch's miss stands in ``signoff/pending`` until the bench drives
four cores into one bank's queue at once and checks the ready pattern.
