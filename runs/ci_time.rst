CI time
=======

CI (``.ci/run``, which calls ``make ci`` and so ``scripts/ci.sh``) has a
goal of 20 minutes. At 23d7b6b it took 1,248 s on an idle machine. Every
figure here comes from ``.ci/run`` on a clean clone with an empty HOME.

Where the time goes
-------------------

On a clean clone of cda712d (the arrangement of release 1.0), with other
flow runs on the machine (load 15 to 20 on 15 cores)::

    ci: pass function-mdu_top (405 s)
    ci: pass flow (153 s)
    ci: pass function-mdu_bank (228 s)
    ci: pass function-mdu_dispatch (235 s)
    ci: pass eco-model (0 s)
    ci: pass eco-mutants (265 s)
    ci: pass function-mdu_dispatch_eco (294 s)
    ci: pass early-mdu_bank (28 s)
    ci: pass early-mdu_dispatch (22 s)
    ci: pass early-mdu_top (25 s)
    ci: pass floorplan-mdu_bank (2 s)
    ci: pass floorplan-bad-input (1 s)
    ci: 14 passed, 0 failed
    real    20m43.620s

The four sign-off function runs take 1,162 s of the 1,243 s, one after
the other. In each, the mutant check is the longest (226 to 403 s). Its
bench compiles once with the mutants switched at run time (Verilator's C++
at ``make -j 4``, 77 to 112 s), and at the top Yosys takes another 100 s to
write the mutated netlist. The mutants' runs themselves take 0.04 s each.
The bench and coverage checks run beside it in the same process. So one
sign-off run uses four to twelve cores, and the steps after it waited for
it.

The early checks (75 s), the floorplan checks and the ECO's model tests
and hand mutants (265 s) were first moved beside the top's function run,
each after the step it needs (commit 2266af2). That saved little, since
the four function runs still followed each other, and the top's run grew
from 405 to 531 s with the hand mutants' four bench builds beside it. A
step that waits for another now counts its time from the end of the wait
(commit c047a74).

Two function runs now go side by side, each at ``-j 4`` (commit 0880719):
the top's run and then the ECO dispatch's, beside the bank's and then the
dispatch's, with the other steps beside them. With two runs at ``-j 8`` side
by side on a loaded machine, one run's mutant bench once failed to start
("Text file busy"), which is why CI had run them one at a time since
33bdcab. At ``-j 4`` a run starts half as many bench runs at once. This
arrangement passed once, beside an 8-thread detailed route. Whether the
failure can come back in it was not shown either way.

Runs
----

.. list-table::
   :header-rows: 1

   * - Commit
     - Conditions
     - Result
   * - cda712d
     - beside other flow runs, load 15 to 20
     - 14 passed, 1,243 s
   * - 2266af2
     - beside other flow runs, load 15 to 20
     - 14 passed, 1,235 s. The top's function run took 531 s against
       405 s, with the hand mutants' four bench builds beside it.
   * - c047a74 and the merges up to 48dd4fe (one function run at a time)
     - beside an 8-thread detailed route and a sign-off DRC, load 7 to 29
     - 14 passed, 1,212 s. Function runs 533, 225, 221 and 230 s.
   * - 7ecfce7 (two function runs at a time, ``-j 4``)
     - beside an 8-thread detailed route, load 11 to 20
     - 14 passed, 990 s. Function runs: top 621 s then ECO dispatch
       362 s, beside bank 343 s then dispatch 362 s.

The runs on an idle machine were not repeated for the new arrangement. The
last stop's CI took 1,321 s at cda712d, more than any run here, so the
goal is judged on the figures above with that in mind.
