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

Better tests
------------

The bench gained a twelfth run, ``contention``, that drives all four cores
into one bank's command queue in the same cycles (up to 8 commands a cycle,
moving the queue position over all 24 entries), cancels a core's second read
in every state, frees slots from the four engines and the walker at once and
runs a slow link with reads of messages still arriving. Every run now checks
``rd_req_ready`` cycle by cycle against the rule in the interface
specification. ``signoff run --only mutants`` with that bench (commit
cf74be7):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
   * - mdu_top
     - 28 of 30
     - 20 of 20
   * - mdu_bank
     - 28 of 30
     - 20 of 20
   * - mdu_dispatch
     - 28 of 30
     - 20 of 20

Survivors left, each read against the specification:

- Dispatch: an output clock gate stuck open (power only), and a command
  queue lane flag stuck at 1 in one entry, where the lane's word is zero
  whenever the lane is empty; its proof timed out, so it stays a survivor.
- Bank: the arbiter's round-robin reset value, which only changes which
  core is served first, an order the specification leaves free; and a
  cancel raised again for a context that is already released.
- Top: the payload write enable stuck at 1 (above), and a read record's slot
  register updating while invalid, which the walk has already read.

One bank mutant is caught by an RTL assertion in the top's steering rather
than by a bench check, and the ready check starts at R+5, so R+4 is not
checked.
