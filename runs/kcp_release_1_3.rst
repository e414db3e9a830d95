.. ---------------------------------------------------------------------------
.. kcp_release_1_3.rst : runs L12, T12, L13 and T13, release 1.3
.. ---------------------------------------------------------------------------

================================================
Runs L12, T12, L13 and T13: release 1.3
================================================

Release 1.3 is commit 71766ed. Its RTL, constraints and flow scripts are
those of release 1.2 (d33d3af), so it rebuilds release 1.2's layouts, and
it adds tests, proofs and the hand-off's timing on the sign-off
parasitics. ``make signoff SIGNOFF_FLAGS=--record`` was called once in a
clean clone of that commit, with an empty build folder, an empty HOME and
the locked limits beside the checkout. It built both levels from their RTL
to GDS, signed off the lane (run L12) and the top (run T12) and ran the
project's own checks. The call took 61.2 minutes (22:42:25 to 23:43:39 on
the build machine) and ended ``signoff: 0 failed``. Both routed DEFs equal
those of runs L9 and T10 byte for byte, and the recorded figures did not
change. ``signoff run --release`` then ran on each level in the same
build (runs L13 and T13), one after the other, in 34.7 minutes, and gave
``SIGNOFF PASS`` at both levels. ``make handoff`` wrote the hand-off set
``release`` beside them in 4.0 minutes (615 MB). Its manifest records both
sign-off reports as PASS, and its comparison with them agrees on 90 of 90
rows, the largest difference 0.395 ps.

1. Verdicts
===========

The following lines are the call's verdict lines, in order, with the
sign-off command's lines for its main checks.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 425 s
   PASS  mutants      2 of 2 items passed, 611 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kcp_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   DONE sign-off of kcp_lane
   PASS  slack        48 of 48 items passed, 213 s
   PASS  coverage     8 of 8 items passed, 651 s
   PASS  drc          3 of 3 items passed, 1045 s
   PASS  mutants      2 of 2 items passed, 1556 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kcp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   DONE sign-off of kcp_top
   PASS total toggle coverage 98.4% of 24794 bits, limit 85%
   own checks: 7 passed, 0 failed
   signoff: 0 failed

The release runs gave the following lines. The pending list held one row,
``lane_utilization``, which the project's outline check reads; the
command's release bars passed with it there.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 606 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS kcp_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  slack        48 of 48 items passed, 478 s
   PASS  mutants      2 of 2 items passed, 1467 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kcp_top: 31 passed; not applicable: frozen, rebuilt, faults

2. Release bars
===============

``signoff run --release`` was first run early, on the layouts of release
1.2 in the working build of commit 60fba06, to learn its bars (runs LR0
and TR0). It runs every check of a whole run and two more: ``record``,
which holds each recorded figure to its row of ``runs/signoff.csv``
within a tolerance (2% for the cell area, 0.2 ns for slacks), and, at the
top, ``levels``, which fails when an input of the lane's sign-off run has
changed since that run. The lane passed (``SIGNOFF PASS kcp_lane: 29
passed``). The top passed 30 checks and failed ``levels`` alone, since the
multiply-add's RTL had been edited in the working tree during its run:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail kcp_lane: build/signoff/kcp_lane.release0/report.json says PASS, but changed since: rtl/kcp_fma.sv
   SIGNOFF FAIL kcp_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

A plain run also fails ``record`` once a recorded figure moves, as the
lane's run L10 did on its new layout, so a release needs a ``--record``
run of both levels on the release commit first.

3. Figures
==========

The figures are release 1.2's, since the layouts are the same. The
following table gives them from runs L12 and T12 and the own checks.

====================================  ==========================================
Figure                                Release 1.3
====================================  ==========================================
Setup, func, ss                       lane +0.979, top +0.122 ns
Hold, ff                              lane +0.061, top +0.096 ns
Flat setup at ss, hold at ff          +0.241, +0.091 ns (own check)
Clock insertion and skew, flat        6.566 ns, 0.572 ns
Clock pin slew at tt                  lane 129.5, top 116.9 ps
Workload power                        lane 18.665, block 201.82, top's own
                                      cells 42.80 mW
Coverage, lines and branches          lane 100, 97.3%; top 99.8, 99.5%
Mutants caught                        lane 29 of 30, 20 of 20; top 27 of 30,
                                      19 of 20
Toggle coverage (own check)           98.4% of 24,794 bits
Static drop, summed                   0.079% VPWR, 0.070% VGND
Lane utilization (outline check)      60.99%, listed as ``lane_utilization``
====================================  ==========================================

The top's coverage and mutant checks now run the pivot bench too, and its
mutant counts are release 1.2's. The scan shift setup of the flat check is
+4.502 ns at ss.

4. Not run or not checked
=========================

The lane's area change of this release was taken through the lane's
sign-off (run L11) but did not land, since the top did not close with its
views (run record of the lane area, section 8), so ``lane_utilization``
stays on the pending list. The top's flow and sign-off read the lane views
that the lane flow writes from its own extraction. The test command was
run in a clean clone of 71766ed while the release run was going (23 items
passed in 27.2 minutes), and alone in a clean clone of 1824d8f, the commit
that declares the release (``check: 23 passed, 0 failed`` in 27.9
minutes).
