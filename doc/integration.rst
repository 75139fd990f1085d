Nisaba-MDU integration notes
============================

The MDU is delivered as one hard block, ``mdu_top``, with its four mailbox
banks and the dispatch partition inside. It sits between the tile router
(north edge) and the four cores (south edge) and runs on the tile clock. These
notes list what the chip team needs to place, connect, time and verify it. The
cycle rules of every port are in the interface specification, and the design
is described in the specification.

Views
-----

``make handoff`` builds the views of every level from a clean checkout into
``build/flow/LEVEL/views/``: ``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL.v``,
``LEVEL.spef``, ``LEVEL.sdc`` and one Liberty model per corner
(``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``). Each
model is written in a session of its own, from the functional constraints
without the driving cell and without the case value on ``scan_en``. The same
session writes ``LEVEL_ROLE.clock``, the mean early and late clock arrival
of the level's flops from its clock port at that corner, which the top's
flow adds to the arrival at a partition's clock pin. None of them is kept in
the repository.

The session measures the model's timing itself, and the models assume the
following:

- Every input has a setup and a hold constraint to ``clk`` that is a table
  over the slew at the pin (10 to 320 ps) and the slew at ``clk`` (10 to
  160 ps). The derates of the constraints (5% on cells and wires, 10% on
  the SRAMs) are already in it. Clock uncertainty is not.
- Every output has a clock-to-output delay and slew that are tables over the
  slew at ``clk`` and the load. They carry no derate, since the user's
  constraints derate them as cell delays. The slow and typical models give
  the latest arrival, the fast model the earliest. Setup must therefore be
  timed against the slow model and hold against the fast one.
- An output's capacitance is that of its wire inside the level, and the
  load of its tables is the whole net's capacitance including it.
- The clock tree path arcs of ``clk`` and ``LEVEL_ROLE.clock`` are taken
  from an ideal edge at ``clk``.

A model sees the wire inside its level from an ideal edge at an input and
as part of a lumped load at an output, so it differs from flat timing most
where those wires are long and the slews large. We compare the top over the partitions' models with flat
timing at every partition pin (``make view-accuracy``). On the release
layout the models read setup at SS from 18.4 ps worse to 6.4 ps better than
flat timing, and hold at FF from 6.0 ps worse to 8.1 ps better. The record
*The partition views against flat timing* gives the causes.

================ ============================================================
View             Contents
================ ============================================================
GDS              ``mdu_top`` with the partitions and SRAM macros merged
LEF              abstract of ``mdu_top``: outline, signal pins, obstructions
                 on M1 to M9, power pins on M9
Liberty          timing model of ``mdu_top``, one file per corner (SS at
                 0.63 V and 100 C, TT, FF)
netlist          gate-level Verilog of the routed design after scan
                 insertion, with the partitions as modules
SPEF             extracted parasitics of the routed level, one file that
                 serves every corner
SDC              constraints per mode (``func``, ``shift``) as used for
                 sign-off
================ ============================================================

After the handler-base ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` also builds the views of both ECO levels, with the same
files and names: the patched dispatch in
``build/flow/mdu_dispatch_eco/views/`` and the top over it in
``build/flow-eco/mdu_top/views/``. The ECO keeps the dispatch's outline
and pins, and the top's netlist, placement and wires. The dispatch's
abstract after the ECO has the same outline and pins; its obstructions,
which cover the extent of the routed shapes, may differ. The top's ECO
stage takes the closed routed top with the dispatch instance on the ECO's
abstract, and stops if the outline or a pin changed. The dispatch's scan
chain 0 (``scan_in[8]`` to ``scan_out[8]`` of the top) is 35 flops longer
after the ECO: the 36 flops of the four base registers and one table
access flop come in, and the two table enable flops go.

The SRAMs are ASAP7 fakeram macros with a typical view only. Timing through
them is derated by 10% at every corner, and their figures are estimates.

Physical
--------

- The outline is a 2:1 rectangle, about 390 x 195 um in the first cut. The
  final size is fixed at RTL freeze and given in the LEF.
- Router pins lie on the north edge above the west lane, core pins on the
  south edge between x = 125 and 265 um, ``clk`` and ``rst_n`` at the south
  centre, and ``scan_en``, ``scan_in`` and ``scan_out`` on the north edge above
  the east lane. Pins are on M5.
- The block routes signals on M1 to M7 and its power grid on M7 to M9. The
  chip must not route over it. Its power pins are the M9 stripes of its grid.

Clock and reset
---------------

- One clock, ``clk``, the tile clock at 900 MHz (1.111 ns), common to the
  router and the cores. There are no other clocks and no crossings. In scan
  shift the same pin runs at 100 MHz.
- The block's clock latency at each corner is in its Liberty view, and the
  mean arrival of its flops in ``LEVEL_ROLE.clock``. The chip tree must
  balance it against the router's and cores' port registers.
- The top's flow keeps 20 ps of setup at SS on every path into a
  partition pin. It allows 10 ps for the partitions' models against flat
  timing and 9 ps for the top's port budgets, which count from the top's
  own flops, where flat timing counts from the mean over every flop. The
  block's own models are written the same way but were not compared with
  flat timing, so integrators timing against them should keep 10 ps at its
  pins, or time flat.
- ``rst_n`` is synchronous and active low. It must come from a register on
  ``clk`` and is timed like a core port. It must be held low for at least 4
  cycles.
- ``rst_n`` must be asserted together for the MDU, the router's port to it and
  the four cores. Resetting the MDU alone is not supported, because the
  router's credit count and the cores' contexts would no longer match the
  MDU's.

Timing at the ports
-------------------

The block's limits assume the budgets below. Every top port is registered at
its pin inside the block.

=================== ================ ================ =========================
Ports               Outside delay    Driver           Load
=================== ================ ================ =========================
``rtr_*``           450 ps in, out   ``BUFx2``        5 fF
``core_*``          560 ps in, out   ``BUFx2``        10 fF
other ports         560 ps in, out   ``BUFx2``        5 fF
all ports, shift    4 ns in, out     ``BUFx2``        5 fF
=================== ================ ================ =========================

Clock uncertainty is 33 ps for setup and 8 ps for hold. Setup and hold are
checked at SS and FF with 5% OCV and extracted parasitics, the 900 MHz target
at SS.

Partition port budgets
----------------------

Every partition port is registered next to its pin. Sign-off of a
partition assumes the budgets below outside it, counted from the mean clock
arrival at its port registers, and the top's flow delays or advances each
partition's clock pin so that its flops arrive with the top's own.

================ ======== ================ ================ =========== =======
Partition        Mode     Input delay      Output delay     Driver      Load
================ ======== ================ ================ =========== =======
``mdu_bank``     func     0 to 777 ps      0 to 777 ps      ``BUFx2``   5 fF
``mdu_bank``     shift    0 to 7 ns        0 to 7 ns        ``BUFx2``   5 fF
``mdu_dispatch`` func     0 to 777 ps      0 to 777 ps      ``BUFx2``   5 fF
``mdu_dispatch`` shift    0 to 7 ns        0 to 7 ns        ``BUFx2``   5 fF
================ ======== ================ ================ =========== =======

What the router must do
-----------------------

- Count credits. It holds none after reset, gains one for each cycle with
  ``rtr_in_credit`` high (8 come in cycles R+2 to R+9 after reset) and spends
  one per flit. It never sends without a credit.
- Send each message as a header and its payload flits in order, with no flit
  of another packet between them. Idle cycles between flits are allowed.
- Leave header bits [63:21] at zero.
- Turn a credit into a flit within five cycles if the link is to run at one
  flit per cycle.

What the cores must do
----------------------

- Take a launch record in any cycle. There is no back pressure on launch.
- Read, pop and release only contexts they hold. Commands for other contexts
  are dropped, and the interface specification gives the timing at which a
  new launch starts to count.
- Pop the reads of one bank (``core_launch_ptr[9:8]``) in the order they were
  requested, and hold at most two reads in flight (the ready rule enforces
  this).
- Release every launched context. Contexts that are never released fill up,
  and once a priority has 16 messages waiting its headers stop the ingress for
  every priority.
- Drop ``core_rd_req_valid`` after a request is taken, unless it means another
  request.

Scan
----

Scan flops replace every flop in synthesis, and the flow stitches two chains
per level. The block has 12 chains, with ``scan_in[i]`` feeding and
``scan_out[i]`` ending chain i. Clock gates are transparent while ``scan_en``
is high. The SRAMs are not in the chains.

============ ====================== ============================
Bits         Chains                 Level
============ ====================== ============================
[1:0]        2                      ``u_bank0``
[3:2]        2                      ``u_bank1``
[5:4]        2                      ``u_bank2``
[7:6]        2                      ``u_bank3``
[9:8]        2                      ``u_dispatch``
[11:10]      2                      ``mdu_top`` own flops
============ ====================== ============================

``scan_en`` must be 0 in functional mode. Shift runs at 100 MHz. The chain
lengths come from the scan-inserted netlist and are reported with the runs.

Power
-----

- One supply pair, VDD and VSS, with no power domains.
- Static IR drop inside the block is held to 3% of the supply, 1.0% inside
  each partition and 2.0% in the top's grid, measured from the block's power
  pins. The chip grid's own drop comes on top of this.
- The analysis uses these macro powers, which are estimates, and cell power
  from the activity of the sustained workload run.

===================== ===== ======= ========
Macro                 Count Each    Total
===================== ===== ======= ========
``fakeram_256x128``   8     5 mW    40 mW
``fakeram_256x64``    2     3 mW    6 mW
``fakeram7_256x32``   4     2 mW    8 mW
===================== ===== ======= ========

Partition ports
---------------

The partitions are hardened once each. ``mdu_bank`` is placed four times,
R0 for ``u_bank0`` and ``u_bank1`` and MY for ``u_bank2`` and ``u_bank3``.
Every partition port is registered inside the partition, and ``rst_n`` at a
partition is the top's registered copy, which the partition registers again.
The budgets on these ports are given in the specification.

``mdu_bank`` parameters: ``RD_DEPTH`` (read buffer entries per core, 4 to 6,
built at 4) and ``DESC_CREDITS`` (6, equal to the dispatch's prefetch depth).

``mdu_bank``
~~~~~~~~~~~~

================= ==== ===== ==============================================================
Port              Dir  Width Meaning
================= ==== ===== ==============================================================
``clk``           in   1     clock
``rst_n``         in   1     reset from the top's register
``scan_en``       in   1     scan enable
``scan_in``       in   2     chain inputs
``scan_out``      out  2     chain outputs (0 in RTL)
``wr_valid``      in   1     a flit of this bank's stream
``wr_sop``        in   1     the flit is a header
``wr_flit``       in   128   the flit
``desc_valid``    out  1     a descriptor, sent only with a descriptor credit
``desc_slot``     out  8     first slot
``desc_q``        out  1     payload macro of flit 0
``desc_handler``  out  9     handler index
``desc_len``      out  4     payload length
``desc_src``      out  6     source tile
``desc_args``     out  64    arguments
``desc_credit``   in   1     one descriptor credit back from the dispatch
``cmd_valid``     in   1     a command, at most one per cycle, always taken
``cmd_release``   in   1     0 read, 1 release
``cmd_started``   in   1     release only: a read command of this context was sent before
``cmd_ctx``       in   4     global context, core in [3:2]
``cmd_slot``      in   8     first slot
``cmd_q``         in   1     ``q`` of the message
``cmd_len``       in   4     payload length
``retire``        out  4     per core, a read of that core ended here (last flit popped,
                             or cancelled). It pulses in the 2nd cycle after the pop at
                             the bank's pins that takes the read's last flit, and in the
                             3rd cycle after the release command that cancels an
                             unfinished read. Where a finish and a cancel meet, the
                             second pulse follows a cycle later
``rel_ack_valid`` out  1     a release completed, all its slots freed, sent with the slot
                             credit of its last slot
``rel_ack_ctx``   out  4     context of the completed release
``slot_credit``   out  3     slots freed in the cycle (0 to 5, one per engine and walker)
``pop_valid``     in   4     per core, a pop for this bank
``pop_ctx``       in   8     per core, local context popped
``rd_valid``      out  4     per core, the pop returned a flit
``rd_last``       out  4     per core, the flit is its message's last
``rd_data``       out  512   per core, the flit
================= ==== ===== ==============================================================

``mdu_dispatch``
~~~~~~~~~~~~~~~~

Ports per bank b use bits ``[b*W +: W]``, and ``retire`` bit 4b+c is bank b,
core c.

================== ==== ===== ===========================================================
Port               Dir  Width Meaning
================== ==== ===== ===========================================================
``clk``            in   1     clock
``rst_n``          in   1     reset from the top's register
``scan_en``        in   1     scan enable
``scan_in``        in   2     chain inputs
``scan_out``       out  2     chain outputs (0 in RTL)
``desc_valid``     in   4     descriptors from the banks
``desc_slot``      in   32    first slot
``desc_q``         in   4     ``q``
``desc_handler``   in   36    handler index
``desc_len``       in   16    payload length
``desc_src``       in   24    source tile
``desc_args``      in   256   arguments
``desc_credit``    out  4     one descriptor credit per bank
``cmd_valid``      out  4     a command per bank
``cmd_release``    out  4     0 read, 1 release
``cmd_started``    out  4     release of a context whose read was sent
``cmd_q``          out  4     ``q``
``cmd_ctx``        out  16    global context
``cmd_slot``       out  32    first slot, from the context record
``cmd_len``        out  16    payload length, from the context record
``retire``         in   16    a read of core c ended in bank b
``rel_ack_valid``  in   4     a release completed in the bank
``rel_ack_ctx``    in   16    its context
``cfg_valid``      in   1     one configuration write
``cfg_addr``       in   12    register address
``cfg_data``       in   64    data
``rd_req_valid``   in   4     a read request that met ready at the core pins
``rd_req_ctx``     in   8     local context to read
``rd_req_ready``   out  4     ready toward the core port registers
``rel_valid``      in   4     a release from a core
``rel_ctx``        in   8     local context released
``launch_valid``   out  1     a launch record
``launch_core``    out  2     core of the launch
``launch_ctx``     out  2     local context
``launch_entry``   out  64    entry point
``launch_args``    out  64    arguments
``launch_ptr``     out  10    {bank, first slot}
``launch_len``     out  4     payload length
``launch_src``     out  6     source tile
``msg_credit``     out  4     one message credit per bank, at launch
================== ==== ===== ===========================================================

Open items
----------

These stand at the time of writing; the README lists them with the runs
that found them.

- None of the specification's targets is open. Release 1.0 signs off every
  level and both ECO levels, and flat timing passes before and after the
  ECO.
- Thin margins, all passing:
  - flat hold at FF, +1.2 ps in func mode;
  - the cross-level port registers, +28.4 ps of 30;
  - the top's own hold, +1.2 ps.
- The models' residual against flat timing (see Views). On the three
  partition outputs traced, flat timing reads 1.2 to 3.9 fF less
  capacitance than the models' pins and the top's SPEF hold together. The
  models read those nets up to 8.1 ps better for hold and 18.4 ps worse
  for setup. The other pins were not traced. The models of the ECO levels
  and the typical models are not compared with flat timing.
