The handler-base ECO on kept wires
==================================

Release 1.0 routes the ECO's dispatch again from scratch. The ECO stage
copies the patched cones into the closed database, removes every signal
wire and hands a placed block to the flow's global route, detailed route,
swap and finish stages, and sign-off's ``frozen`` check counted 15,276 nets
rerouted. We tried to keep the closed wires outside the change instead.
Three rounds did not converge in the time there was, so the full reroute
stays. This record gives what we read of the router, the attempts, the
causes of the ECO layout's run-to-run differences and their fixes, and
the smaller changes to the ECO flow.

Every trial ran on CPUs 0 to 5 with 8 threads, on the closed dispatch of
the release run (commit 37e9428, ``6_final.odb`` md5 0b4a20de...), from
the worktree of this branch at commits e312cf2 and 13162ae.

What the installed router does with routed nets
------------------------------------------------

No source or document of the installed OpenROAD is on the machine, only
the binary and its ``help``. What we read and saw:

- The detailed router reads each net's wire from the database as its
  routing (``drt::io::Parser::updateNetRouting`` is among the binary's
  symbols). The nets stay ordinary routed nets. No special wire is made.
- It assigns tracks to every net that has guides, wired or not. With the
  closed guides left on every net, track assignment covered 114,029
  vertical and 83,618 horizontal wires, as many as the full route of the
  release run (114,766 and 84,428). With guides on the touched nets alone
  it covered 3,235 and 2,654.
- Its first pass visits the whole block however small the change: 13 min
  27 s to 15 min here, against 11 min 44 s in the full route.
- Read back from the database, the closed block is not clean by the
  router's own checker. ``drt::check_drc`` on the closed ``6_final.odb``
  reports 319 violations (198 EOL keep-out, 42 metal spacing, 35 end of
  line, 31 corner spacing, 12 minimum width, 1 short). The closed route
  ended with 0, and sign-off's DRC finds none beyond the stock markers.
- It stops with DRT-1231 on two pins of untouched nets, with and without
  guides on them::

      [ERROR DRT-1231] Pin prefetch\[1\].u_prefetch.entry\[0\].word\[32\]_reg/SE does not have access point
      [ERROR DRT-1231] Pin rel_ctx_q\[4\]_reg/SI does not have access point

  ``pin_access`` on the same database gives every pin a preferred access
  point. The error ends the command after the current batch of workers,
  about three minutes in. A session fed on its input then goes on with the
  next command: one trial wrote a half-routed database that way and
  counted it as routed.
- ``global_route -start_incremental`` in a fresh session works on the
  guides that the database holds (``grt::have_routes`` loads them), and
  ``-end_incremental`` gave the 344 touched nets new guides. Neither prints
  anything.
- ``drt::step_dr`` runs one pass with a chosen rip-up mode. A pass with
  mode 3 on the input of the third round gave the router's own first-pass
  count (2,307 violations at 50%), so the router's first pass already
  rips up what that mode does.

The rounds
----------

Each round ran the whole edit in one session (commit 13162ae):
``remove_fillers``, a record of every cell, net, pin set and wire,
``global_route -start_incremental``, the patch with its placement, clock,
scan-enable and scan-chain links and the sweep, hold repair on the ECO's
own 93 endpoints with every other endpoint within 15 ps given a false hold
path for the repair (3 hold cells), ``detailed_placement`` with every
unchanged cell locked, ``odb::dbWire_destroy`` on the 248 new nets and the
96 nets whose pins changed, ``global_route -end_incremental``, the edge
blockages, and ``detailed_route`` in a session of its own, which on
DRT-1231 runs again with the named nets' wires removed. No cell outside
the patch moved: 248 cells added, 29 removed, 0 moved. The rounds differ in
what the detailed router is given.

.. list-table::
   :header-rows: 1

   * - Round
     - Router input
     - Violations after each pass
     - Stopped
   * - 1, guides kept (the round of sign-off's notes)
     - every net keeps its guides, the two DRT-1231 nets rerouted
     - 2,315 (15 min 0 s), 864 (14 min 56 s)
     - by hand in the third pass
   * - 2, guides off the kept nets
     - kept nets without guides, the two DRT-1231 nets with theirs
     - 2,412 (13 min 27 s), 913 (12 min 36 s), 849 (10 min 16 s), 799 at
       90% of the fourth
     - by hand in the fourth pass
   * - 3, neighbours
     - as round 2, and 833 nets with M1 to M3 shapes within two sites of a
       new cell rerouted on their old guides
     - 7,373 (14 min 22 s)
     - by hand in the second pass

The full reroute of the release run went 15,207, 3,498, 3,088, 150, 20, 6,
6, 0 and took 65 min. In rounds 1 and 2 the same group stayed from the
second pass on, on the two lowest layers, where the full route went from
10 and 361 metal-spacing violations on M1 and M2 in its first pass to 0
and 2 in its fourth::

    Viol/Layer          M1     M2     V2     M3     V3     M4     M5     V5     M6
    Metal Spacing       87    431      0     20      0      4      2      0      1
    Short                0    174      2      5      0     11      2      0      0

(round 1, second pass). A last run of round 1 wrote the router's report
after that pass (commit 13162ae with ``-drc_report_iter_step 1``, ended
after two passes, 864 violations). 424 of its markers name an untouched
clock-gate output net (``...entry_clk``): 346 M2 and 76 M1 metal spacing
and 2 M2 shorts. The M1 ones that we read lie against the VSS rail or the
clock gate itself. The ECO
keeps all 624 of those nets, and 240 carry the tree's non-default rule
(double spacing). So about half of what stays lies between kept clock
wires under that rule and fixed shapes, which the full reroute routes
again and the rounds did not move. Why the router reads the closed
clock wires as too close was not found. With about 850 violations left
and every pass visiting the whole block, none of the rounds could have
finished, and been built and signed off, in the time this work had. The
full reroute therefore stays (``eco/handler_base_layout.tcl``, section
ROUTING STARTS AGAIN).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, full reroute (37e9428)
     - Best incremental round (round 1, 13162ae, not finished)
   * - cells added, removed, resized, moved
     - 275, 29, 39, 288 (sign-off ``frozen``)
     - 248, 29, not counted, 0 (stage's own count before routing)
   * - nets to route
     - every net; 15,276 rerouted (sign-off ``frozen``)
     - 248 new, 96 with changed pins, 2 for DRT-1231; 20,443 kept
   * - route time
     - 65 min detailed route, 124 s global route
     - two passes in 30 min, 864 violations left
   * - setup at SS, hold at FF (sign-off)
     - +17.1 ps, +4.1 ps
     - not reached
   * - DRC beyond stock, antenna
     - 0; the kit has no antenna rules, the flow's check 0 nets
     - not reached
   * - adder path, setup at SS (flow's report)
     - 665.1 ps before, 101.1 ps after
     - not reached
   * - sign-off verdicts
     - both ECO levels SIGNOFF PASS with ``--release``
     - not run
   * - flat timing after the ECO
     - setup +17.3 ps, hold +1.2 ps (func) and +5.3 ps (shift)
     - not run

The release column is the record of the release run; none of it was run
again here.

Reproducibility of the ECO layout
---------------------------------

From the same closed database, the ECO's first stage wrote a different
``5_cts.odb`` in the release run than in the fourth ECO run. We ran the
stage (``eco/handler_base_layout.tcl`` at cda712d) on the release's
closed database eight times. Five runs in the same environment gave one
md5 (5b8ef838...), and the release run's database had another
(0eb39355...). Padding the environment with one variable changed it: 100
characters gave the release's md5, 3,000 characters 5b8ef838... again,
and one character a third one (6d5ad282...). The DEF and a dump of every
cell and net (name, id, master, place, marks) were identical between
runs. The binary files differed in 37 bytes, in the net table.

The sweep of dead logic collected the nets of each removed cell as object
handles, sorted them with ``lsort -unique`` and destroyed the empty ones in
that order. A handle's text holds the object's memory address, so the
order followed the session's heap layout, which the size of the
environment shifts. The order of destroys sets the free list of the net
table, which the database file keeps. Commit e312cf2 sorts the nets by
name. Three runs of the fixed stage with 1, 100 and 3,000 characters of
padding gave one md5 (6d5ad282...), and so did two more of the final
version (scratch folders, 1 and 3,000 characters).

The global route stage did not repeat byte for byte at first. Run on
each of those two ``5_cts.odb`` side by side, it wrote two ``5_grt.odb``
that differ in 346 bytes, while their logs apart from times, their DEF,
every net's guides and every cell's and net's id are the same. Run alone,
on either input and on a third copy, it wrote the second md5 (2dc37785...)
three times. A dump of the access points in table order shows the cause:
the same 10,859 points, of which 24 (ids 10,681 to 10,704) come in another
order. The stage's ``pin_access`` runs on 8 threads, and the order changed
only when two runs shared the CPUs, so we take it to follow the order in
which its threads finish. Both runs read setup +10.2 ps and hold +3.4 ps
at global route, where the release run read +9.1 ps from its own
``5_cts.odb``.

The stage now runs ``pin_access`` on one thread (commit 1a083c2). Three
runs of it side by side on the ECO's ``5_cts.odb`` gave one md5, the same
as the runs alone (2dc37785...). On copies of the closed levels'
``5_cts.odb``, run side by side, it wrote each level's ``5_grt.odb`` of
the release run byte for byte: bank 335be70f..., dispatch 917a6a2f...,
top 635acde0.... Pin access takes 28 to 41 s instead of 6 to 8 s.

The detailed route and later stages were not run twice, since the full
reroute's detailed route takes 65 minutes.

Other changes
-------------

- ``flow/post_route_eco.tcl`` and its stage ``5_eco`` (``make
  eco-LEVEL``) are removed, since nothing in the chain ran them. With
  them went the second copy of the child-session extraction, which now
  stands only in ``flow/route_swap.tcl``, and the held-net routing of
  ``flow/eco_route.tcl`` with its own unrouted-net loop. The finish
  stage's loop is the only one left. ``flow/eco_route.tcl`` keeps what the
  ECO stage uses: the signal nets, the start of the round and the locked
  legalization. Neither ``flow/finish.tcl`` nor the extraction block of
  ``flow/route_swap.tcl`` changed.
- ``flow/global_route.tcl`` (pin access on one thread, above) is an input
  of every level's global route stage, so make runs that stage once more
  at each level. It writes the same databases, so the later stages do not
  run again.
- ``eco/hold_swap.tcl`` removed every obstruction in the block. The ECO
  stage now lists its 18 edge blockages in ``eco/blockages.txt``, and the
  hold swap removes exactly those and fails if one is missing. On a copy
  of the release run's ``5_route.odb`` the swap and hold swap stages wrote
  a ``5_swap.odb`` byte-identical to the release run's (md5 0f45dd66...),
  with the same lines::

      route: mdu_dispatch, 1936 do-not-touch marks cleared, 18 routing blockages removed
      route: mdu_dispatch, 15 cells moved to a slower flavour for hold, hold at FF 4.1 ps before and 4.1 ps after, setup at SS 8.9 ps before and 8.9 ps after, 0 swaps refused for setup

  With a list naming a blockage that the database does not hold it
  stopped::

      Error: hold_swap.tcl, 69 1 of the ECO's routing blockages not found: {M2 0 0 100 100}

What failed or was not checked
------------------------------

- The ECO still reroutes every net. Rounds 1 to 3 left 799 to 7,373
  router violations when stopped. About half of round 1's remaining
  markers lie on kept clock-gate output nets with the non-default rule;
  the other 440 were not sorted, and no round was run with those clock
  nets routed again.
- Byte-for-byte repeats are shown for the ECO's first stage and its
  global route stage only. The detailed route, swap, hold swap and finish
  were not run twice from one input.
- ``make eco-layout-mdu_dispatch``, ``make eco-layout-mdu_top``, ``make
  flat-timing-eco`` and both ECO sign-off runs were not run on the final
  commit. Its ECO stage and global route stage ran by hand as above, and
  its swap and hold swap stages wrote the release run's ``5_swap.odb`` from
  the release run's ``5_route.odb``. The detailed route, the finish and the
  sign-off of a database built from the new ``5_cts.odb`` were not run.
- The closed block's 319 violations by the router's checker were not
  compared with sign-off's DRC markers.
- The hold repair on the ECO's own endpoints and the routing session's
  exit on an error are in the trial commit 13162ae only.
