Port guard band, the routed top and sign-off of every level
===========================================================

The first routed partitions (commit dfdaddb) missed setup only on port
paths: the bank by 18 ps on two output paths, the dispatch by 29 ps (TNS
-794 ps) on input paths. Global route had left both at +10 to +12 ps. The
dispatch's worst path shows where the 40 ps went between global and
detailed routing (``6_final.timing`` against ``5_grt.timing``)::

    global route   capture clock 1380.4 ps, hold cell HB2 88.8 ps (slew 91 ps), slack +10.0 ps
    routed         capture clock 1359.3 ps, hold cell HB2 101.6 ps (slew 116 ps), slack -28.7 ps

The capture tree came out about 20 ps faster than its estimate while the
outside budget's reference moved by less, and the wire into the hold cell
was slower. Both effects land on port paths alone, because only they are
timed against a fixed outside budget.

Fix
---

The clock tree and global route stages now repair with every partition's
outside budget widened by 30 ps (``port_guard_ps``). The finish, the
hand-off views and sign-off read the budgets alone. ``make final-mdu_bank
handoff-mdu_bank`` (4 threads) and ``make final-mdu_dispatch
handoff-mdu_dispatch`` (8 threads) ran side by side with the flow of commit
1a0a332.

.. list-table::
   :header-rows: 1

   * - Figure
     - mdu_bank before
     - mdu_bank now
     - mdu_dispatch before
     - mdu_dispatch now
   * - setup at global route, widened budgets
     - \-
     - +10.0 ps
     - \-
     - +10.3 ps
   * - setup after routing, flow extraction
     - -18.3 ps
     - +11.4 ps
     - -28.7 ps
     - +13.3 ps
   * - hold at FF, flow extraction
     - +0.8 ps
     - +1.6 ps
     - +3.0 ps
     - +1.8 ps
   * - clock tree cells / hold cells
     - 1,056 / 916
     - 1,025 / 1,117
     - 975 / 1,324
     - 958 / 1,257
   * - detailed route
     - 59 min
     - 66 min
     - 103 min
     - 57 min (8 threads)

Both routes ended with 0 router violations and 0 antenna nets. The
partitions' stages ran before later edits of the shared back-end scripts
that leave a partition unchanged (the top's timing views, the legalizer's
limit, which is the default at a partition, the top's hold margin and the
finish's choice of routed stage), so their stamps were renewed instead of
running them again.

Sign-off
--------

``signoff run signoff/mdu_dispatch.toml -j 4 --record`` (17 min 49 s)::

    SIGNOFF PASS mdu_dispatch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``signoff run signoff/mdu_bank.toml -j 4 --record`` (16 min 50 s), after
its two pending rows were removed. The run before it failed only because
nothing failed under those rows any more::

    SIGNOFF PASS mdu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - mdu_bank
     - mdu_dispatch
   * - setup, func SS
     - +13.4 ps
     - +14.3 ps
   * - hold, func and shift FF
     - +1.9 ps
     - +2.0 ps
   * - setup, shift SS (10 ns)
     - +2.68 ns
     - +2.68 ns
   * - clock latency / register skew / port skew
     - 269 / 52 / 20 ps
     - 256 / 49 / 19 ps
   * - clock slew at TT (limit 60 ps)
     - 44.1 ps
     - 28.7 ps
   * - IR drop (limit 1.0%)
     - 0.58%
     - 0.32%
   * - power on the workload
     - 24.3 mW
     - 16.0 mW
   * - DRC beyond stock / LVS
     - 0 / pass
     - 0 / pass
   * - utilization after routing
     - 73.2%
     - 71.3%
   * - lines / branches / mutants
     - 100% / 100% / 93.3%
     - 100% / 100% / 93.3%

Paths through the SRAMs and the power and IR figures are estimates, since
the fakeram views are typical only. The recorded figures are in
``runs/signoff.csv``.

Still open at the partitions: ``scan_en`` is repaired into a chain of
buffers instead of a tree. Sign-off holds it constant in both modes, so it
is not timed.

The routed top
--------------

``make final-mdu_top`` (8 threads) took the top from its placed database
through its own clock tree, global and detailed routing, fill and GDS, with
the partitions read by their hand-off views. The tree builder balances the
top's flops against the partitions' insertion delay from those views, which
puts about 20 delay buffers ahead of the top's register tree.

The first run showed two faults of the crowded lanes. At a hold margin of
15 ps the hold cells nearly doubled (1,445 to 2,540), and the legalizer,
which may carry a cell 60 um at the top, left a scan input to ``u_bank0``
with 633 ps of slew and -55 ps of setup. That run was stopped in detailed
routing. The top now keeps 10 ps of hold margin, locks its clock tree while
repair cells are legalized and repairs slew in every round of global route
(commit bcf0c25).

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - global route
     - routed
   * - setup at SS
     - +3.7 ps
     - +2.5 ps
   * - hold at FF
     - +10.1 ps
     - -2.9 ps (one endpoint)
   * - clock tree cells / hold cells
     - 796 / 2,540
     - 796 / 2,140
   * - clock latency at SS
     - 228 to 706 ps
     - 192 to 631 ps
   * - slew misses (limit 320 ps)
     - 18
     - 18, all on one leaf of the bank 2 bus clock (483 ps)
   * - detailed route
     - \-
     - 35 min, 0 violations, 0 antenna nets

The bank 2 bus registers that the placer put between the west lane and the
dispatch (x = 147 to 155 um) share a clock leaf with registers in the east
lane. The leaf buffer stands at the dispatch's east edge and its wire runs
about 90 um across the dispatch, so global route already shows 539 ps of
slew at those clock pins. ``repair_clock_nets`` at global route stopped with
a floating-point exception inside the legalizer, and was taken out again.
The fix that remains is to keep each lane's registers in their lane.

The global route of the routed top before repair, from ``logs/5_grt.log``
(no overflow on any layer)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              860058        285845           33.24%             0 /  0 /  0
    M3             1017992        339485           33.35%             0 /  0 /  0
    M4              844358        249130           29.51%             0 /  0 /  0
    M5              760904         76629           10.07%             0 /  0 /  0
    M6              573626         28304            4.93%             0 /  0 /  0
    M7              752878          6407            0.85%             0 /  0 /  0
    Total          4809816        985800           20.50%             0 /  0 /  0

The picture of the routed top (second run) is ``runs/mdu_top_routed.png``.

A routing ECO was tried on a trial top: repair on the extracted wires, the
touched nets' wires destroyed, then an incremental global route and a
detailed route. The router took every net again and reported 1.5 million
violations in its first pass, so no ECO stage was added.

First sign-off run of the top
-----------------------------

``signoff run signoff/mdu_top.toml -j 6 --record`` on that layout (flow of
commit bcf0c25, 44 min 51 s)::

    SIGNOFF FAIL mdu_top (not signed off): 22 passed; failed: macros, ir, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

Setup was +2.5 ps at SS, and power on the workload 121.9 mW with each
partition counted at its own run's figure. The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Cause and fix
   * - macros
     - 10 differences between each partition's hand-off abstract and the one
       the layout was made with (obstructions on M1 to M6 and the implant
       layers)
     - The top was placed and routed on abstracts of the placed partitions.
       It now reads the hand-off abstracts from synthesis on (commit
       478cbe7).
   * - lvs
     - 12 shorts between top nets that meet at the partitions, such as
       ``cfg_addr[11]`` to ``cfg_data[53]``
     - Most likely the same cause: the top routed into partition metal that
       the placed abstracts did not show.
   * - ir
     - VSS 3.67% (limit 2.0%) at 299 nodes, all at y = 105.3 um under the
       dispatch
     - The partitions' grid halo of 1.08 um cut the spine's top ground rail
       off the straps for 78 um. The halo is now 0.54 um (commit f8c454c).
   * - drc
     - 15 markers in six rules (M4 and M6 bends and spacing, V4 and V5
       spacing) that stock blocks do not break, all at the dispatch's two
       south corners; 160 of the 800 windows were checked
     - Most likely the same cause as the shorts.
   * - slack
     - hold -5.1 ps at FF on ``core_rd_req_valid[2]`` to
       ``rd_req_valid[2]_reg``, 1 of 7,511 endpoints
     - Open.
   * - electrical, clocks
     - 18 clock pins at 483 ps slew (limit 320 ps), 478 ps at TT (limit
       60 ps), all on the bank 2 bus clock leaf
     - Open (see above).

Second sign-off run of the top
------------------------------

``make place-mdu_top final-mdu_top`` with the flow of commit f8c454c (the
hand-off abstracts from synthesis on, and the halved grid halo), then
``signoff run signoff/mdu_top.toml -j 11 --record`` (25 min 17 s)::

    SIGNOFF FAIL mdu_top (not signed off): 22 passed; failed: macros, ir, drc, lvs; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

Macros, IR drop, DRC and LVS failed only because nothing failed under their
pending rows any more, so the two fixes are confirmed and those rows are
removed. LVS passes with no short, DRC shows 0 markers beyond stock blocks
in the 160 windows checked, and the VSS drop is 1.89% (limit 2.0%). With
the partitions' 0.58% and 0.32%, ``scripts/ir_split.py`` gives 2.47% for
the worst partition and the top together (limit 3%).

Timing is worse than in the first run: the detailed route of this layout
left the ingress read mux 38 ps short.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - first run
     - second run
   * - setup at SS
     - +2.5 ps
     - -38.0 ps (8 endpoints, ``u_ingress.read_pointer[2]_reg`` to ``head_flit``)
   * - hold at FF
     - -5.1 ps (1 endpoint)
     - -6.3 ps (10 endpoints, router inputs to ``u_ingress.in_entry``)
   * - clock slew at TT, bank 2 bus leaf (limit 60 ps)
     - 477.6 ps
     - 568.9 ps, with minimum pulse width missed by up to 24.1 ps
   * - port skew (limit 55.6 ps)
     - 49.6 ps
     - 85.0 ps, at three bank 2 bus registers
   * - IR drop (limit 2.0%)
     - 3.67%
     - 1.89%
   * - DRC beyond stock / LVS
     - 15 / 12 shorts
     - 0 / pass
   * - power on the workload
     - 121.9 mW
     - 122.1 mW

The rows that stay in ``signoff/pending`` are slack, clocks and
electrical. All three go back to the bank 2 bus clock leaf and to the
timing of the top's own paths, which the next run must close.

Flat timing
-----------

``make -j 4 flat-timing`` on the first top layout reads the three levels'
final netlists and SPEFs
(the bank's SPEF once for each of its four copies) in OpenSTA with the top's
constraints, one session per mode and corner (about 2 minutes and 2.9 GB
each)::

    flat: func SS setup 2.5 ps, hold 4.6 ps, tns 0.0 ps setup, 0.0 ps hold
    flat: func FF setup not timed, hold -11.9 ps, tns -55.5 ps hold
    flat: shift SS setup 5458.4 ps, hold 18.6 ps, tns 0.0 ps setup, 0.0 ps hold
    flat: shift FF setup not timed, hold -6.6 ps, tns -6.6 ps hold
    flat: skew SS flat mean 446.3 ps, worst port register u_dispatch/retire_q[11]_reg/CLK +81.3 ps, limit 30 ps
    flat: skew FF flat mean 273.3 ps, worst port register u_dispatch/cfg_data_q[62]_reg/CLK +52.6 ps, limit 30 ps

Setup across the levels is met. Three checks fail:

- Hold at FF, -11.9 ps on the top's input ``core_rd_req_valid[2]``. Flat,
  the constraints' mean clock arrival is taken over every register of the
  chip, most of them in the partitions, and falls about 70 ps before the
  top's own registers. The top's own run counts from its own registers.
- Hold at FF inside ``u_bank2``, -3.4 to -5.7 ps from the descriptor queue,
  where the bank alone has +1.9 ps. The clock reaches the partition through
  the top's tree with another slew and latency than the bank's own
  constraints assume. The partitions need about 6 ps more hold margin.
- Port registers across the levels: the top's tree brings the clock to
  ``u_dispatch`` at 284 ps at SS and to the banks at 193 to 221 ps, so the
  dispatch's registers lie 50 to 80 ps after the flat mean and those of
  ``u_bank1`` up to 45 ps before it.

Per level at SS (entry is the arrival at the first cells behind the
partition's clock pin):

.. list-table::
   :header-rows: 1

   * - Partition
     - entry
     - mean of its registers
     - worst port register against the flat mean
   * - u_bank0
     - 208.1 ps
     - 425.3 ps
     - -29.4 ps
   * - u_bank1
     - 192.8 ps
     - 409.8 ps
     - -44.8 ps
   * - u_bank2
     - 212.0 ps
     - 444.4 ps
     - +19.0 ps
   * - u_bank3
     - 221.3 ps
     - 443.7 ps
     - +18.0 ps
   * - u_dispatch
     - 284.1 ps
     - 508.7 ps
     - +81.3 ps

On the second top layout (``make -j 4 flat-timing FLAT_DIR=build/flat2``)
setup is -38.0 ps, the same path as in sign-off, hold at FF is -20.8 ps in
func and -10.5 ps in shift mode, and the worst port register is
``u_dispatch/retire_q[11]_reg`` at +93.1 ps at SS. The same three causes
hold.

