Clock structure and hold margins ahead of the rebuild
====================================================

The top's second layout (flow of commit f8c454c) missed setup by 38 ps,
hold by 6 ps, clock slew by 509 ps and port skew by 29 ps. These trials
found the causes on the placed and clock-tree databases, before every level
was rebuilt. They ran from the working tree with the stage scripts called
directly, in folders of their own, on the hand-off views of the partitions
of commit 61c3521. None of their databases is kept.

What moved between the two top runs
-----------------------------------

The worst setup path of the second run, from ``6_final.timing``::

    u_ingress.read_pointer[2]_reg/QN   680.5
    _8415_/Y (OR3x4, fanout 37)        858.7
    place6031/Y (BUFx5, fanout 44)    1109.7
    hold11466/Y (HB2xp67)             1260.6
    hold11467/Y (HB2xp67)             1410.2
    hold11468/Y (HB2xp67)             1522.5
    hold11469/Y (HB2xp67)             1611.9
    head_flit[58]_reg/D               1612.9   slack -38.0 ps

Four hold cells stand on the ingress read mux, 285 ps of it at SS, while the
same endpoint's hold path had 70.6 ps to spare at FF after routing. The
hold need came from the clock tree: the head registers hung on a leaf that
the tree builder had placed 124 um from its branch buffer, and arrived about
60 ps after the mean at SS and 66 ps after the ingress store at FF. Every
store entry's path into the head, and its scan path, was then short by up
to 110 ps at FF, and hold repair put its cells where the paths join, on the
mux output. The first run had fewer of them on this endpoint, which is the
40 ps between the runs. The bank 2 bus registers (clock slew, pulse width
and port skew rows) were spread from x = 139 to 285 um by the
timing-driven placer and shared one leaf across the dispatch. The banks'
flops arrived about 80 ps before the top's own at SS, and the configuration
registers behind their clock gate 94 ps after.

Trials on the top
-----------------

Each trial repeated the stage or stages named on the same placed database.
Figures are from the stage's own report (placement parasitics at the clock
tree, global-route parasitics at global route).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew at SS after the tree
     - Hold at FF before repair (TNS)
     - Hold cells
     - Setup after repair
   * - 1
     - bus registers moved into the lanes only (floorplan to clock tree)
     - 214.1 ps
     - -109.8 ps (-27,054 ps)
     - 2,321
     - +4.3 ps
   * - 2
     - bus registers moved into the bank fronts, lane and channel
     - 232.2 ps
     - -100.8 ps (-26,440 ps)
     - 2,211
     - -4.0 ps
   * - A
     - 2, and ``-distance_between_buffers 40``
     - 234.1 ps
     - -112.4 ps (-29,051 ps)
     - 2,401
     - -3.6 ps
   * - B
     - 2, and ``-branching_point_buffers_distance 30 -distance_between_buffers 60``
     - 313.1 ps
     - -134.0 ps (-46,651 ps)
     - 3,274
     - -13.2 ps
   * - C
     - 2, and late clock gates moved up the tree
     - 195.9 ps
     - -100.8 ps (-26,115 ps)
     - 2,227
     - +9.0 ps
   * - D
     - C, and late leaves moved up the tree
     - 149.3 ps
     - -62.3 ps (-12,361 ps)
     - 1,501
     - +12.7 ps
   * - E
     - D, and late partitions moved up the tree
     - 149.3 ps
     - -62.3 ps (-12,114 ps)
     - 1,446
     - +12.7 ps

Trial E went on through global route: setup +17.3 ps at SS, hold +10.0 ps
at FF, 1,612 hold cells, no overflow. Its clock stage printed::

    check: clock gates moved up 12 tree levels
    check: clock leaves moved up 18 tree levels
    check: u_bank0 flops at 556.7 ps against 550.8 ps of the top's, 1 balance buffers, moved up 0 levels
    check: u_bank2 flops at 541.4 ps against 550.8 ps of the top's, 3 balance buffers, moved up 0 levels
    check: u_dispatch flops at 558.0 ps against 550.8 ps of the top's, 0 balance buffers, moved up 2 levels

The tree builder's own buffer spacing (A, B) did not help. The remaining
worst hold paths before repair are the top's inputs from the cores, whose
registers arrive after the mean. The placer's fences (``dbRegion`` with an
``INCLUSIVE`` group) stopped global placement at its first iteration::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

so the bus registers are found by name and moved after global placement.

Trials on the partitions
------------------------

Both partitions were rebuilt to the clock tree with the scan-enable tree and
a larger hold margin (``make cts-LEVEL`` in a folder of their own).

.. list-table::
   :header-rows: 1

   * - Level and hold margin
     - Setup after the tree's repair
     - Hold after repair
     - Hold cells
   * - mdu_bank, 5 ps (flow of commit 1a0a332)
     - +7.2 ps
     - +5.0 ps
     - 769
   * - mdu_bank, 11 ps on every path
     - -92.4 ps, on inputs behind two HB2 cells
     - +9.6 ps
     - 1,854
   * - mdu_bank, 5 ps on ports, 11 ps inside
     - +10.0 ps
     - -0.4 ps
     - see the rebuild
   * - mdu_dispatch, 11 ps on every path, then 5 on ports and 11 inside
     - stopped, ``[ERROR DPL-0036] Detailed placement failed`` on 14 cells behind the pins
     - \-
     - \-
   * - mdu_dispatch, 5 ps
     - +0.5 ps
     - +3.7 ps
     - 1,293

The bank keeps 11 ps inside and 5 ps on its ports; the dispatch keeps 5 ps,
and its flat hold is watched in the rebuild.
