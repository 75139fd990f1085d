The third ECO run, the top over the ECO, and the release runs
=============================================================

Runs of 2026-12-26 from 06:38 on. Each figure names its run. Figures
through the SRAMs, power and IR drop are estimates, since the fakeram views
are typical only.

Why the ECO's dispatch missed hold
----------------------------------

The second ECO run missed hold at FF by 5.6 ps from ``desc_args[183]`` to
``prefetch[2].u_prefetch.input_word[83]_reg`` (its sign-off report,
``timing/func/FF/hold.rpt``). The cells on that path, read from each stage's
database of that run (an odb query by instance name)::

    closed   desc_args[183] -> hold2085 (HB2xp67_R) -> input1409 (BUFx2_R) -> reg
    5_cts    desc_args[183] -> hold3683 (HB2xp67_R) -> hold2085 (HB2xp67_R, moved 18 um away) -> input1409 -> reg
    5_grt    desc_args[183] -> hold3683 (BUFx2_L) -> input1409 -> reg

The ECO script's 15 ps port-hold block put hold3683 at the port, where the
legalizer pushed hold2085 18 um away. The flow's global route stage then
repairs setup against port budgets widened by its 30 ps port guard: on
global-route parasitics 164 endpoints failed setup, the worst the input
path ``desc_args[152]`` at -153.2 ps with two HB2 cells, and the repair
removed 70 buffers and made 99 cells faster (``logs/5_grt.log``: RSZ-0059,
RSZ-0051). Its hold repair then restored only the flow's 5 ps margin (5.2 ps
at global route), and detailed routing took that and more (-3.7 ps in the
finish stage's report, -5.6 ps at sign-off). On the first ECO run, without
the block, the same repair removed ``hold2562`` from the ``desc_slot[26]``
path (4 buffers removed, 4 cells made faster), which then missed by 3.0 ps.

The input port paths of the prefetch buffers sit in a narrow window: their
capture registers hang on free-running leaves that arrive 34 ps after the
reference register (a gated one) at FF and 41 ps before it at SS, so hold
wants about 45 ps from the port at FF while setup leaves about 220 ps at
SS, and an HB2 cell takes about four times as long at SS as at FF. The
closed block met both (hold +2.0 ps); the flow's repair, judging setup with
the guard, undid that.

The third ECO run
-----------------

Changes (commits 6d7aa64, 9dbb81d): the port-hold block is gone. The ECO
script marks every net that a buffer or delay cell on an input port path
drives as do-not-touch, so that no such cell can be removed, and each such
cell that a port does not drive directly, so that it keeps its size and
flavour. With the ports' own loads marked too, the global route stage's
hold repair stopped on ``desc_handler[0]`` (RSZ-3009, no loads to buffer;
first try of 6d7aa64). A new hold-swap stage after the flow's slew swap
clears the marks and moves data-path cells from the L to the R flavour where
hold at FF is under 8 ps, as long as setup at SS stays at or above 5 ps.

``make eco-layout-mdu_dispatch`` in the clean checkout (commit 9dbb81d,
inside ``make signoff``, step ``layout-eco-mdu_dispatch``, 4,232 s)::

    eco: 1224 buffers and delay cells on input port paths kept, 1224 nets and 712 cells marked do-not-touch
    eco: mdu_dispatch handler base, 245 cells added, 29 removed, 20539 wires removed for the flow's routing, 38 s
    timing: mdu_dispatch 5_grt_routed, ... setup -84.4 ps (tns -571.0) at SS, hold -9.4 ps (tns -14.6) at FF
    timing: mdu_dispatch 5_grt, ... setup 10.2 ps (tns 0.0) at SS, hold 2.8 ps (tns 0.0) at FF
    5_route mdu_dispatch_eco: 3898 s
    route: mdu_dispatch, 1936 do-not-touch marks cleared
    route: mdu_dispatch, 4 cells moved to a slower flavour for hold, hold at FF 3.2 ps before and 3.2 ps after, setup at SS 16.0 ps before and 16.0 ps after, 0 swaps refused for setup
    timing: mdu_dispatch 6_final, 83674 instances, 958 in the clock tree, setup 6.0 ps (tns 0.0) at SS, hold 3.2 ps (tns 0.0) at FF
    equiv: structure passed, ABC iprove on a miter with 5330 inputs: equivalent
    timing: mdu_dispatch 6_final, adder_setup_ss 93.5, adder_hold_ff 36.4, new_flops_setup_ss 368.6, new_flops_hold_ff 48.1, ...

At global route no setup repair touched the port paths, and the hold repair
inserted nothing there (the worst, ``cfg_addr[0]``, stayed at 2.8 ps, held
by the setup margin). The hold swap moved four cells but not the worst
path, which has no L cell. ``signoff run signoff/mdu_dispatch_eco.toml
--only slack`` on that database (before the pending row was removed): setup
+1.2 ps at SS, hold +3.2 ps at FF; the row ``mdu_dispatch-eco:slack`` was
removed (6e267cd). Setup fell from +13.2 ps: the kept hold cells cost the
port paths setup at SS, within the window above.

The top over the ECO
--------------------

``eco/top_relink.tcl`` (commits 6d7aa64, 9d1f1b4, 23cd2b3) reads the closed
top's routed database before fill, reads the ECO's LEF from a run-time copy
as a library of its own, checks that outline and pins (name, direction,
use, shapes) are the closed abstract's, moves ``u_dispatch`` to it with
``swapMaster`` and removes the closed abstract's library. The closed
database marks the dispatch's ``clk`` pin CLOCK where the LEF says SIGNAL;
the new abstract takes that use. A trial on the second ECO run's dispatch
(scratch folder, then ``signoff run --only frozen,macros`` with a scratch
configuration): ``frozen`` and ``macros`` passed but for their pending rows,
which were removed (4512edc).

In ``make signoff`` the step ``layout-eco-mdu_top`` failed in the finish
stage's GDS merge: KLayout reads every LEF in the DEF's folder, found the
run-time copy there beside the one named in the technology file, and
stopped on the duplicate macro (``logs/6_final.gds.log``). The copy now sits
in a folder of its own (23cd2b3), and ``make eco-layout-mdu_top`` was run
again by hand in the same checkout while the top's sign-off step ran
(finish 241 s)::

    check: pin uses carried from the closed abstract in the database: clk CLOCK
    check: the ECO's abstract has the closed one's outline and 763 pins; obstruction shapes 10 closed, 10 after the ECO
    check: u_dispatch now uses the ECO's abstract, and the closed abstract's library is removed
    timing: mdu_top 6_final, 884312 instances, 826 in the clock tree, setup 38.9 ps (tns 0.0) at SS, hold 0.4 ps (tns 0.0) at FF

``make signoff`` with the release bars
--------------------------------------

``SIGNOFF_RELEASE=1 make signoff`` in the clean checkout of the first run
(the fresh clone of d885d78 whose empty ``build/`` the first invocation
filled from 00:26), started at 07:02 at commit 454d25a. Make found every
closed level's layout up to date (the flow and its inputs are those of
d885d78) and rebuilt the ECO's dispatch (third ECO run, commit 9dbb81d).
Every sign-off step ran ``signoff run signoff/LEVEL.toml --release``. Steps,
from ``build/signoff-steps``::

    signoff: pass layout-mdu_bank (1 s)
    signoff: pass layout-mdu_dispatch (1 s)
    signoff: pass layout-mdu_top (3 s)
    signoff: pass signoff-mdu_bank (1004 s)
    SIGNOFF PASS mdu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: pass signoff-mdu_dispatch (2087 s)
    SIGNOFF PASS mdu_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: pass layout-eco-mdu_dispatch (4232 s)
    signoff: pass signoff-mdu_top (1552 s)
    SIGNOFF PASS mdu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: FAIL layout-eco-mdu_top (185 s)
    signoff: pass floorplan-mdu_bank (4 s)
    signoff: pass scan-mdu_bank (133 s)
    signoff: pass floorplan-mdu_dispatch (3 s)
    signoff: pass scan-mdu_dispatch (84 s)
    signoff: pass floorplan-mdu_top (34 s)
    signoff: pass scan-mdu_top (45 s)
    signoff: pass floorplan-bad-input (34 s)
    signoff: FAIL flat-timing (151 s)
    signoff: pass flat-timing-selftest (280 s)
    signoff: pass ir-split (0 s)
    signoff: pass scan-mdu_dispatch_eco (79 s)
    signoff: FAIL flat-timing-eco (119 s)
    signoff: pass signoff-mdu_dispatch_eco (542 s)
    SIGNOFF PASS mdu_dispatch-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: FAIL signoff-mdu_top_eco (1214 s)
    signoff: FAIL ir-split-eco (0 s)
    signoff: 18 passed, 5 failed

- The three closed levels pass the release bars, with the figures of
  ``runs/signoff.csv``: bank setup +11.2 ps, hold +4.1 ps; dispatch +20.8
  ps, +2.0 ps; top +40.6 ps, +0.4 ps. The same two partition runs had been
  made by hand from 06:38 on the same databases (SIGNOFF PASS both).
- ``layout-eco-mdu_top`` failed on the LEF copy (above); it was rebuilt by
  hand at 23cd2b3 while ``signoff-mdu_top`` ran, so the later steps read it.
- ``flat-timing`` fails as before: setup -4.4 ps at SS, u_bank2 port
  registers +32.1 ps; hold +0.4 ps (func) and +5.6 ps (shift) at FF;
  scan_en setup +4973.4 ps, hold +144.0 ps. ``ir-split``: 2.45% of 3.0%.
  Every scan chain of the three levels flushes (the top's own chains 10
  and 11, 1,579 and 1,578 flops; the partitions' in their own runs).
- The third ECO run's dispatch passes the release bars (setup +1.2 ps,
  hold +3.2 ps, 15,276 nets rerouted, record 21 of 21 against the second
  run's rows).
- ``flat-timing-eco`` failed: setup -6.0 ps at SS, and hold -0.9 ps at FF
  from the top's ``cfg_addr[0]_reg`` into ``u_dispatch/cfg_addr_q[0]_reg``,
  which the dispatch alone reads at 8.4 ps against its port budget.
- ``signoff-mdu_top_eco`` was stopped by hand at 1,214 s. A record run of
  the same configuration on the same database, stopped in its DRC, had
  already failed ``routing``: M5 and M6 spacing between the new abstract's
  obstruction and the top's net10626 at x = 160.423 um, 0.151 um inside the
  dispatch, where the third run's routing reached 0.181 um from the
  dispatch's west edge (0.229 um closed). ``ir-split-eco`` then had no
  top ECO report to read.

The fourth ECO run
------------------

Changes (commits 9a4feb3, d7d557e):

- Routing blockages on each routing layer of the closed abstract's
  obstructions (M1 to M6) over the strips between its rectangle (0.229 to
  78.611 um by 0 to 88.583 um) and the die edge, 18 in all; the hold-swap
  stage removes them after detailed routing.
- The hold swap reads up to 5,000 endpoints a round and brings input port
  paths to 12 ps. On a copy of the third run's database (the stage run by
  hand with a round printout) it moved ``hold2735`` and six other cells,
  and the ``cfg_addr[0]`` path went from 8.4 to 12.9 ps, setup unchanged.

``make eco-layout-mdu_dispatch`` in the second build folder (the one
``build/`` of the working checkout points to, whose closed databases are
byte-identical to the clean checkout's), ECO stages from 09:00::

    eco: 18 routing blockages keep the ECO's routing inside the closed abstract's obstructions
    eco: 1224 buffers and delay cells on input port paths kept, 1224 nets and 712 cells marked do-not-touch
    timing: mdu_dispatch 5_grt, 21393 instances, 958 in the clock tree, setup 10.1 ps (tns 0.0) at SS, hold 3.4 ps (tns 0.0) at FF
    route: mdu_dispatch, 0 router violations, 0 antenna nets
    route: mdu_dispatch, 1936 do-not-touch marks cleared, 18 routing blockages removed
    route: mdu_dispatch, 16 cells moved to a slower flavour for hold, hold at FF 1.9 ps before and 1.9 ps after, setup at SS 12.3 ps before and 12.3 ps after, 0 swaps refused for setup
    timing: mdu_dispatch 6_final, 83669 instances, 958 in the clock tree, setup 20.7 ps (tns 0.0) at SS, hold 1.9 ps (tns 0.0) at FF
    equiv: structure passed, ABC iprove on a miter with 5330 inputs: equivalent
    timing: mdu_dispatch 6_final, adder_setup_ss 94.8, adder_hold_ff 41.5, new_flops_setup_ss 366.3, new_flops_hold_ff 46.6, ...

The router took six iterations to 0 violations (15,235 after the first,
3,536 after the second; the third run had 14,864 and 3,238). The abstract's
obstructions now start at x = 0.709 um and end at 78.503 um, inside the
closed ones. The worst hold at FF (1.9 ps) is a scan shift path, a flop's
output wired to the next flop's scan input, with no cell to swap.

``signoff run signoff/mdu_dispatch_eco.toml --release`` on it: SIGNOFF
PASS, 30 passed (record 21 of 21 against the second run's rows).

.. list-table::
   :header-rows: 1

   * - Figure
     - closed dispatch
     - third ECO run
     - fourth ECO run
   * - setup at SS
     - +20.8 ps
     - +1.2 ps
     - +20.0 ps
   * - hold at FF (TT)
     - +2.0 ps
     - +3.2 ps
     - +1.9 ps (+13.8 ps)
   * - adder path, setup at SS (flow's report)
     - 665.1 ps
     - 93.5 ps
     - 94.8 ps
   * - cells added, removed, resized, moved (``frozen``)
     - \-
     - \-
     - 275, 29, 37, 282
   * - nets rerouted
     - \-
     - 15,276
     - 15,270
   * - port skew, clock slew at TT, IR drop, power
     - 17.9 ps, 30.7 ps, 0.32%, 16.0 mW
     - \-
     - 20.5 ps, 44.0 ps, 0.32%, 16.1 mW
   * - launch latency
     - 10 cycles
     - 10 cycles
     - 10 cycles
   * - DRC beyond stock, LVS, frozen, equivalence
     - 0, pass
     - 0, pass, pass, pass
     - 0, pass, pass, pass

Both scan chains of the dispatch after the ECO flush (``make
scan-flush-mdu_dispatch FLOW_BUILD=build/flow-eco``: 2,291 and 2,256
flops).

Flat timing after the ECO (``make flat-timing-eco``)::

    flat: FAIL func FF, hold slack -0.1 ps, tns -0.1 ps
    flat: FAIL func SS, setup slack -5.9 ps, tns -6.2 ps
    flat: FAIL func SS, 3 port registers of u_bank2 lie beyond 30.0 ps of the flat mean, worst u_bank2/cmd_len_q[3]_reg/CLK +32.0 ps
    flat: shift FF setup not timed, hold 4.0 ps, tns 0.0 ps hold
    flat: shift FF scan_en hold 144.7 ps at 31614 pins (31260 scan flops, 354 clock gates), ...

The hold miss runs from the top's ``cfg_data[1]_reg``, on the configuration
clock gate's branch (271.1 ps at FF), through an HB2 cell and the input
buffer, both R flavour, into ``u_dispatch/cfg_data_q[1]_reg`` on the leaf
``clkbuf_leaf_2_clk_regs`` (374.3 ps), one of the ten leaves that took the
ECO's new flops. The dispatch's own sign-off reads its port budget, not the
top's early launch, and the hold swap has no L cell to move on that path.
The setup miss is the closed design's (``core_rd_pop_ctx[3]``).

The top over the fourth run
---------------------------

``make eco-layout-mdu_top`` (commit d7d557e; relink 1 s, finish 240 s)::

    check: pin uses carried from the closed abstract in the database: clk CLOCK
    check: the ECO's abstract has the closed one's outline and 763 pins; obstruction shapes 10 closed, 10 after the ECO
    check: u_dispatch now uses the ECO's abstract, and the closed abstract's library is removed
    timing: mdu_top 6_final, 884312 instances, 826 in the clock tree, setup 38.9 ps (tns 0.0) at SS, hold 0.4 ps (tns 0.0) at FF

``signoff run signoff/mdu_top_eco.toml --record`` (no row of this
configuration was in ``runs/signoff.csv`` yet): SIGNOFF PASS, 30 passed,
19 figures written to ``runs/signoff.csv`` (commit 1c65cf7). Then
``signoff run signoff/mdu_top_eco.toml --release``: SIGNOFF PASS, 31
passed, record 21 of 21.

- frozen: netlist, placement, pins and outline kept; 0 cells added,
  removed, resized or moved, 0 nets rerouted;
- routing passes: the M5 and M6 spacing failures of the third run are gone;
- setup +40.6 ps at SS, hold +0.4 ps at FF (+13.4 ps at TT), port skew
  34.2 ps, clock slew 48.6 ps at TT, IR drop 1.89%, power 122.4 mW;
- DRC: 0 beyond stock (the deck on 160 of 800 windows, as at every top
  run), LVS pass.

``scripts/ir_split.py`` on the bank's, the ECO dispatch's and the ECO top's
runs first refused the ECO runs' names (``mdu_dispatch-eco``); it now reads
a name ending in ``-eco`` as its level: bank 0.55%, dispatch 0.32%, top
1.89%, worst partition and top together 2.45% of 3.0%. A run of another
name, or a missing level, still fails it.

CI
--

``.ci/run`` on a clean clone of 2c5f4cc with an empty HOME, with the third
ECO run's detailed route and the top's sign-off beside it: 14 passed, 0
failed, 1,323 s. Steps: function-mdu_top 457 s beside the flow 201 s,
function-mdu_bank 256 s, function-mdu_dispatch 240 s, the ECO's hand
mutants beside function-mdu_dispatch_eco, the early and floorplan checks.

``.ci/run`` on a clean clone of 0ce5fb4 with an empty HOME, the machine
otherwise idle: 14 passed, 0 failed, 1,122 s. Steps: function-mdu_top 359 s
beside the flow 138 s, function-mdu_bank 225 s, function-mdu_dispatch
221 s, eco-mutants 220 s beside function-mdu_dispatch_eco 244 s, the early
checks 69 s, the floorplan checks 2 s.
