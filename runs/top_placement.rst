Top floorplan and placement
===========================

``make place-mdu_top congestion-mdu_top`` at commit 6899346, with the
partitions as hardened blocks described by trial views: LEF and SS, TT and
FF Liberty written from the placed partitions (no clock tree, no routing),
one corner per session. Timing is at SS in func mode with ideal clocks,
estimated wires, 5% derates and the top's port budgets (450 ps router,
560 ps core ports).

Outline
-------

The two stacked banks (96.66 um each, on a 2.16 um grid so that their M4
pins land on tracks) set the height, so the die is 394.200 x 197.100 um,
exactly 2:1. M3, M5 and M7 give 64.2 vertical tracks per um and 40% of them
are planned for lane nets, which sizes the lanes (lines from the floorplan
log)::

    floorplan: west lane 35.964 um for 924 nets, east lane 30.942 um for 794 nets
    floorplan: channels 8.910 9.072 8.856 8.910 0.540 um (west bank, west lane, east lane, east bank, north and south banks)

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ps)
     - TNS (ps)
     - Overflow
   * - global placement, before repair
     - -43.6
     - -68.4
     - \-
   * - detailed placement with repair
     - +6.4
     - 0
     - 0 (trial global route, every layer)

Four problems were found and fixed at placement:

- Repair buffers landed over the dispatch and legalization failed
  (DPL-0036). The top's legalizer may now move cells up to 60 um; the
  largest move was 40 um.
- ``write_timing_model`` put the partitions' untreed clock path on the clock
  pin, which under an ideal clock gave negative clock-to-output arcs of -178
  to -290 ps. The view script drops those groups.
- Nets into partition pins reached 557 ps of slew. A 320 ps design limit in
  the top's constraints now repairs them.
- The scan outputs of the west banks cross about 300 um to the scan pins
  above the east lane and missed by 33.6 ps. Ordering the scan pins by the
  partition at the other end and a setup repair after legalization brought
  the worst path to +6.4 ps.

The worst path is still ``u_bank1/scan_out[1]`` to ``scan_out[3]``: the
bank's output arc takes 220 ps into 10.5 fF and the port allows 518 ps. Every
other top path has at least 61.7 ps. Trial global route usage: M2 24%, M3
26%, M4 19%, M5 4.4%, M6 2.2%, M7 0.3%, 559 mm of wire.

Not checked: hold (ideal clocks), IR drop, detailed routing of pins that lie
under the partitions' abstract blockage, and timing through real partition
clock trees. The ingress FIFO (about 960 flops) sits at the north end of the
west lane rather than in the spine; a region fence for it made global
placement diverge (GPL-0305).
