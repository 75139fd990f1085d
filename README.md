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
`constraints/`, the sign-off configuration in `signoff/`, the handler-base
ECO in `eco/` and the run records in `runs/`.

**Status.** `mdu_bank`, `mdu_dispatch` and `mdu_top` each give SIGNOFF PASS
in one `make signoff` run from a clean checkout of flow d885d78 with an
empty `build/`: every level's layout, the ECO's layouts and the three
sign-off steps completed, and the run was stopped in its top ECO sign-off
step before landing; its dispatch ECO step gave SIGNOFF OPEN on the
pending hold miss (`runs/signoff_run.rst`; the checkout was moved
to later commits that change no file a finished stage had read before its
sign-off steps). **The design is not signed off as a whole:** flat
timing misses setup by 4.4 ps at one input path and the cross-level port
register check by 2.1 ps at three u_bank2 registers, the handler-base ECO's
dispatch misses hold by 5.6 ps at FF at two input-port endpoints, and release 1.0 was
not cut (see Closed and open). The RTL is frozen at commit 0fee819.

## Targets and results

Level figures come from the clean `make signoff` run (its sign-off steps
`signoff run signoff/LEVEL.toml`, flow d885d78; the partitions' databases
are byte-identical to those recorded at 1ea13cb, and the top's to those of
the `--record` run that wrote its row of `runs/signoff.csv`), flat figures from
`make flat-timing` on that top, and ECO figures from the clean run's ECO
databases (`make eco-layout-mdu_dispatch` with the ECO script of commit
b17fdd0, `make eco-layout-mdu_top` of commit 6077349). Figures through the SRAMs, and power and IR drop, are estimates
because the fakeram views are typical only.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Router link throughput | at least 1000 flits per 1000 cycles | 1000 | bench `workload` in `signoff run` at every level | d885d78 |
| Dispatch rate, two-flit messages | at least 500 per 1000 cycles | 500 | bench `workload` | d885d78 |
| Header to launch latency | at most 12 cycles | 10 | bench `latency` | d885d78 |
| Single priority, L = 0, 1, 15 | 1000 flits per 1000 cycles each | 1000, 1000, 1000 | bench `l0`, `l1`, `l15` | d885d78 |
| Bank size, `RD_DEPTH` in 4 to 6 | nearest 19,000 cells | 18,834 at `RD_DEPTH` 4 (19,670 at 5 and 21,225 at 6 at 9bdccf8) | `signoff run signoff/mdu_bank.toml` (size) | 61c3521 |
| Dispatch size | 20,000 cells (estimate) | 16,368 | `signoff run signoff/mdu_dispatch.toml` (size) | 61c3521 |
| Top's own logic | 12,000 cells (estimate) | 7,762 | `make synth-mdu_top` | bcf0c25 |
| Die area goals | bank at most 10,174, dispatch 7,073, top 77,697 um2 | 10,173.1, 7,072.1, 77,696.8 um2 | `signoff run signoff/LEVEL.toml` (goals) | d885d78 |
| Starting utilization | 56% in every partition | bank 56.1%, dispatch 56.3% | `scripts/check_floorplan.tcl` on the rebuilt partitions | 1ea13cb |
| Top outline | 2:1 rectangle | 394.200 x 197.100 um | `scripts/check_floorplan.tcl` | f8c454c |
| Plain channels between partitions | at most 10 um | 8.856 to 9.072 um beside the lanes, 0.540 um between north and south banks; lanes 35.964 and 30.942 um | `scripts/check_floorplan.tcl` | f8c454c |
| Top congestion | no overflow | 0 overflow at global route, 0 router violations after pass 17 | `make final-mdu_top` | d885d78 |
| Setup at SS, 1.111 ns, 5% OCV, 33 ps | no negative slack | bank +11.2 ps, dispatch +20.8 ps, top +40.6 ps | `signoff run signoff/LEVEL.toml` | d885d78 |
| Hold at FF | no negative slack | bank +4.1 ps, dispatch +2.0 ps, top +0.4 ps | `signoff run signoff/LEVEL.toml` | d885d78 |
| Flat timing across the levels | no negative slack | setup -4.4 ps at SS at 1 endpoint (pending); hold +0.4 ps in func and +5.6 ps in shift mode at FF | `make flat-timing` | d885d78 |
| Port registers across the levels | within 30 ps of the flat mean clock arrival | u_bank2 up to +32.1 ps at SS at 3 of 789 registers (pending); u_dispatch +23.0 ps | `make flat-timing` | d885d78 |
| Port skew within a level | 5% of the period (55.6 ps) | bank 20.4 ps, dispatch 17.9 ps, top 34.2 ps | `signoff run signoff/LEVEL.toml` | d885d78 |
| Clock slew at registers | at most 60 ps at TT | bank 41.7 ps, dispatch 30.7 ps, top 48.6 ps | `signoff run signoff/LEVEL.toml` | d885d78 |
| Static IR drop | 1.0% per partition rail, 2.0% at the top, 3% together | bank 0.55%, dispatch 0.32%, top 1.89% | `signoff run signoff/LEVEL.toml` | d885d78 |
| DRC and LVS | no error beyond a stock block's | 0 beyond stock at every level, LVS pass | `signoff run signoff/LEVEL.toml` | d885d78 |
| Power on the workload | (reported) | bank 24.3 mW, dispatch 16.0 mW, top 122.3 mW | `signoff run signoff/LEVEL.toml` | d885d78 |
| Scan chains | every chain shifts | every chain of the partitions flushes (bank 2, dispatch 2); the top's on the second layout | `make scan-flush-LEVEL SCAN_STAGE=6_final` | 1ea13cb, f8c454c |
| Scan enable to every scan-enable pin, shift period | no negative slack | setup +4973.4 ps at SS, hold +144.0 ps at FF at 31,579 pins | `make flat-timing` (shift sessions) | d885d78 |
| Hold cells per level | (reported) | bank 2,414, dispatch 1,278, top 1,630, at global route | stage reports `5_grt.timing` | d885d78 |
| Handler-base ECO launch latency | at most 12 cycles | 10 | `signoff run signoff/mdu_dispatch_eco.toml` (bench, goals) | b17fdd0 |
| SLVT share | at most 28% of cells | 0% at every level after routing | `scripts/check_floorplan.tcl` | 1ea13cb, f8c454c |
| Coverage, lines and branches | at least 90% | 100% and 100% at every level | `signoff run signoff/LEVEL.toml` | d885d78 |
| Mutants | 26 of 30 and 14 of 20 | 93.3% overall, every control mutant caught, at every level | `signoff run signoff/LEVEL.toml` | d885d78 |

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
route, detailed route, swap and finish stages in `build/flow/mdu_dispatch_eco`
(routing only the touched nets left corner-spacing violations that sign-off
found). `make eco-layout-mdu_top` finishes the closed top over the ECO's
dispatch views and GDS, keeping the top's netlist, placement and wires.
On the clean run's databases (ECO script of commit b17fdd0, top stage of
6077349):

| Figure | Dispatch after the ECO | Top after the ECO |
|---|---|---|
| cells added, removed (ECO script) | 245, 29, plus 132 port hold cells | none |
| cells added, removed, moved, resized; nets rerouted (sign-off `frozen`) | 421, 102, 806, 59; 15,437 (every wire is routed again) | database byte-identical to the closed top |
| proof against the patched netlist | equivalent (5,330 miter inputs); sign-off `equiv` pass | sign-off `equiv` pass |
| adder path (handler address register to table pins), setup at SS | 665.1 ps before, 87.0 ps after (flow's report) | |
| setup at SS, hold at FF | +13.2 ps, **-5.6 ps** at 2 endpoints (pending) | +38.9 ps, +0.4 ps (flow's finish report) |
| launch latency | 10 cycles (goal at most 12) | |
| DRC beyond stock, LVS | 0, pass | DRC not finished, LVS pass (sign-off run stopped before landing) |
| sign-off verdict | SIGNOFF OPEN, slack alone (the clean run's step `signoff-mdu_dispatch_eco`, 29 passed) | fails `macros` (its database holds the closed dispatch abstract, whose obstructions differ) and `frozen` (outline, read from the DEF start's rows); both pending |

The first ECO run, with the flow's port hold margin, missed hold by 3.0 ps
on another input path; `runs/signoff_run.rst` has both runs.

## Closed and open

Closed:
- Specification, interface, integration notes and the review table, the
  die outline, and the locked limits with their outline goals in
  `signoff/`.
- Full RTL of every level, frozen at 0fee819, the self-checking bench (12
  runs), the four-state reset simulation and the reference model.
- Flow from synthesis to GDS and hand-off views at every level, with fixed
  thread counts; the clock structure of the top (bus registers kept in
  front of their bank, late gates, leaves and partitions moved up the tree,
  early partitions delayed); the scan-enable tree at every level, kept
  clear of the top's M7 strap columns.
- `mdu_bank`, `mdu_dispatch` and `mdu_top`: SIGNOFF PASS on flow d885d78.
- The project's own checks: scan flush, floorplan targets, flat timing with
  the cross-level clock check and the scan-enable check, the IR split, and
  the path excerpts, each seen to fail on a bad input.
- The handler-base ECO's function, its layout stages for the dispatch and
  the top, both ECO sign-off configurations with their `[frozen]` tables and
  goals, and `make views` for both ECO levels.

Open:
- Flat timing (`signoff/pending`): setup -4.4 ps at SS on one input path of
  the top, `core_rd_pop_ctx[3]` to `pop_valid[5]_reg`, whose capture
  register's clock arrives 64 ps before the flat mean arrival; and three
  u_bank2 port registers at +32.1 ps from the flat mean (limit 30 ps).
  After the ECO (`make flat-timing-eco`) the same path reads -6.9 ps and
  the registers +31.9 ps; flat hold passes in both modes before and after.
- The handler-base ECO's dispatch misses hold by 5.6 ps at FF on an input
  port path (`signoff/pending`, `mdu_dispatch-eco:slack`), after two ECO runs
  and one swap trial. There is no scripted post-route hold fix that keeps
  sign-off's DRC clean.
- The top over the ECO keeps the closed dispatch's abstract in its
  database, so sign-off's `macros` check fails on the ECO's wider
  obstructions, and `frozen` cannot take the identical database as its
  start. The next step is to read the closed top again with the ECO's
  abstract in `make eco-layout-mdu_top`.
- `make signoff` on the clean checkout was stopped before landing: its top
  ECO sign-off step and the scan, floorplan, flat and IR
  checks after it had not completed. The scan flush of the top was last
  run on the second top layout.
- Release 1.0: no `signoff run --release` was made at any level.
- CI with the ECO's hand mutants is estimated at about 40 minutes (each
  mutant compiles its own Verilator bench for about 10 minutes, four at a
  time), over the 20-minute goal.
- Left in the flow: the child-session extraction is written twice
  (`flow/route_swap.tcl`, `flow/post_route_eco.tcl`), `flow/finish.tcl` has
  its own unrouted-net loop, and the swap stage looks only at nets driven by
  R cells. The post-route ECO stage (`make eco-LEVEL`) stays out of the
  chain.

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
| `make eco-layout-mdu_dispatch`, `make eco-layout-mdu_top` | the handler-base ECO on the closed dispatch database, and the top over it (`make views` builds both ECO levels' views too) |
| `make flat-timing-eco` | flat timing of the routed levels after the ECO |
| `scripts/path_excerpts.py` | the worst setup and hold paths of each level from the sign-off reports, for `runs/` |

Build results go to `build/`, which a developer can point at a cache folder.
