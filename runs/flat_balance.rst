The top's flops against the partitions, and the release run
=========================================================

Runs of 2026-12-26 from 12:00 on. Each figure names its run. Figures
through the SRAMs, power and IR drop are estimates, since the fakeram views
are typical only.

What flat timing read
---------------------

Two items stayed open after two attempts: flat setup at SS (-4.4 ps, input
``core_rd_pop_ctx[3]`` to ``pop_valid[5]_reg``) and the port registers of
``u_bank2`` (+32.1 ps from the flat mean, limit 30 ps). ``make flat-timing``
in the clean ``make signoff`` of commit 454d25a gives, besides the paths, a
table of the mean clock arrival of each instance's flops (mean of early and
late arrival, ``build/flat/func.SS.timing`` and ``func.FF.timing``)::

    SS: flat mean 557.5 ps over 31225 flops
    instance     level          flops    entry     mean earliest   latest
    top          mdu_top         3157        -    515.4    449.6    547.2
    u_bank0      mdu_bank        5889    336.0    559.8    540.3    585.7
    u_bank1      mdu_bank        5889    338.4    562.2    542.7    588.1
    u_bank2      mdu_bank        5889    345.3    569.1    549.6    595.0
    u_bank3      mdu_bank        5889    333.1    557.0    537.5    582.9
    u_dispatch   mdu_dispatch    4512    344.1    562.9    531.1    580.5
    FF: flat mean 328.0 ps; top 303.8 ps, partitions 318.8 to 336.2 ps

The top's own flops arrive 42 ps before the partitions' at SS and 24 ps at
FF. Both open items follow from that:

- The top's sign-off counts its port budgets from the top's own flops
  (reference ``core_rd_data[169]_reg``, 557.4 ps late at SS), flat timing
  from the mean over all flops (reference
  ``u_bank1/u_release.entry_data[379]_reg``, 602.4 ps late). The input path
  with +40.6 ps at the top's sign-off therefore read -4.4 ps flat.
- The top's 3,157 early flops pull the flat mean about 4.7 ps before the
  partitions' own mean, so ``u_bank2``, whose clock enters 9 ps after the
  other banks' at SS, has port registers +32.1 ps from it.

An earlier probe, not recorded in ``runs/``, put the top's flops at
557.0 ps against a flat mean of 557.5 ps. That probe took late arrivals,
while the flat mean takes the mean of early and late arrival. The gated and free branches do swap order between FF and
SS. But that swap is not what leaves these two items open.

Why the tree stage left the gap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree stage balances each partition against the top's flops. It
uses the late arrival at SS with placement parasitics, and it takes each
partition's flops a view's insertion delay after its clock pin. That delay
is the mid-point of the slow view's shortest and longest clock tree path:

- bank: 216.5 ps;
- dispatch: 204.3 ps.

The tree stage's log put the banks' flops 2.8 ps after the top's.

The partitions' hand-off view sessions now also write the flops' own mean
clock arrival (``views/NAME_ROLE.clock``, below). At SS, from the clock
port, the late mean is:

- bank: 232.2 ps;
- dispatch: 228.5 ps.

So the mid-point definition accounts for 16 to 24 ps of the gap. The rest
came between placement estimates and the routed parasitics. These two
parts were not separated further.

The change (commit 477c2fc)
---------------------------

The change works on the routed database, as a scripted part of the flow's
swap stage (``flow/route_swap.tcl``, setting ``balance_top_flops``, the top
only):

- ``flow/write_views.tcl`` writes ``views/NAME_ROLE.clock``: the flops'
  mean early and late clock arrival from the clock port, at the session's
  corner.
- The swap stage measures both sides on the routed SPEF:
  - each partition's flops, as the late arrival at its clock pin at SS plus
    the slow view's late mean, weighted by the flop count;
  - the top's flops, as their late arrival at SS.
- It groups the top's flops by the highest clock cell that clocks no
  partition or macro.
- In each group, it moves delay buffers from the L to the R flavour, from
  the group's root down, while each drives one clock cell. A swap stays
  while it brings the group nearer to the shift the partitions need.
  - A group whose chain ends short of the shift hands the rest to each of
    the branches below it.
  - A threshold swap changes only the implant, so no wire changes.
- The groups' shifts match at SS to within a swap, but not quite at FF.
  Hold paths under 5 ps at FF then get data-path cells moved from L to R,
  each swap kept only if setup at SS stays at or above its floor.
- The whole change is taken back if hold at FF ends under the lower of its
  value before and 5 ps, or setup at SS under the lower of its value before
  and 10 ps.

Trial on the routed top of commit c4cfe32
-----------------------------------------

``flow/route_swap.tcl`` and ``flow/finish.tcl`` ran by hand on a copy of
that build's routed top (``5_route.odb``, 8 threads), with that build's
partitions. Their views were written again by the new
``flow/write_views.tcl`` in a scratch folder::

    route: u_bank0 flops 593.3 ps late at SS, 310.4 ps early at FF
    route: u_bank1 flops 596.1 ps late at SS, 307.3 ps early at FF
    route: u_bank2 flops 602.0 ps late at SS, 310.2 ps early at FF
    route: u_bank3 flops 589.5 ps late at SS, 295.8 ps early at FF
    route: u_dispatch flops 596.1 ps late at SS, 308.4 ps early at FF
    route: top flops 557.0 ps late at SS against the partitions' 595.4 ps, 281.3 ps early at FF against 306.3 ps, 8 groups
    route: 23 data path cells moved to R for hold after the balance, 23 tried
    route: top flops 596.2 ps late at SS after 88 swaps (partitions 595.4 ps), 292.0 ps early at FF (partitions 306.3 ps); setup at SS 39.5 to 33.6 ps, hold at FF 0.4 to 1.2 ps
    timing: mdu_top 6_final, 884312 instances, 826 in the clock tree, setup 33.4 ps (tns 0.0) at SS, hold 1.2 ps (tns 0.0) at FF, clock latency 451.99 to 625.60 ps, skew 173.61 ps at SS

The 88 swaps are 65 clock buffers and 23 data-path cells.

- The first version moved each group's own chain only. Two groups rooted
  at a leaf buffer then moved 14.8 ps, the rest about 40 ps, and hold at FF
  fell from +0.4 to -3.6 ps (``head_flit[103]_reg`` to
  ``u_steer.bank[0].bus_flit[103]_reg``). The stage refused it.
- With the branches taken on below the leaves, hold fell to -1.7 ps, and
  the stage refused it again. The two chains on that path moved by 6 and 8
  swaps, equal at SS but not at FF.
- The hold mending after the balance then gave the figures above.

The FF gap can't be closed this way, since an L-to-R swap adds about a
quarter at FF of what it adds at SS. The top's flops end 14 ps before the
partitions' at FF.

``make flat-timing`` over that top and the same partitions: all four
sessions pass. The top's sign-off timing groups pass too
(``signoff run signoff/mdu_top.toml --only timing``, in a scratch copy of the
project): SIGNOFF PARTIAL, all 8 groups run passed, setup +35.7 ps, hold
+1.2 ps.

The trial top was then relinked to the fourth ECO run's dispatch, as
``make eco-layout-mdu_top`` does (``eco/top_relink.tcl``, then the finish).
Flat timing over it failed func SS setup by -1.0 ps. That is the same path
as the closed design's new worst path, whose margin was only 1.1 ps. The
ECO's 35 new flops move the flat mean and its reference register. The path
is the same:

- it enters at ``scan_in[3]``;
- it runs through four of the top's buffers to ``u_bank1/scan_in[1]``;
- it then goes through the bank's ``hold2808`` (HB2, 104 ps at SS) to a scan
  input.

The top's sign-off after the balance read this path and the two like it at
+45.8, +53.2 and +53.9 ps against the bank's view. Flat timing read them at
+1.1, +10.3 and +11.7 ps. The view gives these inputs 43 to 45 ps more than
flat timing does. Its setup constraints are scalars, written in a session
whose input ports have no driving cell: ``scan_in[1]`` has -71.0 ps (rise)
in ``mdu_bank_slow.lib``. In flat timing, the signal reaches the bank's pin
with a 55.8 ps slew, and ``hold2808`` takes 104.2 ps. How much of the 45 ps
comes from the input slew, and how much from the clock pin's slew or the
derates, was not separated. Other paths into the partitions have 287 ps or more at the
top's sign-off.

The partition input guard (commit 37e9428)
------------------------------------------

The swap stage now brings the top's paths that end at a partition pin to
55 ps of setup at SS (setting ``partition_input_guard_ps``). It does this by
moving the top's cells on them from R to L. Each swap stays only if:

- the path gains;
- hold at FF keeps its worst value, or 5 ps;
- no more endpoints end under 5 ps.

On the same trial::

    route: 3 paths into partition pins under 55 ps at SS, 4 of the top's cells moved to L, 4 tried, hold at FF 1.2 to 1.2 ps
    route: partition pin u_bank1/scan_in[0], setup at SS 51.8 to 60.4 ps
    route: partition pin u_bank0/scan_in[0], setup at SS 51.1 to 61.1 ps
    route: partition pin u_bank1/scan_in[1], setup at SS 43.7 to 65.9 ps

.. list-table:: make flat-timing over the trial (closed) and over the trial relinked to the fourth ECO run's dispatch
   :header-rows: 1

   * - Figure
     - 454d25a (make signoff)
     - Balance alone
     - Balance and guard
     - Balance alone, after the ECO
     - Balance and guard, after the ECO
   * - Setup at SS, func
     - -4.4 ps
     - +1.1 ps
     - +20.3 ps
     - -1.0 ps
     - +18.2 ps
   * - Hold at FF, func / shift (shift: registers outside clock gates only)
     - +0.4 / +5.6 ps
     - +1.2 / +5.6 ps
     - +1.2 / +5.6 ps
     - \-
     - +1.2 / +4.0 ps
   * - Port registers, worst, at SS
     - +32.1 ps
     - +28.4 ps
     - +28.4 ps
     - +28.3 ps
     - +28.3 ps
   * - Top's flops, mean at SS
     - 515.4 ps (flat mean 557.5)
     - 551.6 ps (flat mean 560.6)
     - 551.6 ps (flat mean 560.6)
     - \-
     - \-
   * - Scan enable, shift period, setup / hold
     - +4,973.4 / +144.0 ps
     - +4,971.4 / +131.6 ps
     - +4,971.4 / +131.6 ps
     - \-
     - +4,970.6 / +131.3 ps

Before the ECO, the former worst path (``core_rd_pop_ctx[3]`` to
``pop_valid[5]_reg``) reads +27.9 ps. The new worst paths are the three
``scan_in`` paths at +20.3 to +23.2 ps. With the guard, the top's sign-off
timing groups pass again (``--only timing``): setup +35.7 ps, hold +1.2 ps.
The worst setup path did not change, since the guarded paths now have more
than that.

The tree stage still balances with the views' insertion mid-points and
placement estimates. The swap stage mends the gap
after routing. Making the tree stage measure the flops' late mean instead
is left for later, since it changes the top's tree and its hold repair.

The release run
---------------

``SIGNOFF_RELEASE=1 make signoff`` on a clean clone of commit 37e9428, with
an empty ``build/``. It started on 2026-12-26 at 13:10:53 and ended at
16:49:02 (3 h 38 min): ``signoff: 23 passed, 0 failed``. A first start at
477c2fc was stopped 15 minutes in, when the trial over the ECO showed the
-1.0 ps above. Its clone and build folder were removed before the restart.

The steps, from ``build/signoff-steps/``::

    layout-mdu_bank 4,893 s, layout-mdu_dispatch 3,845 s (side by side)
    layout-mdu_top 3,213 s, beside signoff-mdu_bank 943 s, signoff-mdu_dispatch 2,084 s
      and layout-eco-mdu_dispatch 4,451 s
    signoff-mdu_top 1,562 s, beside layout-eco-mdu_top 312 s and the project's own checks
    signoff-mdu_dispatch_eco 481 s, then signoff-mdu_top_eco 2,182 s, then ir-split-eco

These databases are byte-identical (md5) to those of 454d25a's run: both
partitions' ``5_grt.odb`` and ``6_final.odb``, and the top's
``5_route.odb``. The top's swap
stage printed the same lines as the trial. The ECO's dispatch is not
byte-identical to the fourth ECO run's, though it starts from the same
closed database (``6_closed.odb``, same md5). Its first stage wrote a
different database, and the ECO report differs only in its runtime. The
global route stage then read setup 9.1 ps against 10.1 ps. The cause was
not looked into.

.. list-table::
   :header-rows: 1

   * - Configuration (``--release``)
     - Verdict
     - Setup at SS
     - Hold at FF
     - Port skew
     - Clock slew at TT
     - IR drop
     - Power
   * - ``mdu_bank``
     - SIGNOFF PASS, 29 passed
     - +11.2 ps
     - +4.1 ps
     - 20.4 ps
     - 41.7 ps
     - 0.55%
     - 24.3 mW
   * - ``mdu_dispatch``
     - SIGNOFF PASS, 29 passed
     - +20.8 ps
     - +2.0 ps
     - 17.9 ps
     - 30.7 ps
     - 0.32%
     - 16.0 mW
   * - ``mdu_top``
     - SIGNOFF PASS, 30 passed
     - +35.7 ps
     - +1.2 ps
     - 36.7 ps
     - 48.6 ps
     - 1.89%
     - 122.3 mW
   * - ``mdu_dispatch_eco``
     - SIGNOFF PASS, 30 passed
     - +17.1 ps
     - +4.1 ps
     - 19.6 ps
     - 43.8 ps
     - 0.32%
     - 16.1 mW
   * - ``mdu_top_eco``
     - SIGNOFF PASS, 31 passed
     - +35.7 ps
     - +1.2 ps
     - 36.7 ps
     - 48.6 ps
     - 1.89%
     - 122.4 mW

The ECO's dispatch in this run, from sign-off's ``frozen`` check:

- 275 cells added, 29 removed, 39 resized and 288 moved;
- 15,276 nets rerouted;
- the adder path 665.1 ps before and 101.1 ps after (flow's report);
- launch latency 10 cycles.

The top over it: 0 cells and 0 nets changed.

The project's own steps in the same run:

- flat timing, all four sessions pass:
  - setup +20.3 ps at SS;
  - hold +1.2 ps func and +5.6 ps shift at FF;
  - port registers +28.4 ps at SS (``u_bank2``), +23.3 ps at FF;
  - scan enable: setup +4,971.4 ps, hold +131.6 ps;
- flat timing after the ECO, all four pass:
  - setup +17.3 ps;
  - hold +1.2 / +5.3 ps;
  - port registers +28.3 ps;
- the flat self-test;
- the floorplan checks of every level, and the bad-input case failing as it
  should;
- the scan flush of every chain: the top's own 1,579 and 1,578 flops, and
  the dispatch after the ECO 2,291 and 2,256;
- the IR split before and after the ECO, 2.45% of 3.0%.

The shift hold figures (+5.6 and +5.3 ps) cover only the registers outside
clock gates. The shift sessions hold ``scan_en`` at 1 by case analysis, and
OpenSTA then passes no clock edge through a clock gate whose SE pin is held
at 1, so the registers behind clock gates are not timed in those sessions.
Their scan-input hold is timed in the func session.

``runs/signoff.csv`` was not renewed. The release run's record check
compares with its rows: 21 of 21 items for the top after the ECO, with the
top's setup +35.7 ps against +40.6 ps recorded, within 22.2 ps.

CI
--

``.ci/run`` on a clean clone of 37e9428, with an empty HOME, at the lowest
CPU priority beside the release run's partition routing: 14 passed, 0
failed, from 13:11:03 to 13:30:37 (1,174 s).

``.ci/run`` on a clean clone of c95e351 failed 35 s into
function-mdu_dispatch: "No space left on device". The cache folders of
earlier runs had filled the disk. They were removed (62 GB then free). On a
clean clone of 4f2b688, with an empty HOME and the machine otherwise idle,
it then passed: 14 passed, 0 failed, from 17:12:38 to 17:31:05 (1,107 s).
On a clean clone of 23d7b6b, in the same conditions: 14 passed, 0 failed,
from 17:34:56 to 17:55:44 (1,248 s). That is 48 s over the 20-minute goal.
The steps took 247 s for function-mdu_bank and 267 s for
function-mdu_dispatch, against 215 s and 205 s in the run before. The
cause of that spread was not looked into.
