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

The specification is in `doc/` (specification, interface, integration notes,
design review), the RTL in `rtl/`, the testbench in `tb/`, the reference
model in `model/`, the flow in `flow/` with its constraints in
`constraints/`, the sign-off configuration in `signoff/` and the run records
in `runs/`.

**The design is not signed off.** Both partitions were rebuilt from a clean
checkout with the flow of this work (scan-enable tree, split hold margin,
threshold swap after routing) and signed off again; their figures below name
that run. The rebuild was started by `make signoff` but held and finished
partly by hand, as `runs/closure_run.rst` says. The top was not rebuilt to GDS in that run: its stages were
judged at global route, and its best routed database is still the second
layout of flow f8c454c, whose sign-off run leaves slack, clocks and
electrical open in `signoff/pending`. The causes of those misses were found
and fixed in the flow (bus registers kept in front of their bank, late clock
gates, leaves and partitions moved up the tree, early partitions delayed);
`runs/closure_trials.rst` has the trials and `runs/closure_run.rst` the
rebuild. The RTL is frozen at commit 0fee819. The handler-base ECO exists as
a patch with its bench, mutants and layout scripts, and has not been run on
the rebuilt dispatch.

## Targets and results

Partition figures come from their whole sign-off runs after the rebuild
(`signoff run signoff/LEVEL.toml --record`, flow of commit 1ea13cb), top
figures from the top's second whole sign-off run (flow of commit f8c454c,
built on the partitions of flow 1a0a332), and flat figures from `make
flat-timing` on that second top layout. Figures through the SRAMs, and
power and IR drop, are estimates because the fakeram views are typical only.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Router link throughput | at least 1000 flits per 1000 cycles | 1000 | bench `workload` in `signoff run` at every level | 61c3521 |
| Dispatch rate, two-flit messages | at least 500 per 1000 cycles | 500 | bench `workload` | 61c3521 |
| Header to launch latency | at most 12 cycles | 10 | bench `latency` | 61c3521 |
| Single priority, L = 0, 1, 15 | 1000 flits per 1000 cycles each | 1000, 1000, 1000 | bench `l0`, `l1`, `l15` | 61c3521 |
| Bank size, `RD_DEPTH` in 4 to 6 | nearest 19,000 cells | 18,834 at `RD_DEPTH` 4 (19,670 at 5 and 21,225 at 6 at 9bdccf8) | `signoff run signoff/mdu_bank.toml` (size) | 61c3521 |
| Dispatch size | 20,000 cells (estimate) | 16,368 | `signoff run signoff/mdu_dispatch.toml` (size) | 61c3521 |
| Top's own logic | 12,000 cells (estimate) | 7,762 | `make synth-mdu_top` | bcf0c25 |
| Starting utilization | 56% in every partition | bank 56.1%, dispatch 56.3% | `scripts/check_floorplan.tcl` on the rebuilt partitions | 1ea13cb |
| Top outline | 2:1 rectangle | 394.200 x 197.100 um | `scripts/check_floorplan.tcl` on the routed top | f8c454c |
| Plain channels between partitions | at most 10 um | 8.856 to 9.072 um beside the lanes, 0.540 um between north and south banks; lanes 35.964 and 30.942 um | `scripts/check_floorplan.tcl` on the routed top | f8c454c |
| Top congestion | no overflow | 0 overflow at global route | `make final-mdu_top` (global route) | f8c454c |
| Setup at SS, 1.111 ns, 5% OCV, 33 ps | no negative slack | bank +11.2 ps, dispatch +20.8 ps; top -38.0 ps at 8 endpoints (pending); rebuilt top +14.5 ps at global route | `signoff run signoff/LEVEL.toml`; `make grt-mdu_top` | 1ea13cb, f8c454c |
| Hold at FF | no negative slack | bank +4.1 ps, dispatch +2.0 ps; top -6.3 ps at 10 endpoints (pending); rebuilt top +10.1 ps at global route | `signoff run signoff/LEVEL.toml`; `make grt-mdu_top` | 1ea13cb, f8c454c |
| Flat timing across the levels | no negative slack | setup -38.0 ps at SS; hold -20.8 ps in func and -10.5 ps in shift mode at FF (open) | `make flat-timing` | f8c454c |
| Port registers across the levels | within 30 ps of the flat mean clock arrival | u_dispatch up to +93.1 ps at SS (open) | `make flat-timing` | f8c454c |
| Port skew within a level | 5% of the period (55.6 ps) | bank 20.4 ps, dispatch 17.9 ps, top 85.0 ps at three bank 2 bus registers (pending) | `signoff run signoff/LEVEL.toml` | 1ea13cb, f8c454c |
| Clock slew at registers | at most 60 ps at TT | bank 41.7 ps, dispatch 30.7 ps, top 568.9 ps on one leaf (pending) | `signoff run signoff/LEVEL.toml` | 1ea13cb, f8c454c |
| Static IR drop | 1.0% per partition rail, 2.0% at the top, 3% together | bank 0.55%, dispatch 0.32%, top 1.89%; worst partition and top together 2.44% | `signoff run signoff/LEVEL.toml`, `scripts/ir_split.py` | 1ea13cb, f8c454c |
| DRC and LVS | no error beyond a stock block's | bank and dispatch 0 beyond stock, LVS pass; top 0 beyond stock in 160 of 800 windows, LVS pass | `signoff run signoff/LEVEL.toml` | 1ea13cb, f8c454c |
| Power on the workload | (reported) | bank 24.3 mW, dispatch 16.0 mW; top 122.1 mW with the earlier partitions' figures | `signoff run signoff/LEVEL.toml` | 1ea13cb, f8c454c |
| Scan chains | every chain shifts | every chain flushes: the rebuilt bank's 2 (its four copies share one netlist) and dispatch's 2, and on the second top layout the top's own 2, its 10 other chains traced to the right partition pins | `make scan-flush-LEVEL SCAN_STAGE=6_final` | 1ea13cb, f8c454c |
| Scan enable to every scan-enable pin, shift period | no negative slack | setup +1526.8 ps at SS, hold +18.4 ps at FF at 31,579 pins | `make flat-timing` (shift sessions) on the second top layout | 90c09f6 (script), f8c454c (layout) |
| Hold cells per level | (reported) | bank 2,414, dispatch 1,278, rebuilt top 1,619 (2,485 in a trial of the old clock structure), all at global route | stage reports `5_grt.timing` | 1ea13cb |
| Handler-base ECO launch latency | at most 12 cycles | 10 with every base set | `make eco-bench` on the patched copy | a171d66 |
| Handler address register to SRAM pins | at least 350 ps spare for the ECO | 696.3 ps (placed, ideal clocks) | `make place-mdu_dispatch` | 9bdccf8 |
| SLVT share | at most 28% of cells | 0% at every level after routing | `scripts/check_floorplan.tcl` on the rebuilt partitions and the second top layout | 1ea13cb, f8c454c |
| Coverage, lines and branches | at least 90% | 100% and 100% at every level | `signoff run signoff/LEVEL.toml` | 1ea13cb (partitions), 61c3521 (top) |
| Mutants | 26 of 30 and 14 of 20 | 93.3% overall, every control mutant caught, at every level | `signoff run signoff/LEVEL.toml` | 1ea13cb (partitions), 61c3521 (top) |

## Handler-base ECO

The specification's ECO provision adds four 9-bit handler base registers at
configuration addresses 0x204 to 0x207. The table address becomes
`(index + base[priority]) mod 512` in pipeline cycle 7, so launch stays at 10
cycles. The change is a patch in `eco/` over the frozen RTL, model and bench,
which `make eco-src` applies to a copy. On that copy (commit a171d66) the
model passes 27 tests, all 12 bench runs pass, 8 of 8 hand mutants of the new
logic fail the bench (`make eco-mutants`), and `signoff run
signoff/mdu_dispatch_eco.toml --only lock,design,bench,mutants` passes
(28 of 30 mutants, 20 of 20 in control logic). The layout script
`eco/handler_base_layout.tcl` copied the changed cones into the dispatch
database of flow 1a0a332 once (245 cells added, 29 removed, 1,189 nets
rerouted, 0 router violations, proved equal to the patched netlist), but left
block setup at -62.6 ps. The ECO has not been run on the rebuilt dispatch,
and it has no sign-off run of its layout yet.

## Closed and open

Closed:
- Specification, interface, integration notes and the review table (R1 to
  R9 and S1 to S5), and the die outline derived from the partition areas,
  lanes and channels. The locked limits, with the outline goals, are copied
  into `signoff/`.
- Full RTL of every level, frozen at 0fee819, the self-checking bench (12
  runs, all passing), the four-state reset simulation and the reference
  model with its tests.
- Flow from synthesis to GDS at every level, hand-off views of every level,
  constraints by level and mode, CI. Each level runs with a fixed thread
  count. The hand-off view paths, the supply pin layer and the top's
  legalizing steps are each one setting.
- `mdu_bank` and `mdu_dispatch` rebuilt from a clean checkout and signed off
  (SIGNOFF PASS), with their figures in `runs/signoff.csv`.
- The top's clock structure in the flow: bus registers moved by a name query
  into the region in front of their bank, late clock gates, leaves and
  partitions moved up the tree, early partitions delayed against the top's
  mean flop arrival with each partition's insertion delay read from its
  view. On the placed top this took the skew from 232 to 149 ps and the hold
  cells from 2,211 to 1,446 (`runs/closure_trials.rst`).
- `scan_en` is a buffer tree at every level (4 levels in each partition),
  and the flat timing script times it to all 31,579 scan-enable pins at the
  shift period, with a bad-input case in its self-test.
- The project's own checks: scan flush of every chain, floorplan targets,
  flat timing with the cross-level clock check and the scan-enable check,
  the IR split, and the path excerpts, each seen to fail on a bad input.
- The handler-base ECO's function: the patch in `eco/`, its bench cases (all
  12 runs pass, launch 10 cycles with every base set), 8 of 8 hand mutants
  caught, the function sign-off configuration, and the specification and
  interface sections.

Open:
- The top is not rebuilt to GDS with this flow, so its sign-off rows in
  `signoff/pending` (slack, clocks, electrical, from the second layout of
  flow f8c454c) and the flat timing rows stand. The causes are fixed in the
  flow and were judged at global route only.
- The post-route ECO stage (`make eco-LEVEL`) is not in the chain: on the
  rebuilt dispatch its held-net routing left 115 corner-spacing violations
  that the router did not report and sign-off found. The threshold swap
  stage (`5_swap`) covers slew misses after routing, but there is no
  scripted fix yet for a setup or hold miss on a routed database.
- `make signoff` has not run end to end: the rebuild that it started was
  held and resumed by hand at the ECO stage, and the top was not finished
  (`runs/closure_run.rst`).
- The handler-base ECO's layout (`eco/handler_base_layout.tcl`) ran once on
  the dispatch database of flow 1a0a332 (245 cells added, proved equal to the
  patched netlist) with block setup -62.6 ps afterwards, and its make target
  has not completed. No ECO sign-off configuration for the top, no views
  after the ECO and no release 1.0 exist yet.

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
| `make flat-timing`, `make flat-timing-selftest` | flat timing of the routed levels in OpenSTA, and its bad-input cases |
| `make signoff` | every level to GDS, `signoff run` at each level and the project's own checks (`SIGNOFF_RECORD=1` records the figures) |
| `make gpl-mdu_bank` | the bank through global placement, with the constraint checks |
| `make eco-LEVEL` | the post-route ECO round on a routed level, beside the chain (`5_eco.odb` and `5_eco.report`) |
| `make eco-src`, `make eco-bench`, `make eco-model`, `make eco-mutants` | the handler-base ECO patch applied to a copy of the RTL, model and bench, and their runs |
| `make eco-layout-mdu_dispatch` | the handler-base ECO on the closed dispatch database (has not completed a run) |
| `scripts/path_excerpts.py` | the worst setup and hold paths of each level from the sign-off reports, for `runs/` |

Build results go to `build/`, which a developer can point at a cache folder.
