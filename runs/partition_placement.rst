Placement of both partitions
============================

``make place-mdu_bank place-mdu_dispatch`` at commit 9bdccf8 took each
partition from synthesis through scan swap, floorplan, power grid,
timing-driven global placement, scan stitching, detailed placement and
``repair_design``. Timing is at SS in func mode with ideal clocks, estimated
wires, 5% derates (10% on the typical-only SRAM views) and 33 ps of setup
uncertainty, against port budgets of 70% of the period outside the partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Worst slack (ps)
     - TNS (ps)
     - Worst path
     - Chains
   * - mdu_bank
     - 105.246 x 96.660
     - 56.1%
     - +94.3
     - 0
     - ``rd_data[210]_reg`` to port ``rd_data[210]``
     - 2,944 and 2,945 flops
   * - mdu_dispatch
     - 78.894 x 89.640
     - 56.4%
     - +86.2
     - 0
     - ``command[3].u_queue.cmd_started_reg`` to port ``cmd_started[3]``
     - 2,256 and 2,256 flops

Both worst paths are output ports, whose 30% share inside the partition is
the tightest budget. The handler address register keeps its reserve for the
base adder of the ECO (lines from ``4_place.func.timing``)::

    u_table0.u_ram  fakeram_256x64  address_enable  792.0 ps from handler_index[5]_reg/QN  (350 ps reserved: kept)
    u_table1.u_ram  fakeram_256x64  address_enable  696.3 ps from handler_index[5]_reg/QN  (350 ps reserved: kept)

ABC first mapped the bank with RVT cells alone, and the bank then missed by
118 ps after placement. With LVT allowed in synthesis (RVT listed first, so
flops, ties and port buffers stay RVT) it met with the margin above; LVT is
about 68% of the bank's cells and SLVT is not used.

Not checked in these runs: hold, clock tree, wires beyond placement
estimates, congestion, and the shift mode's timing (its constraints were
read and checked for unconstrained endpoints only).
