.. ---------------------------------------------------------------------------
.. kcp_release_1_2.rst : runs L9, T10 and ET3, the sign-off of release 1.2
.. ---------------------------------------------------------------------------

==============================================
Runs L9, T10 and ET3: sign-off of release 1.2
==============================================

Release 1.2 is commit d33d3af. ``make signoff SIGNOFF_FLAGS=--record`` was
called once in a clean clone of that commit, with an empty build folder, an
empty HOME and the locked limits beside the checkout. It built both levels
from their RTL to GDS and signed off the lane (run L9) and the top of
release 1.1 (run T10), ran the project's own checks, then built the top's
ECO on T10's layout, signed it off with its own configuration (run ET3) and
ran the own checks of the ECO build. The call took 99.1 minutes (16:16:33
to 17:55:36 on the build machine) and ended ``signoff: 0 failed``.

1. Verdicts
===========

The following lines are the call's verdict lines, in order, with the
sign-off command's lines for its main checks.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 126 s
   PASS  power        3 of 3 items passed, 475 s
   PASS  mutants      2 of 2 items passed, 661 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kcp_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   DONE sign-off of kcp_lane
   PASS  slack        48 of 48 items passed, 667 s
   PASS  drc          3 of 3 items passed, 1112 s
   PASS  mutants      2 of 2 items passed, 1624 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kcp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   DONE sign-off of kcp_top
   own checks: 7 passed, 0 failed
   OPEN  frozen       0 of 1 items passed, 8 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  bench        15 of 15 items passed, 462 s
   PASS  slack        48 of 48 items passed, 753 s
   PASS  drc          3 of 3 items passed, 1207 s
   PASS  mutants      2 of 2 items passed, 1678 s
   OPEN  goals        4 of 5 items passed, 0 s
           error eco_moved_and_resized_share: this run measured no figure cells_moved; ... [open: tool: ...]
   SIGNOFF OPEN kcp_top_eco (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, faults, record
   DONE sign-off of the kcp_top ECO
   PASS ECO eco-layout-check
   PASS ECO eco-lane-check
   own checks of the ECO build: 9 passed, 0 failed
   signoff: 0 failed

The lane and the top of release 1.1 sign off again. The ECO top passes 29
checks and leaves open only the two rows of the pending list that name the
sign-off command's frozen check and the goal that reads it (run record of
the step end, section 5), so it is not signed off by the command. The lock
checks compared the locked files with the limits beside the checkout.

2. Figures
==========

The routed DEF files of the lane, the top and the ECO top equal those of L8
and T9 byte for byte, and the ECO top's equals T10's. The following table
gives the recorded figures of the three runs, which equal those of L8 and
T9.

=================================  ============  ============  ============
Figure                             L9 (lane)     T10 (top)     ET3 (ECO top)
=================================  ============  ============  ============
Setup slack, func, ss (ns)         +0.979        +0.122        +0.122
Hold slack, ff (ns)                +0.061        +0.096        +0.096
Shift setup slack, ss (ns)         +30.98        +4.51         +4.51
Clock pin slew at tt (ps)          129           117           117
Workload power (mW)                18.665        201.82        201.82
Top's own cells (mW)               n/a           42.80         42.80
Lines and branches covered (%)     100, 97.3     99.8, 99.5    99.8, 99.5
Mutants caught, all and control    29/30, 20/20  27/30, 19/20  27/30, 19/20
Step of 24 states (cycles)         5,091         5,091         5,091
=================================  ============  ============  ============

The own checks of both builds read the same layouts and gave the same
figures: flat setup +0.241 ns at ss and hold +0.091 ns at ff, insertion
6.566 ns and skew 0.572 ns over the top's registers, summed static drop
0.079% of VPWR and 0.070% of VGND, toggle coverage 98.4% of 24,794 bits,
latency 4 and 3 cycles, and scan shift through every chain. The ECO
build's move and pin check counted 0 of 37,419 placed cells moved or
resized against its limit of 748, and its lane check found the six lane
sources unchanged in the patched copy.

``make handoff`` then wrote the frozen and ECO sets from the same build.

3. Not run
==========

The call ran the sign-off command with its default draw of mutants and
sampled points. No run with ``--release`` was made, since the pending list
holds rows. The mutant proofs (``make mutant-proofs``) are not part of the
call.
