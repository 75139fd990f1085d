Workload throughput and the context turnaround
==============================================

The first complete RTL passed every bench run for function but fell short of
the rate goals (``make bench`` on the working tree before commit bbb4ac6):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Before
     - After (bbb4ac6)
   * - link_flits_per_kcycle (workload)
     - 1000
     - 971
     - 1000
   * - dispatches_per_kcycle (workload)
     - 500
     - 485
     - 500
   * - l0_flits_per_kcycle
     - 1000
     - 889
     - 1000
   * - l1_flits_per_kcycle
     - 1000
     - 941
     - 1000
   * - l15_flits_per_kcycle
     - 1000
     - 1000
     - 1000

The bench's core models request, pop and release at the earliest cycle, so
the limit was in the design. From a release at the core port to the next
launch of the same context took 15 to 16 cycles, 16 every time in the l0 run.
With the release one cycle after the launch that caps 16 contexts at 16/17
of a launch per cycle. In the workload a two-flit message held its context
about 33 cycles (read request to first flit about 15, then release and
turnaround), which gives about 0.47 launches per cycle against the 0.5
needed.

Two changes in the dispatch removed the extra cycles:

- When a bank's command queue is empty, a new command goes straight to the
  command output register instead of through the queue.
- A context whose release the bank acknowledges in the current cycle counts
  as free for that cycle's pick.

After them all five figures reach their goals. ``signoff run --only
lock,design,bench`` at each level on commit f3e1784 gave the same figures.
The margin is thin at L = 1. Counting stages in the RTL (not measured), a
two-flit message now holds its context about 27 cycles against the 32 that
16 contexts allow at 0.5 launches per cycle, so any stage added later to the
read or release path must be checked against the workload run.
