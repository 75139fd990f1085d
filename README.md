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

**Both partitions are signed off; the top is not.** `signoff run` gives
SIGNOFF PASS for `mdu_bank` and `mdu_dispatch` on their routed databases
(commit 61c3521, flow of commit 1a0a332). The top is routed to GDS with
both partitions inside it. Its second whole sign-off run (flow of commit
f8c454c) passes DRC, LVS, IR drop and every function check, and leaves
slack, clocks and electrical open in `signoff/pending`: one clock leaf of
the bank 2 bus registers crosses the dispatch, and the top misses setup by
38 ps and hold by 6 ps. `runs/route_signoff.rst` has both top runs. The
RTL is ready to freeze at commit 0fee819: no RTL file has changed since,
and both partitions sign off on it.

## Targets and results

Partition figures come from the whole sign-off runs of commit 61c3521 (flow
of commit 1a0a332), top figures from the top's second whole sign-off run
(flow of commit f8c454c), and flat figures from `make flat-timing` on the
same databases. Figures through the SRAMs, and power and IR drop, are
estimates because the fakeram views are typical only.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Router link throughput | at least 1000 flits per 1000 cycles | 1000 | bench `workload` in `signoff run` at every level | 61c3521 |
| Dispatch rate, two-flit messages | at least 500 per 1000 cycles | 500 | bench `workload` | 61c3521 |
| Header to launch latency | at most 12 cycles | 10 | bench `latency` | 61c3521 |
| Single priority, L = 0, 1, 15 | 1000 flits per 1000 cycles each | 1000, 1000, 1000 | bench `l0`, `l1`, `l15` | 61c3521 |
| Bank size, `RD_DEPTH` in 4 to 6 | nearest 19,000 cells | 18,834 at `RD_DEPTH` 4 (19,670 at 5 and 21,225 at 6 at 9bdccf8) | `signoff run signoff/mdu_bank.toml` (size) | 61c3521 |
| Dispatch size | 20,000 cells (estimate) | 16,368 | `signoff run signoff/mdu_dispatch.toml` (size) | 61c3521 |
| Top's own logic | 12,000 cells (estimate) | 7,762 | `make synth-mdu_top` | bcf0c25 |
| Starting utilization | 56% in every partition | bank 56.1%, dispatch 56.3% | `scripts/check_floorplan.tcl` on the routed partitions | 6297118 |
| Top outline | 2:1 rectangle | 394.200 x 197.100 um | `scripts/check_floorplan.tcl` on the routed top | f8c454c |
| Plain channels between partitions | at most 10 um | 8.856 to 9.072 um beside the lanes, 0.540 um between north and south banks; lanes 35.964 and 30.942 um | `scripts/check_floorplan.tcl` on the routed top | f8c454c |
| Top congestion | no overflow | 0 overflow at global route | `make final-mdu_top` (global route) | f8c454c |
| Setup at SS, 1.111 ns, 5% OCV, 33 ps | no negative slack | bank +13.4 ps, dispatch +14.3 ps, top -38.0 ps at 8 endpoints (pending) | `signoff run signoff/LEVEL.toml` | 61c3521, f8c454c |
| Hold at FF | no negative slack | bank +1.9 ps, dispatch +2.0 ps, top -6.3 ps at 10 endpoints (pending) | `signoff run signoff/LEVEL.toml` | 61c3521, f8c454c |
| Flat timing across the levels | no negative slack | setup -38.0 ps at SS; hold -20.8 ps in func and -10.5 ps in shift mode at FF (open) | `make flat-timing` | f8c454c |
| Port registers across the levels | within 30 ps of the flat mean clock arrival | u_dispatch up to +93.1 ps at SS (open) | `make flat-timing` | f8c454c |
| Port skew within a level | 5% of the period (55.6 ps) | bank 20 ps, dispatch 19 ps, top 85.0 ps at three bank 2 bus registers (pending) | `signoff run signoff/LEVEL.toml` | 61c3521, f8c454c |
| Clock slew at registers | at most 60 ps at TT | bank 44.1 ps, dispatch 28.7 ps, top 568.9 ps on one leaf (pending) | `signoff run signoff/LEVEL.toml` | 61c3521, f8c454c |
| Static IR drop | 1.0% per partition rail, 2.0% at the top, 3% together | bank 0.58%, dispatch 0.32%, top 1.89%; worst partition and top together 2.47% | `signoff run signoff/LEVEL.toml`, `scripts/ir_split.py` | 61c3521, f8c454c |
| DRC and LVS | no error beyond a stock block's | bank and dispatch 0 beyond stock, LVS pass; top 0 beyond stock in 160 of 800 windows, LVS pass | `signoff run signoff/LEVEL.toml` | 61c3521, f8c454c |
| Power on the workload | (reported) | bank 24.3 mW, dispatch 16.0 mW, top 122.1 mW with each partition at its own run's figure | `signoff run signoff/LEVEL.toml` | 61c3521, f8c454c |
| Scan chains | every chain shifts | every chain flushes on the routed databases: the bank's 2 (its four copies share one netlist), the dispatch's 2 and the top's own 2; the top's 10 other chains are traced to the right partition pins | `make scan-flush-LEVEL SCAN_STAGE=6_final` | f8c454c |
| Handler address register to SRAM pins | at least 350 ps spare for the ECO | 696.3 ps (placed, ideal clocks) | `make place-mdu_dispatch` | 9bdccf8 |
| SLVT share | at most 28% of cells | 0% at every level after routing | `scripts/check_floorplan.tcl` | 6297118 |
| Coverage, lines and branches | at least 90% | 100% and 100% at every level | `signoff run signoff/LEVEL.toml` | 61c3521 |
| Mutants | 26 of 30 and 14 of 20 | 93.3% overall, every control mutant caught, at every level | `signoff run signoff/LEVEL.toml` | 61c3521 |

## Closed and open

Closed:
- Specification, interface, integration notes and the review table (R1 to
  R9 and S1 to S5), and the die outline derived from the partition areas,
  lanes and channels.
- Full RTL of every level, the self-checking bench (12 runs, all passing),
  the four-state reset simulation and the reference model with its tests.
- Flow from synthesis to GDS at every level, hand-off views of both
  partitions, constraints by level and mode, CI.
- `mdu_bank` and `mdu_dispatch` signed off (SIGNOFF PASS), with their
  figures in `runs/signoff.csv`.
- The project's own checks: scan flush of every chain, floorplan targets
  (layers, macros, SLVT share, utilization, outline, channels and lanes,
  pin sides, scan chains), flat timing with the cross-level clock check,
  and the IR split, each seen to fail on a bad input.

Open:
- The top's sign-off (slack, clocks and electrical in `signoff/pending`).
  The bank 2 bus registers sit on both sides of the dispatch and share one
  clock leaf, whose wire crosses it (569 ps of slew at TT against 60 ps,
  and 85 ps of port skew against 55.6 ps). Each lane's registers must be
  kept in their lane. The top also misses setup by 38 ps on the ingress
  read mux and hold by 6 ps on ten router inputs.
- Flat timing: hold at FF misses by up to 20.8 ps on top inputs, counted
  from the flat mean clock arrival, which lies before the top's own
  registers, and by a few ps inside `u_bank2`, where the bank alone has
  +1.9 ps. The partitions need about 6 ps more hold margin.
- Port registers across the levels: the top's tree reaches `u_dispatch`
  about 70 ps after the banks, so its port registers lie up to 93 ps after
  the flat mean (limit 30 ps, the stricter reading of the kit's rule).
- `scan_en` inside the partitions is repaired into a chain of buffers, not a
  tree. Sign-off holds it constant in both modes, so it is not timed.
- A routing ECO stage: an incremental detailed route on the routed top took
  every net again, so the last misses have no scripted fix yet.
- `make signoff` has not been run end to end from a clean checkout. Each of
  its steps was run on its own on the databases above.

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

Build results go to `build/`, which a developer can point at a cache folder.
