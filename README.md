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

![mdu_top placed](runs/mdu_top_placed.png)

The specification is in `doc/` (specification, interface, integration notes,
design review), the RTL in `rtl/`, the testbench in `tb/`, the reference
model in `model/`, the flow in `flow/` with its constraints in
`constraints/`, the sign-off configuration in `signoff/` and the run records
in `runs/`.

**The design is not signed off.** Both partitions are routed to GDS, and the
bank's first whole sign-off run ended in SIGNOFF FAIL on three items: setup
-18 ps on two output paths, gate-level simulation stopped by RTL assertions
from a random start, and no recorded figures. The assertions now wait for
reset (commit 0fee819, after which `signoff run --only gatesim` on the bank
passes), and the other two stand in `signoff/pending`. The
dispatch has not had a sign-off run, and the top is placed but not routed.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Router link throughput | at least 1000 flits per 1000 cycles | 1000 | bench `workload`, `signoff run --only lock,design,bench` | f3e1784 |
| Dispatch rate, two-flit messages | at least 500 per 1000 cycles | 500 | bench `workload` | f3e1784 |
| Header to launch latency | at most 12 cycles | 10 | bench `latency` | f3e1784 |
| Single priority, L = 0, 1, 15 | 1000 flits per 1000 cycles each | 1000, 1000, 1000 | bench `l0`, `l1`, `l15` | f3e1784 |
| Bank size, `RD_DEPTH` in 4 to 6 | nearest 19,000 cells | 18,830 at `RD_DEPTH` 4 (19,670 at 5, 21,225 at 6) | `make synth-mdu_bank` | 9bdccf8 |
| Dispatch size | 20,000 cells (estimate) | 16,428 | `make synth-mdu_dispatch` | 33d652e |
| Top's own logic | 12,000 cells (estimate) | 7,894 | `make synth-mdu_top` | 9bdccf8 |
| Starting utilization | 56% in every partition | bank 56.1%, dispatch 56.4% | `make floorplan-LEVEL` | 9bdccf8 |
| Setup at SS, 1.111 ns, 5% OCV, 33 ps | no negative slack | placed, ideal clocks: bank +94.3 ps, dispatch +86.2 ps | `make place-LEVEL` | 9bdccf8 |
| Setup at the top, same conditions | no negative slack | placed with trial partition views: +6.4 ps | `make place-mdu_top` | 6899346 |
| Top outline | 2:1 rectangle | 394.200 x 197.100 um | `make floorplan-mdu_top`, `scripts/check_floorplan.tcl` | 6899346 |
| Plain channels between partitions | at most 10 um | 8.86 to 9.07 um; lanes 35.96 and 30.94 um | `make floorplan-mdu_top` | 6899346 |
| Top congestion | no overflow | 0 at trial global route | `make congestion-mdu_top` | 6899346 |
| Scan chains | every chain shifts | every chain flushes: the bank's 2 (its four copies share one netlist), the dispatch's 2 and the top's own 2; the top's 12 scan ports are traced to the right partition pins | `make scan-flush-LEVEL` | a9b36e4 |
| Handler address register to SRAM pins | at least 350 ps spare for the ECO | 696.3 ps | `make place-mdu_dispatch` | 9bdccf8 |
| SLVT share | at most 28% of cells | 0% | `make synth` | 9bdccf8 |
| Coverage, lines and branches | at least 90% | pass at every level | `signoff run --only coverage,mutants` | f3e1784 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 at every level | `signoff run --only mutants` | cf74be7 |
| Setup at SS after routing | no negative slack | bank -17.97 ps (sign-off), dispatch -28.7 ps (flow extraction) | `signoff run signoff/mdu_bank.toml`, `make final-mdu_dispatch` | dfdaddb |
| Hold at FF after routing | no negative slack | bank +0.83 ps (sign-off), dispatch +3.0 ps (flow extraction) | as above | dfdaddb |
| Static IR drop | 1.0% per partition rail | bank 0.43% | `signoff run signoff/mdu_bank.toml` | dfdaddb |
| DRC and LVS | no error beyond a stock block's | bank: 0 beyond stock, LVS pass | `signoff run signoff/mdu_bank.toml` | dfdaddb |
| Clock slew at registers | at most 60 ps at TT | bank 38.5 ps | `signoff run signoff/mdu_bank.toml` | dfdaddb |
| Flat timing across levels, top routing, dispatch and top sign-off | see the statement of work | not run yet | | |

## Closed and open

Closed:
- Specification, interface, integration notes and the review table (R1 to
  R9 and S1 to S5).
- Full RTL of every level, the self-checking bench (12 runs, all passing),
  the four-state reset simulation and the reference model with its tests.
- Flow from synthesis through detailed placement for every level, the top
  on a 2:1 floorplan with lanes sized from their nets, constraints by level
  and mode, CI.
- Scan shift simulation of every chain, and the floorplan and scan check.

Open:
- Clock tree, routing and GDS of the top; sign-off runs of the dispatch and
  the top; the bank's two pending items (setup on two output paths, record).
- Flat timing across the hierarchy and the project's own checks for the
  remaining targets that the sign-off command does not measure (SLVT share
  after repair, port-register skew across levels, IR split).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its `SIGNOFF PASS` signs a level off.
- Yosys (with `read_slang` built in), OpenROAD with OpenSTA, KLayout and the
  OpenROAD flow's ASAP7 platform under `$FLOW_HOME`.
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
| `make views`, `make place-mdu_top` | trial partition views, then the top through detailed placement |
| `make pictures` | the placed pictures in `runs/` |
| `make scan-flush-LEVEL` | flushes every scan chain of a placed level |
| `make final-LEVEL`, `make handoff-LEVEL` | a partition through routing to GDS, and its hand-off views |
| `make gpl-mdu_bank` | the bank through global placement, with the constraint checks |

Build results go to `build/`, which a developer can point at a cache folder.
