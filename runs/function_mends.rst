Aging and core_enable mends
===========================

Two function bugs in the delivered design (the RTL frozen at 0fee819 with the
handler-base ECO applied) came from legal input. Both are mended in
``mdu_dispatch`` (commit ed84859), so the layout was built again from the RTL
at every level (see "The new layout" below).

Aging at age_limit 1 and 2
--------------------------

The interface specification bounds the wait of a less urgent head at
``age_limit`` + 3 launches of other priorities. The arbiter took the aged heads
as candidates and then the most urgent of them. A winner's queue restarts at
age 0 and is aged again after ``age_limit`` pass-overs, so with ``age_limit``
1 and two busy more urgent queues one of them was always aged when the
priority 3 head was, and won every grant against it. With ``age_limit`` 2 and
three busy queues the same happened.

Among aged heads the one with the highest age now wins, the more urgent
between equal ages. With ``age_limit`` 0 the arbiter is still plain priority
order, because every head is aged there and ages would otherwise decide. The
six age comparisons run beside the ``age_limit`` compare, so the arbiter
stays a one-cycle loop. A head is aged after ``age_limit`` launches of
others, and then at most the three other queues can be older than it, each
once, because a winner's age returns to 0.

core_enable = 0
---------------

A write of 0 to ``core_enable`` stopped every launch. Message credits come
back only at launch, so once a bank held 16 unlaunched messages the next
header waited at the ingress FIFO's head, credits to the router stopped, and
the configuration packet that could enable a core again waited behind it for
good.

Letting configuration flits pass a waiting header does not mend it. The
router sends a message's flits together, and a header with seven or more
payload flits fills the 8-entry FIFO before the packet behind it can be
sent, so that packet would still wait in the router. Launches must go on,
so a write whose ``core_enable`` field is 0 is now ignored and the register
keeps its value. At least one core is then always enabled.

Tests
-----

The reference model follows both rules. Its tests gain the aging cases at
``age_limit`` 1, 2, 3, 4 and 8 with two and three busy queues, plain order at
``age_limit`` 0, and the ignored write (26 tests). Six of them fail on the
previous model, and all pass on the new one (``make model``).

The bench's aging check counted about ``age_limit`` + 5 launches from 10
cycles after the header left the FIFO, which let the first bug through. It
now counts launches of other priorities after ``max(c + 7, p + 4)`` against
``age_limit`` + 3, as the interface specification states, in every run. Two
cases are new. ``signoff``'s design check allows at most 12 bench runs, so
they open two existing runs:

- ``contention`` starts with the aging case: the stream at ``age_limit`` 1
  (400 messages alternating priorities 0 and 1, one priority 3 message as the
  41st, contexts held 20 to 40 cycles after the last flit), then 8,000 cycles
  of random traffic of all four priorities to slow cores at ``age_limit`` 2.
- ``config`` starts with the core_enable case: a write of 0, 17 priority 0
  messages with L = 0 and a write of 4'hF; then a mask of 4'b0100, a write of
  0 with junk in the upper data bits, and 12 messages that must all go to
  core 2.

``make bench`` with the RTL of cf9df83 (before the mend) and the bench of
49abdf6 fails exactly these two runs; the other ten pass::

    config: ERROR cycle 2005: core_enable written to 0: 0 of 17 messages of priority 0 launched in 2000 cycles, 3 flits not credited, the MDU stopped taking flits
    contention: ERROR cycle 1938: message 40 of priority 3: 375 launches of other priorities after cycle 698 (header credit in cycle 691, ...), age_limit 1 allows 4
    contention: ERROR cycle 2100: message 425 of priority 3: 10 launches of other priorities after cycle 2057 (header credit in cycle 2050, previous launch of the priority in cycle 2031), age_limit 2 allows 5

With the mended RTL all 12 runs pass, with the same figures as before (link
1000 flits and 500 dispatches per 1000 cycles, launch latency 10 cycles).
The aging case, when it still was a run of its own, printed::

    aging: message 40 of priority 3, header in cycle 684, credit in cycle 691, launched in cycle 703

The handler-base ECO's bench (``make eco-bench``) passed its runs with both
cases too, as separate runs at 47401b6.

Not exercised: a message that may see an ``age_limit`` of 0 and a non-zero
value while it waits is checked against the larger value, and no run writes
0 to 0x201 during traffic.
The new layout
--------------

Both mends are in ``mdu_dispatch``, whose netlist changes, so every level was
built again from an empty ``build/`` on this machine, the partitions by
``make final-LEVEL handoff-LEVEL`` and then the rest by ``SIGNOFF_RELEASE=1
make signoff``. The flow's stages follow their inputs' content, so each
stage ran on the inputs of the commit named below. The bank's RTL and flow
are those of release 1.0, and its databases came out the same:
``signoff run signoff/mdu_bank.toml --release`` read setup +11.2 ps and
hold +4.1 ps, as in the release run.

The dispatch first stopped in the swap stage (commit ed84859)::

    route: mdu_dispatch, 1 drivers moved to a faster flavour for load slew over 304 ps, 0 without one, worst 365.7 ps before and 338.1 ps after
    Error: route_swap.tcl, 135 load slew 338.1 ps is still over 320 ps after the swap

The net is the winner select of the arbiter's 92-bit word mux (80 loads
behind ``place804``, a BUFx5). Global route had already left it at 326 ps:
a partition repairs slew in the first of the stage's three rounds only, and
the setup and hold repair and legalization of the later rounds put the net
back over the limit. The stage now repairs slew once more where a pin is
over the limit after the rounds (e7ba6bc)::

    check: 21 pins over the slew limit after the rounds, repaired again

The dispatch's global route and detailed route were run again (3,386 s on
8 threads), and its swap stage then found no net over 304 ps. The bank had
no pin over the limit, and its global route, run again with the new step,
wrote the same database (md5).

The top's tree stage now aims the partitions at the top's flops with no
routed-drift lead (34b756c), since the last top built before these mends
landed 15.1 ps after the partitions with a 15.4 ps lead. It repairs slew at
global route to 30% under the limit, where its bus nets had come out of
routing at 358.6 and 371.7 ps in the two builds before. The swap stage can
now mend a hold path without data cells by its launching flop's own clock
buffers (6d98e6d). The tree stage read::

    check: top flops at 509.9 ps against the partitions' 509.0 ps at SS, 0.9 ps apart for routing
    timing: mdu_top 5_grt, 19582 instances, 817 in the clock tree, setup 11.8 ps (tns 0.0) at SS, hold 10.0 ps (tns 0.0) at FF, ...

with 1,489 hold buffers at global route (2,164 in the build before).

The handler-base ECO's global route, on the new closed dispatch, read setup
-138.9 ps at SS against the guarded budgets on ``desc_len[3]``. Four of
the ECO's new flops load the capture leaf of that port's register
(``clknet_leaf_0_clk_regs``), the stage's hold repair saw -0.9 ps there and
put an HB2 (``hold3334``) on the port's own net in front of the kept path,
which took the path to -108.9 ps against the sign-off budget. A BUFx2 in
its place still read -11.0 ps, with 50.9 ps of hold at FF. A step after
the ECO's global route (``eco/port_hold.tcl``, f9f317b) removes such a cell
where its path misses the setup margin and hold at FF, less the cell's own
delay, keeps the margin and 5 ps more::

    eco: hold3334 (HB2xp67_ASAP7_75t_R) on desc_len[3] removed, hold at FF 86.8 ps less 45.2 ps of its own delay; setup at SS -108.9 ps
    eco: hold cells on input port nets: 1 removed, 0 moved to BUFx2_ASAP7_75t_R, 20 kept
    timing: mdu_dispatch 5_grt, 21324 instances, 942 in the clock tree, setup 16.3 ps (tns 0.0) at SS, hold 5.0 ps (tns 0.0) at FF, ...
