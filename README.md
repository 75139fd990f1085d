# Nisaba-MDU

Nisaba-MDU is the active-message dispatch unit of one tile of a 64-tile
message-driven many-core processor. It takes 128-bit flits from the tile
router on a credit link, stores each message's payload in the mailbox bank
of its priority, arbitrates among the four banks with aging, looks up the
handler's entry point, picks a free thread context on one of four cores and
sends that core a launch record. The cores read the payload through a 4x4
crossbar and release their contexts. The design is hardened in ASAP7 at
900 MHz as a top (`mdu_top`) with four bank partitions (`mdu_bank`,
`u_bank0` to `u_bank3`) and a dispatch partition (`mdu_dispatch`), 14 SRAM
macros and about 100,000 cells.

![mdu_top routed](runs/mdu_top_routed.png)

The picture is the mended design's routed top from its third build, the
layout of commit 36ec347 (`make pictures`).

The specification is in `doc/` (specification, interface, integration notes,
design review), the RTL in `rtl/`, the testbench in `tb/`, the reference
model in `model/`, the flow in `flow/` with its constraints in
`constraints/`, the sign-off configuration in `signoff/`, the handler-base
ECO in `eco/` and the run records in `runs/`.

**Status.** Release 1.0 (commit b71d658) was the first signed-off release.
Two function bugs found in it are mended: the arbiter let a less urgent
head wait without bound at `age_limit` 1 and 2, and a write of 0 to
`core_enable` locked the ingress for good (`runs/function_mends.rst`). The
mended RTL is frozen at commit ed84859. Its layout was first built twice;
in the release run of the second build (commit b3f60f1) the top and the top over
the ECO failed sign-off's `clocks` check on port skew and one clock pin's
slew. The top's clock tree is now measured and mended after routing (stage
`5_skew`, commit 36ec347), and the top was built a third time. With it,
every level gives SIGNOFF PASS with the release bars: `mdu_bank` and
`mdu_dispatch` in the release run on b3f60f1, whose layouts of these
levels are unchanged, and `mdu_top`, `mdu_dispatch_eco` and `mdu_top_eco`
on commits f783c5c to f02b2b6, which differ only in the records and
pending rows of the top over the ECO; flat timing before and after the ECO
and the project's other checks pass there too (see "The mended design"
below). `signoff/pending` is empty. No single `make signoff` run covers
all five levels on one commit: the last one, on b3f60f1, passed 23 of 25
steps.

Releases are named by commit, since tags do not travel with the
repository:

| Release | Commit | Figures from |
|---|---|---|
| 1.0 | b71d658 | the release run on 37e9428 |
| 1.1 | f02b2b6 (the commits after it change only this README and the run records) | the level runs of `mdu_bank` and `mdu_dispatch` in the release run on b3f60f1, and those of `mdu_top`, `mdu_dispatch_eco` and `mdu_top_eco` with the flat and own checks on f783c5c to f02b2b6 ("The mended design") |

The targets table and the ECO table below are those of release 1.0, whose
RTL has the two bugs; "The mended design" gives the figures of release
1.1.

## Targets and results

Every figure below comes from one `SIGNOFF_RELEASE=1 make signoff` on a
clean checkout of commit 37e9428, started from an empty `build/` on
2026-12-26 at 13:10 (`runs/flat_balance.rst`). Level figures come from its
`signoff run signoff/LEVEL.toml --release` steps, and flat figures from its
`make flat-timing` and `make flat-timing-eco` steps. Rows with another
commit name the run that measured them. Figures through the SRAMs, power
and IR drop are estimates, because the fakeram views are typical only.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Router link throughput | at least 1000 flits per 1000 cycles | 1000 | bench `workload` in `signoff run` at every level | 37e9428 |
| Dispatch rate, two-flit messages | at least 500 per 1000 cycles | 500 | bench `workload` | 37e9428 |
| Header to launch latency | at most 12 cycles | 10 | bench `latency` | 37e9428 |
| Single priority, L = 0, 1, 15 | 1000 flits per 1000 cycles each | 1000, 1000, 1000 | bench `l0`, `l1`, `l15` | 37e9428 |
| Bank size, `RD_DEPTH` in 4 to 6 | nearest 19,000 cells | 18,834 at `RD_DEPTH` 4 (19,670 at 5 and 21,225 at 6 at 9bdccf8) | `signoff run signoff/mdu_bank.toml` (size) | 37e9428 |
| Dispatch size | 20,000 cells (estimate) | 16,368 | `signoff run signoff/mdu_dispatch.toml` (size) | 37e9428 |
| Top's own logic | 12,000 cells (estimate) | 7,762 | `signoff run signoff/mdu_top.toml` (size) | 37e9428 |
| Die area goals | bank at most 10,174, dispatch 7,073, top 77,697 um2 | 10,173.1, 7,072.1, 77,696.8 um2 | `signoff run signoff/LEVEL.toml --release` (goals) | 37e9428 |
| Starting utilization | 56% in every partition | bank 56.1%, dispatch 56.3% | `scripts/check_floorplan.tcl` in `make signoff` | 37e9428 |
| Top outline | 2:1 rectangle | 394.200 x 197.100 um | `scripts/check_floorplan.tcl` in `make signoff` | 37e9428 |
| Plain channels between partitions | at most 10 um | 8.856 to 9.072 um beside the lanes, 0.54 um between north and south banks; lanes 35.964 and 30.942 um | `scripts/check_floorplan.tcl` in `make signoff` | 37e9428 |
| Top congestion | no overflow | 0 overflow at global route, 0 router violations | stage logs of the top in `make signoff` | 37e9428 |
| Setup at SS, 1.111 ns, 5% OCV, 33 ps | no negative slack | bank +11.2 ps, dispatch +20.8 ps, top +35.7 ps | `signoff run signoff/LEVEL.toml --release` | 37e9428 |
| Hold at FF | no negative slack | bank +4.1 ps, dispatch +2.0 ps, top +1.2 ps | `signoff run signoff/LEVEL.toml --release` | 37e9428 |
| Flat timing across the levels | no negative slack | setup +20.3 ps at SS; hold +1.2 ps in func and +5.6 ps in shift mode at FF; after the ECO setup +17.3 ps, hold +1.2 and +5.3 ps. The shift figures cover only the registers outside clock gates, because the shift sessions hold `scan_en` at 1 by case analysis, so the registers behind clock gates are not timed there. Their scan-input hold is timed in the func session | `make flat-timing`, `make flat-timing-eco` in `make signoff` | 37e9428 |
| Port registers across the levels | within 30 ps of the flat mean clock arrival | worst u_bank2 +28.4 ps at SS, u_dispatch +23.3 ps at FF; after the ECO +28.3 ps and +24.7 ps | `make flat-timing`, `make flat-timing-eco` | 37e9428 |
| Port skew within a level | 5% of the period (55.6 ps) | bank 20.4 ps, dispatch 17.9 ps, top 36.7 ps | `signoff run signoff/LEVEL.toml --release` | 37e9428 |
| Clock slew at registers | at most 60 ps at TT | bank 41.7 ps, dispatch 30.7 ps, top 48.6 ps | `signoff run signoff/LEVEL.toml --release` | 37e9428 |
| Static IR drop | 1.0% per partition rail, 2.0% at the top, 3% together | bank 0.55%, dispatch 0.32%, top 1.89%; 2.45% together | `signoff run signoff/LEVEL.toml --release`, `scripts/ir_split.py` | 37e9428 |
| DRC and LVS | no error beyond a stock block's | 0 beyond stock at every level, LVS pass | `signoff run signoff/LEVEL.toml --release` | 37e9428 |
| Power on the workload | (reported) | bank 24.3 mW, dispatch 16.0 mW, top 122.3 mW | `signoff run signoff/LEVEL.toml --release` | 37e9428 |
| Scan chains | every chain shifts | every chain flushes: bank 2, dispatch 2, the top's own 2 (1,579 and 1,578 flops), the dispatch after the ECO 2 (2,291 and 2,256) | `make scan-flush-LEVEL SCAN_STAGE=6_final` in `make signoff` | 37e9428 |
| Scan enable to every scan-enable pin, shift period | no negative slack | setup +4,971.4 ps at SS, hold +131.6 ps at FF at 31,579 pins | `make flat-timing` (shift sessions) | 37e9428 |
| Hold cells per level | (reported) | bank 2,414, dispatch 1,278, top 1,630, at global route | stage reports `5_grt.timing` | 37e9428 |
| Handler-base ECO launch latency | at most 12 cycles | 10 | `signoff run signoff/mdu_dispatch_eco.toml --release` (bench, goals) | 37e9428 |
| SLVT share | at most 28% of cells | 0% at every level | `scripts/check_floorplan.tcl` in `make signoff` | 37e9428 |
| Coverage, lines and branches | at least 90% | 100% and 100% at every level | `signoff run signoff/LEVEL.toml --release` | 37e9428 |
| Mutants | 26 of 30 and 14 of 20 | 93.3% overall, every control mutant caught, at every level | `signoff run signoff/LEVEL.toml --release` | 37e9428 |

## Handler-base ECO

The specification's ECO provision adds four 9-bit handler base registers at
configuration addresses 0x204 to 0x207. The table address becomes
`(index + base[priority]) mod 512` in pipeline cycle 7, so launch stays at 10
cycles. The change is a patch in `eco/` over the frozen RTL, model and bench,
which `make eco-src` applies to a copy; the model passes 27 tests, all 12
bench runs pass and 8 of 8 hand mutants of the new logic fail the bench
(`make eco-mutants`).

`make eco-layout-mdu_dispatch` copies the changed cones from the patched
netlist into the closed dispatch database, splices the 37 new flops into
scan chain 0, removes every signal wire and runs the flow's own global
route, detailed route, swap and finish stages in
`build/flow/mdu_dispatch_eco` (routing only the touched nets left
corner-spacing violations that sign-off found). The buffers and delay cells
of the input port paths are kept as the closed block has them (the flow's
setup repair, judging them against its guarded port budgets, had stripped
hold cells there), routing blockages keep the rerouted shapes inside the
closed abstract's obstructions, and a last stage moves cells to the slower
threshold flavour where hold is short. `make eco-layout-mdu_top` takes the
closed routed top with the dispatch instance on the ECO's abstract (same
outline and pins) and finishes it over the ECO's views and GDS, keeping the
top's netlist, placement and wires. Both ran inside the `make signoff` of
commit 37e9428:

| Figure | Dispatch after the ECO | Top after the ECO |
|---|---|---|
| cells added, removed (ECO script) | 245, 29; 1,224 port-path cells kept, 18 edge blockages while routing | none |
| cells added, removed, resized, moved; nets rerouted (sign-off `frozen`) | 275, 29, 39, 288; 15,276 (every wire is routed again) | 0, 0, 0, 0; 0 (netlist, placement, pins and outline kept) |
| proof against the patched netlist | equivalent; sign-off `equiv` pass | sign-off `equiv` pass |
| adder path (handler address register to table pins), setup at SS | 665.1 ps before, 101.1 ps after (flow's report) | |
| setup at SS, hold at FF | +17.1 ps, +4.1 ps (hold at TT +13.2 ps) | +35.7 ps, +1.2 ps (hold at TT +13.3 ps) |
| port skew, clock slew at TT, IR drop, power | 19.6 ps, 43.8 ps, 0.32%, 16.1 mW | 36.7 ps, 48.6 ps, 1.89%, 122.4 mW; 2.45% with the worst partition |
| launch latency | 10 cycles (goal at most 12) | |
| DRC beyond stock, LVS | 0, pass | 0, pass |
| sign-off verdict | SIGNOFF PASS with `--release` (30 passed) | SIGNOFF PASS with `--release` (31 passed) |

The first three ECO runs missed hold by 3.0 ps and 5.6 ps, then passed with
setup +1.2 ps and hold +3.2 ps but grew the dispatch's routed extent, which
the top's wires then violated. `runs/release_run.rst` has the causes and the
fourth run, and `runs/signoff_run.rst` the first two runs.

After release 1.0 the ECO was tried on the closed wires: three rounds kept
every untouched net as an ordinary routed net and routed the 248 new and
96 changed nets (248 cells added, 29 removed, none moved). None converged
in the time there was. The best round left 864 router violations after two
passes of 15 minutes each, where the full reroute had 3,498 and went on to
0 in eight passes (65 minutes). 424 of the 864 lie on kept clock-gate
output nets, whose closed wires the router read as too close to their
neighbours; why was not found. So the ECO still routes every net again
(`runs/eco_routing.rst`). The same work found why the ECO's layout was not
byte-identical from run to run. The first stage destroyed dead nets in the
order of their object handles, which follows the session's memory layout,
and the global route stage stored 24 pin access points in thread order.
Both are fixed (commits e312cf2 and 1a083c2). The stage databases up to
global route now repeat byte for byte, and the later stages were not run
twice.

## The mended design

The mended RTL's layout was built on 2026-12-27 and 2026-12-28. The flow's
stages follow their inputs' content, so a stage ran again only where a
script or an input it reads had changed.

- **First build** (commit f9f317b, from an empty `build/`): `mdu_bank`
  passed; the dispatch's outline grew one row past its die area goal, and
  the top and the ECO's dispatch each missed one path. Its figures and
  causes are in `runs/function_mends.rst`.
- **Second build** (from 17:09 on 2026-12-27): the bank's stages were kept
  from the first build, since none of its inputs changed; the dispatch, the
  top and both ECO levels were built again, with the fixes in the table
  "Since release 1.0" from 6d2a4ec to b3f60f1. `SIGNOFF_RELEASE=1 make
  signoff` ran on b3f60f1 from 20:02 to 21:59 and passed 23 of 25 steps:
  the top and the top over the ECO failed sign-off's `clocks` check (port
  skew 72.0 ps at SS against 55.6 ps, 66.4 ps of clock slew at TT against
  60 ps).
- **Third build of the top** (commit 36ec347, 2026-12-28): the new stage
  `5_skew` measures the top's routed clock tree and mends it, then the
  top's swap, finish and view stages ran again. The partitions' stages
  were kept; their swap stage ran again on the changed swap script and
  wrote the same databases. The ECO's layout stages follow file dates, not
  content, and this checkout's files are newer than that build, so `make
  eco-layout-mdu_top` built the ECO's dispatch again from the same inputs,
  and the top over it.

The level runs below are `signoff run signoff/LEVEL.toml --release`. For
`mdu_bank` and `mdu_dispatch` they are the steps of the release run on
b3f60f1, whose layouts of these two levels are the ones on main (their
stages did not run again). For the top and both ECO levels they ran one
level at a time: the top on f783c5c, the ECO's dispatch on f783c5c with
the top over the ECO's pending rows removed (ee51a9f), and the top over the
ECO on f02b2b6, each after `--only ... --record` runs that renewed
`runs/signoff.csv` for the top's layouts (f783c5c, ee51a9f, f02b2b6). The
flat checks, `make view-accuracy`, the scan flushes, the floorplan check
of the top and the self-tests ran on the same commits. Figures through the
SRAMs, power and IR drop are estimates, because the fakeram views are
typical only.

| Level | Verdict | Setup at SS | Hold at FF | Die (um) | Other figures |
|---|---|---|---|---|---|
| `mdu_bank` (b3f60f1) | SIGNOFF PASS, 29 passed | +11.2 ps | +4.1 ps | 105.246 x 96.660 | port skew 20.4 ps, clock slew 41.7 ps, IR 0.55%, 24.3 mW |
| `mdu_dispatch` (b3f60f1) | SIGNOFF PASS, 29 passed | +14.0 ps | +2.0 ps | 78.894 x 89.640 (7,072.1 um2 of at most 7,073) | port skew 17.3 ps, clock slew 28.8 ps, IR 0.32%, 15.9 mW |
| `mdu_top` | SIGNOFF PASS, 30 passed | +13.9 ps | +5.6 ps | 394.200 x 197.100 | port skew 47.2 ps at SS, 38.0 ps at TT, 36.0 ps at FF (at most 55.6 ps); clock slew 31.5 ps at TT; IR 1.89%, 122.4 mW |
| `mdu_dispatch_eco` | SIGNOFF PASS, 30 passed (`frozen`, `equiv` pass) | +13.6 ps | +3.3 ps | 78.894 x 89.640 | launch latency 10 cycles, port skew 16.7 ps, clock slew 50.4 ps, IR 0.32%, 16.05 mW; its layout was built again from the same inputs and its databases and GDS came out the same (below) |
| `mdu_top_eco` | SIGNOFF PASS, 31 passed (`frozen` with 0 changes, `equiv` pass) | +13.9 ps | +5.6 ps | 394.200 x 197.100 | port skew 47.2 ps at SS, clock slew 31.5 ps at TT, as the top whose tree it keeps; IR 1.89% (2.45% with the worst partition), 122.5 mW |
| flat timing | passes | +19.3 ps | +2.9 ps (func), +7.2 ps (shift, registers outside clock gates only) | | port registers within +26.8 ps of the flat mean at SS and +23.0 ps at FF (at most 30); `scan_en` hold +135.9 ps and setup +4,832.7 ps at 31,579 pins |
| flat timing after the ECO | passes | +16.4 ps | +4.2 ps (func), +7.7 ps (shift) | | port registers within +27.4 ps (SS) and +23.0 ps (FF) |
| `make view-accuracy` | passes | | | | every partition pin within -6.8 to +4.1 ps (setup at SS) and -3.2 to +3.3 ps (hold at FF) of flat timing |
| scan flushes, floorplan checks, IR split, both self-tests | pass | | | | the top's scan flush and floorplan check (and its bad-input case, which fails as it should), the ECO dispatch's scan flush, both self-tests; IR: bank 0.55%, dispatch 0.32%, top 1.89%, 2.45% together; the bank's and the dispatch's scan flushes and floorplan checks are those of the release run on b3f60f1 |

Bench, coverage, mutants, gate-level simulation, equivalence, DRC and LVS
pass at every level, both ECO levels included. Cell counts: bank 18,834,
dispatch 16,492 (16,811 after the ECO), top's own logic 7,762.

The ECO's dispatch was built again in the third build from the same
inputs: its `5_swap.odb` and `6_final.odb` came out byte for byte those of
the second build, its GDS the same shapes by KLayout's layout comparison
(the files differ in their date stamps) and its SPEF the same but for the
date line. Its `--release` run gave the second build's figures.

The first `--record` run of the top over the ECO (ee51a9f) ran while the
ECO dispatch's own run was rewriting its folder, so it counted that
partition by its Liberty alone and wrote 106.45 mW, as a record run of
the second build had done; `--only power --record` after that run had
passed wrote 122.50 mW (f02b2b6).

The top's port skew came from its clock tree, which the tree stage
balances on placement estimates. Measured on its routed database, one leaf
140 um from the root buffer that drove it clocked 12 flops 82.7 ps before
the mean flop, and two leaves that the tree builder had slowed with large
dummy loads, one of them beside the root but hung on a branch 67 um away,
clocked port registers up to 70.8 ps after it. Three bus registers hung
directly on a branch buffer whose wire spans about 250 um. The stage
`5_skew` made 10 edits there (two balance buffers, two leaves moved to a
nearer branch, six dummy loads removed, a buffer of its own for each of the
three registers), removed every signal wire and routed the top again
inside its guides, with 0 router violations, in 47.9 minutes on 8 threads.
Routing only the changed nets among the kept wires had failed in trials
(`runs/function_mends.rst`).

## Since release 1.0

The changes down to CI were each run on copies of the release run's
databases; the rest came with the mended design and were run in its build
(`runs/function_mends.rst`). Each has its own record.

| Change | Commit | Result, and the run that gave it |
|---|---|---|
| The partitions' Liberty views carry setup and hold tables over data and clock slew, measured on the derated session, and clock-to-output tables over clock slew and load, the earliest in the fast view | e073214 | against flat timing on the release layout, every partition pin within -18.4 to +6.4 ps for setup at SS and -6.0 to +8.1 ps for hold at FF, against up to +91.2 ps and -27.9 ps with the release's views (`runs/view_accuracy.rst`) |
| `make view-accuracy` compares the top over the views with flat timing at every partition pin, setup at SS and hold at FF, and fails a pin whose view reads more than 10 ps better or 20 ps worse than flat; `make view-accuracy-selftest` shows it failing on two shifted constraints and a missing view. Both run in `make signoff` | 988c3af | 0 of 3,931 timed pins fail on the release layout with the new views; with the release's views 3,804 fail setup and 82 fail hold |
| The top's partition input guard comes down from 55 to 20 ps | 7e1d6f5 | on a copy of the release top's routed database, one cell moved and the worst flat path into a partition pin read +8.9 ps (`runs/view_accuracy.rst`) |
| The top's tree stage aims the partitions by the flops' mean arrival that their views measure, both sides taken as the mean of early and late arrival at SS, with an allowance for the routed drift; the swap stage mends hold under 5 ps after routing with or without a balance, and its slew swap takes any flavour | d326f62, ed578ad, 9f160fd | one top built from the release's placement with the flow of ed578ad: the top's flops 0.8 ps from the partitions' after routing against 46.8 ps in the release, 4 hold swaps and 3 slew swaps against 88 balance swaps, the top's own hold +3.6 ps, flat hold +2.3 ps (func) and +5.6 ps (shift), flat setup +15.9 ps, port registers +27.6 and -27.6 ps of 30; `signoff run signoff/mdu_top.toml --release` on that top gave SIGNOFF PASS with setup +30.8 ps and hold +3.6 ps (`runs/top_tree_balance.rst`). Commit 9f160fd then sets the view offset to 2.4 ps, as that build measured |
| The ECO's first stage destroys dead nets in name order, and the global route stage runs pin access on one thread | e312cf2, 1a083c2 | the ECO's first stage and its global route repeat byte for byte; the closed levels' `5_grt.odb` are the release run's (`runs/eco_routing.rst`) |
| The hold swap of the ECO removes only the 18 blockages that the ECO stage made, which it lists | 09365bb | same `5_swap.odb` as the release run from its `5_route.odb` |
| The post-route ECO stage (`make eco-LEVEL`) is removed with its second copy of the child-session extraction and its own unrouted-net loop | 09365bb | |
| CI runs two sign-off function runs at a time, at `-j 4` each, and the flow, early and floorplan checks and the ECO's hand mutants beside them | 2266af2, 0880719 | 990 s against 1,212 s one at a time, both beside a detailed route (`runs/ci_time.rst`) |
| The arbiter lets the oldest aged head win, and a `core_enable` write of 0 is ignored; the model follows, the bench checks the aging bound exactly in every run, and the `config` and `contention` runs open with the two new cases | ed84859, 49abdf6 | both runs fail on the RTL before the mend and all 12 runs pass after it; 6 new model tests fail on the previous model (`runs/function_mends.rst`) |
| The top's tree stage aims the partitions at the top's flops with no routed-drift lead, and the top repairs slew at global route to 30% under the limit | 34b756c | the mended design's top: flops 1.5 ps from the partitions' after routing, no net over 304 ps |
| Global route repairs slew once more where its later rounds left a pin over the limit | e7ba6bc | the dispatch's 80-load winner select, 365.7 ps routed before, left no net over 304 ps; the bank's stage wrote the same database |
| The swap stage may mend a hold path with no data cell by its launching flop's own clock buffers | 6d98e6d | tried no cell on the mended design's top: the timer's names with brackets matched no database instance (fixed in 3ba1b71) |
| The ECO removes a delay cell that its global route's hold repair put on an input port net where it costs setup | f9f317b | `hold3334` on `desc_len[3]` removed, the stage's setup from -138.9 to +16.3 ps at SS, hold +5.0 ps at FF |
| The dispatch's floorplan holds its outline at 78.894 x 89.640 um | 1c79e4c | through placement only: utilization 56.6%, worst setup +74.6 ps |
| The swap stage turns the timer's names into database instances (names with brackets had matched nothing) and reads each hold path before any swap | 3ba1b71 | on a scratch copy of the mended design's routed top: 7 launching clock buffers moved, the top's hold from -6.6 to -0.2 ps, the rest on an input port path with no cell to swap; not run to sign-off |
| The swap stage's hold mends refuse a swap that puts any endpoint under the hold floor that was above it; the ECO's hold swap also moves data path cells from R to L where setup is under 12 ps | 6d2a4ec | on a scratch copy of the first mended build's ECO: 2 cells moved, the finish stage's setup from -4.5 to +6.2 ps, hold +3.0 ps |
| The flat self-test's late `scan_en` arrives 11 ns late, past the 10 ns shift period | c143ecf | at 9 ns the case passed on the first mended build (+29.5 ps), so the self-test failed there; at 11 ns it fails at all 31,579 pins (-1,970.5 ps) |
| The partitions' clock-to-output tables are measured over the outside load only, and their outputs carry no pin capacitance | dcb2ad2 | `u_dispatch/cmd_slot[27]` on the first mended build: views 19.6 ps under flat, against 24.1 ps |
| The swap stages read the SPEF before the constraints as well as after them, and the swap stage moves data path cells from R to L on endpoints under 12 ps of setup (dispatch, then top in 9f80016; not the bank) | 720feb8, 9f80016, b501fd0 | the dispatch's swap stage read -0.6 ps where it had read +12.8 ps, as the finish stage does; 17 cells moved, finish +12.4 ps. The top: 5 cells moved, finish from -9.9 to +16.1 ps |
| The ECO locks its kept port-path cells in place until its hold swap | 8d23a9f | the ECO's global route stage from -147.3 ps (a kept buffer carried 27 um by the legalizer) to +12.6 ps |
| Flat timing and the flat side of `make view-accuracy` read each partition's SPEF with every coupling grounded (`scripts/ground_coupling.py`) | 365faa6 | `cmd_slot[27]` of the first mended build: 8.03 fF flat against 4.30 fF before, the dispatch's SPEF alone holding 7.42 fF; flat setup unchanged at +14.4 ps |
| The ECO gives its new flops only clock leaves that clock no port register of the closed block | b3f60f1 | on the ECO of b501fd0 four new flops on one leaf put 41 port registers of `u_dispatch` up to +37.3 ps from the flat mean (30 allowed); with the rule, that leaf's latest flop at global route 314.9 ps against 328.2 ps |
| The top's clock tree is measured on its routed database and mended there (stage `5_skew`): balance buffers in front of early leaves, late leaves moved to a nearer branch or freed of the tree builder's dummy loads, a buffer of its own for a flop pin over 60 ps of slew at SS; then the whole top is routed again inside the guides | 36ec347 | the top's port registers from -81.7 to +71.9 ps about the mean flop at SS to -37.4 to +45.6 ps (the stage's measure), 10 edits, 0 router violations; sign-off's port skew from 72.0 to 47.2 ps at SS and clock slew from 66.4 to 31.5 ps at TT (`runs/function_mends.rst`) |

## Closed and open

Closed:
- Specification, interface, integration notes and the review table, the
  die outline, and the locked limits with their outline goals in
  `signoff/`.
- Full RTL of every level with the aging and `core_enable` mends, frozen
  at ed84859, the self-checking bench (12 runs, the aging bound checked as
  the interface specification states it), the four-state reset simulation
  and the reference model.
- The specification and interface state the mended arbiter and
  `core_enable` rules, the `q` bit order, the read, release and pop bounds,
  the configuration write timing and the `retire` timing; top pins are on
  M5 only.
- Flow from synthesis to GDS and hand-off views at every level, with fixed
  thread counts. It covers:
  - the clock structure of the top: bus registers kept in front of their
    bank, late gates, leaves and partitions moved up the tree, early
    partitions delayed;
  - the scan-enable tree at every level, kept clear of the top's M7 strap
    columns;
  - the top's tree stage aimed at the partitions' measured flop latency,
    and the swap stage that checks the balance after routing;
  - the top's clock tree measured on its routed database and mended
    there, with the whole top routed again (stage `5_skew`, 36ec347).
- Release 1.0 (commit b71d658): `SIGNOFF_RELEASE=1 make signoff` on a clean
  checkout of 37e9428, from an empty `build/` (13:10 to 16:49, 3 h 38 min,
  23 of 23 steps passed). It gives SIGNOFF PASS with the release bars for
  `mdu_bank`, `mdu_dispatch`, `mdu_top`, `mdu_dispatch_eco` and
  `mdu_top_eco`. Each level and both ECO levels were built in that run.
  `signoff/pending` was empty then.
- The project's own checks all pass in that run:
  - scan flush of every chain at every level;
  - floorplan targets, with the bad-input case failing as it should;
  - flat timing before and after the ECO, with the cross-level clock check
    and the scan-enable check;
  - the flat self-test and the IR split.

  Each was seen to fail on a bad input.
- The mended design, release 1.1 (f02b2b6): SIGNOFF PASS with the
  release bars at every level, `signoff/pending` empty, flat timing before
  and after the ECO, `make view-accuracy`, the scan flushes, the floorplan
  checks, the IR split and both self-tests passing (see "The mended
  design" for the runs and commits).
- The handler-base ECO:
  - its function: model, bench and hand mutants;
  - the dispatch layout stage, with its port-path, routed-extent and
    hold-swap steps;
  - the top over it, with the ECO's abstract;
  - both ECO sign-off configurations, with their `[frozen]` tables and
    goals;
  - `make views` for both ECO levels.
- The hand-off views agree with flat timing at every partition pin within
  the stated tolerance, on the release layout and on the mended design's
  second build (-6.9 to +4.5 ps for setup, -3.2 to +3.3 ps for hold) and
  with the third top (-6.8 to +4.1 ps and -3.2 to +3.3 ps), and `make
  view-accuracy` checks it (`runs/view_accuracy.rst`).
- CI: `.ci/run` on a clean clone of 7ecfce7 with an empty HOME passed 14
  of 14 steps in 990 s beside an 8-thread detailed route, with two
  sign-off function runs at a time. One at a time, it took 1,212 s in the
  same conditions (`runs/ci_time.rst`). On 8d6ffd7, with the mended RTL and
  the bench's new cases, it passed 14 of 14 in 1,301 s at a lower priority
  beside two detailed routes, and on 43af2c4 in 1,023 s on an idle machine.
  On a734998 it passed 14 of 14 in 1,018 s at a lower priority beside the
  ECO's detailed route and a sign-off run, and on 40a85f2 in 905 s. On
  f783c5c, with the new stage, it passed 14 of 14 in 993 s at a lower
  priority beside sign-off runs of the ECO levels, and on c171064 in 927 s
  on an idle machine; the commits after that change only this README and
  `runs/runs.rst`.

Open:
- The top's tree stage still balances on placement estimates and leaves
  the routed tree for `5_skew` to mend. Its late-leaf step moved leaves up
  42 levels in the second build; whether that put the early leaf on the
  root buffer was not traced. `5_skew` makes one round: after it the top's
  port registers lay from -37.4 to +45.6 ps about the mean by its own
  measure, outside its 40 ps band on the late side (the leaf with no
  nearer branch, 57.2 ps late before, whose dummy loads it removed), and
  sign-off read 47.2 ps of port skew at SS against 55.6 ps allowed.
- `5_skew` routes the whole top again (47.9 minutes on 8 threads), since
  routing only its changed nets among the kept wires failed in trials.
  Why the router, reading back the routed top's double-spaced clock nets,
  found 85 spacing violations that its own run had ended without, and why
  it stopped with DRT-1231 on two untouched scan-enable pins in every run
  over kept wires, was not found. The stage keeps a retry for both (the
  named nets lose their wires and the router runs again), but in the
  build, where every wire is removed first, neither happened, so that
  retry has not run in the committed flow.
- `flow/clock_skew.tcl` repeats code that the project has elsewhere:
  `net_driver` (verbatim in `eco/handler_base_edit.tcl`), the extraction
  session (`flow/route_swap.tcl`), the buffer-in-front-of-a-pin edit
  (`add_pin_buffer` in `flow/cts.tcl`), and it counts the router's
  violations once more after its retry loop has returned clean; one line
  in `skew_measure` is dead. Sharing them through `flow/eco_route.tcl` or
  the settings files would put the built top, the ECO's layout or every
  level out of date against their scripts, so they stay as they are.
- The ECO still routes every net again. Three rounds on the kept wires did
  not converge, and the cause of the 424 markers on kept clock-gate nets
  was not found (`runs/eco_routing.rst`). Its dispatch, built a second
  time from the same inputs in the third build, repeated its databases
  byte for byte.
- The ECO's layout stages follow file dates, not content, so a new
  checkout builds the ECO's dispatch again (about 75 minutes under load
  in the third build).
- Release 1.1 has no single `SIGNOFF_RELEASE=1 make signoff` run on one
  commit: the partitions' level runs are those of b3f60f1, the rest ran
  level by level on f783c5c to f02b2b6.
- Nothing balances the partitions against each other after routing. The
  first top built with the new tree stage left the flat port registers at
  +27.6 ps (`u_bank0`) and -27.6 ps (`u_dispatch`) of 30 ps; the mended
  design's third top build left them within +26.8 ps, and +27.4 ps after
  the ECO.
- Flat timing read with `read_spef -path` loses a partition's couplings on
  its port nets; flat timing and `make view-accuracy` now read copies with
  every coupling grounded (`scripts/ground_coupling.py`, 365faa6). Why the
  reader loses them was not traced, and the grounded copies count each
  coupling at full value, as the partitions' own timing does.
- The ECO's new flops go only to clock leaves that clock no port register
  (b3f60f1); at global route the leaves that took them clocked their
  internal flops 10 to 12 ps later, which the ECO's own sign-off judges.
- The top's own Liberty views are written the same way as the partitions'
  but were not compared with flat timing.
- Margins in release 1.0, all passing: flat hold at FF +1.2 ps, port
  registers +28.4 ps of 30, the top's hold +1.2 ps. In release 1.1: the
  dispatch's hold +2.0 ps, flat hold +2.9 ps, flat port registers
  +27.4 ps of 30 after the ECO, the top's port skew 47.2 ps of 55.6 ps.
- `eco/hold_swap.tcl` keeps its own flavour lookups, hold loop and setup
  loop beside the swap stage's, and the swap stage's setup targets are a
  table inside `flow/route_swap.tcl`, not in the settings files, so that
  setting them did not rebuild every level.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its `SIGNOFF PASS` signs a level off.
- Yosys (with `read_slang` built in), OpenROAD, the OpenSTA binary `sta`,
  KLayout and the OpenROAD flow's ASAP7 platform under `$FLOW_HOME`.
- Verilator 5 and Icarus Verilog 13.
- Python 3.11 (standard library only).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: everything that CI runs (`.ci/run` installs what is missing and calls it) |
| `make bench` | builds the bench with Verilator and runs every run |
| `make bench-run TEST=name` | one run |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make model` | the reference model's tests |
| `make synth` | synthesis of every level |
| `make place-mdu_bank`, `make place-mdu_dispatch` | a partition through detailed placement |
| `make place-mdu_top` | the top through detailed placement, on the partitions' hand-off views |
| `make pictures` | the placed pictures and the routed top in `runs/` |
| `make scan-flush-LEVEL` | flushes every scan chain of a placed level (`SCAN_STAGE=6_final` for the routed one) |
| `make final-LEVEL`, `make handoff-LEVEL` | a level through routing to GDS, and its hand-off views (`make views` for every level) |
| `make skew-mdu_top` | the top through stage `5_skew`: its routed clock tree measured and mended, and the top routed again |
| `make flat-timing`, `make flat-timing-selftest` | flat timing of the routed levels in OpenSTA, and its bad-input cases |
| `make view-accuracy`, `make view-accuracy-selftest` | the top over the partitions' views against flat timing at every partition pin, and its bad-input cases |
| `make signoff` | every level to GDS, `signoff run` at each level and the project's own checks (`SIGNOFF_RECORD=1` records the figures, `SIGNOFF_RELEASE=1` runs every level with `--release`) |
| `make gpl-mdu_bank` | the bank through global placement, with the constraint checks |
| `make eco-src`, `make eco-bench`, `make eco-model`, `make eco-mutants` | the handler-base ECO patch applied to a copy of the RTL, model and bench, and their runs |
| `make eco-layout-mdu_dispatch`, `make eco-layout-mdu_top` | the handler-base ECO on the closed dispatch database, and the top over it (`make views` builds both ECO levels' views too) |
| `make flat-timing-eco` | flat timing of the routed levels after the ECO |
| `scripts/path_excerpts.py` | the worst setup and hold paths of each level from the sign-off reports, for `runs/` |
| `scripts/flat_excerpts.sh` | the worst flat paths from the reports of `make flat-timing` and `make flat-timing-eco`, for `runs/flat_paths.txt` |

Build results go to `build/`, which a developer can point at a cache folder.
