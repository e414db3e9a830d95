.. ---------------------------------------------------------------------------
.. kcp_release_1_1.rst : runs L8 and T9, the sign-off of release 1.1
.. ---------------------------------------------------------------------------

=======================================
Runs L8 and T9: sign-off of release 1.1
=======================================

Release 1.1 is commit 80ea2d8. ``make signoff SIGNOFF_FLAGS=--record`` was
called once in a clean clone of that commit, with an empty build folder, an
empty HOME and the locked limits beside the checkout, as a new user would
call it. It built both levels from their RTL to GDS, ran the whole sign-off
of the lane (run L8) and of the top (run T9), each with ``--record``, and
then the project's own checks. The call took 66.8 minutes (12:11:39 to
13:18:26 on the build machine) and ended ``signoff: 0 failed``.

1. Verdicts
===========

The following lines are the call's verdict lines, in order, with the
sign-off command's lines for its main checks.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 446 s
   PASS  slack        30 of 30 items passed, 446 s
   PASS  power        3 of 3 items passed, 556 s
   PASS  mutants      2 of 2 items passed, 772 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kcp_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   DONE sign-off of kcp_lane
   PASS  electrical   19 of 19 items passed, 340 s
   PASS  slack        48 of 48 items passed, 342 s
   PASS  power        3 of 3 items passed, 458 s
   PASS  lvs          11 of 11 items passed, 660 s
   PASS  drc          3 of 3 items passed, 1160 s
   PASS  mutants      2 of 2 items passed, 1518 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kcp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   DONE sign-off of kcp_top
   PASS fourstate
   PASS scan-shift
   PASS latency
   PASS flat-timing
   PASS outline-check
   PASS ir-drop
   PASS toggle-coverage
   own checks: 7 passed, 0 failed
   signoff: 0 failed

Both lock checks compared the locked files with the limits beside the
checkout (3 of 3 items each). The outline check passed with the lane's
utilization listed (60.99%, ``lane_utilization`` in the pending list).

2. Figures
==========

The following table gives the recorded figures of both runs against those
of the runs that they repeat. L7 and T8 ran on the build of the session, T8
on commit 5e97d8d, whose layout inputs are those of 80ea2d8.

==============================  ============  ============  ============  ============
Figure                          L7            L8            T8            T9
==============================  ============  ============  ============  ============
Setup, ss (ns)                  +0.979        +0.979        +0.122        +0.122
Hold, ff (ns)                   +0.061        +0.061        +0.096        +0.096
Shift setup, ss (ns)            +30.979       +30.979       +4.507        +4.507
Workload power (mW)             18.665        18.665        201.824       201.824
Top's own cells (mW)            n/a           n/a           42.800        42.800
Clock pin slew, tt (ps)         129.5         129.5         116.9         116.9
Mutants, all                    29 of 30      29 of 30      27 of 30      27 of 30
Mutants, control                20 of 20      20 of 20      18 of 20      19 of 20
Coverage, lines and branches    100, 97.3%    100, 97.3%    99.8, 99.5%   99.8, 99.5%
==============================  ============  ============  ============  ============

The routed DEF files of both levels are equal byte for byte to those of L7
and T8. T9's one further kill is mutant 94, which the top power bench's
second step of 80ea2d8 catches (the mutant record, section 7). The
``runs/signoff.csv`` that the call wrote equals the one in the repository.

The own checks gave flat setup +0.241 ns at ss and hold +0.091 ns at ff over
87,349 endpoints, clock insertion 6.566 ns and skew 0.572 ns over 42,170
sinks of both levels, a summed static drop of 0.0790% on VPWR and 0.0701%
on VGND, and 98.4% toggle coverage of 24,794 bits. ``make handoff`` ran
afterwards in the same clone in 1.2 minutes, and its manifest records
``PASS, whole run`` for both levels.

3. Test command
===============

A second clean clone of 80ea2d8 ran ``.ci/run`` with an empty HOME while the
call above ran. It ended ``check: 16 passed, 0 failed`` after 45.7 minutes,
and its routed DEF files of both levels equal those of L8 and T9 byte for
byte. The top's new electrical ECO stage took 12.6 minutes of it.

4. Not run
==========

The call ran the sign-off command with its default draw of mutants and
sampled points. No run with ``--release`` was made, since the pending list
holds the rows ``locked_cells`` and ``lane_utilization``.
