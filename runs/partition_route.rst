Routed partitions and the first whole sign-off run of the bank
==============================================================

``make final-mdu_bank final-mdu_dispatch handoff-mdu_bank
handoff-mdu_dispatch`` at commit dfdaddb (flow scripts) took both partitions
from their placed databases through clock tree, global and detailed routing,
fill and GDS. Setup at SS and hold at FF are from the flow's own extraction
after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - mdu_bank
     - mdu_dispatch
   * - cells after routing, without fill
     - 24,820
     - 21,521
   * - clock tree cells / hold cells
     - 1,056 / 916
     - 975 / 1,324
   * - clock latency at SS
     - 233 to 312 ps
     - 216 to 302 ps
   * - setup WNS / TNS at SS
     - -18.3 / -21.2 ps
     - -28.7 / -794.4 ps
   * - hold at FF
     - +0.8 ps
     - +3.0 ps
   * - overflow, router violations, antenna nets
     - 0, 0, 0
     - 0, 0, 0
   * - detailed route time (4 threads)
     - 59 min
     - 103 min

The SRAM clock pins were taken off the tree builder's macro tree and hung on
the register tree, each behind its own buffer, which clocks them 10 to 15 ps
ahead of the mean flop. Hold repair uses the HB1 and HB2 delay cells; with
plain buffers the dispatch's legalization failed (DPL-0036).

Sign-off of the bank
--------------------

``signoff run signoff/mdu_bank.toml -j 4`` on those databases (18 min 41 s)::

    SIGNOFF FAIL mdu_bank (not signed off): 25 passed; failed: gatesim, slack, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS
     - -17.97 ps (``rel_ack_ctx[3]_reg`` to port ``rel_ack_ctx[3]``)
   * - hold slack, func and shift FF
     - +0.83 ps
   * - clock latency / register skew / port skew
     - 271 ps / 29 ps / 14 ps
   * - clock slew at TT
     - 38.5 ps (limit 60)
   * - IR drop
     - 0.43% (limit 1.0%)
   * - power on the workload
     - 24.4 mW
   * - DRC beyond stock blocks / LVS / routing
     - 0 / pass / 0 violations
   * - utilization after routing
     - 73.0% (22,841 placed cells)

DRC, LVS, equivalence, structure, crossings, clocks, electrical, IR drop and
power passed. The three failures are listed in ``signoff/pending``:

- slack: two output paths miss by 18 ps. The register's QN drives 11 fF of
  wire to the pin (156 ps at SS); global route had estimated +12 ps. The
  next run keeps a setup margin of about 30 ps on port paths at global
  route.
- gatesim: the dispatch's RTL assertions, which stand beside the bank's
  netlist in the bench, fire in the first cycle from a random or all-ones
  start, before reset has acted. Their guards depend on registers that
  reset has not cleared yet.
- record: no figures are recorded yet.

Gate-level simulation after the fix
-----------------------------------

A shared enable that rises only once reset has loaded a 16-bit key now
guards every assertion (commit 0fee819). ``signoff run
signoff/mdu_bank.toml --only gatesim`` on the same databases then passed
every run on the synthesized and the final netlist from three random starts
and from all ones (24 of 25 items; the 25th only asked for the pending row
to be removed, which it was).

Not done: the dispatch's sign-off run, and the top's clock tree and routing.
The ``scan_en`` net became a chain of about 45 buffers (2.5 ns at SS) in the
repair before the tree; sign-off holds ``scan_en`` constant in both modes so
it is not timed, but it needs a real tree. The dispatch's inputs need about
30 ps of hold at FF each, because 5% OCV on about 150 ps of latency has no
common-path credit against the outside register, and those hold cells cost
up to 150 ps of setup in the crowded pin band.
