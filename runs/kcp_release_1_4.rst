.. ---------------------------------------------------------------------------
.. kcp_release_1_4.rst : runs L15, T15, L16 and T16, release 1.4
.. ---------------------------------------------------------------------------

=========================================
Runs L15, T15, L16 and T16: release 1.4
=========================================

Release 1.4 is commit 2dc3da1. It lands the narrowed multiply-add in the
lane and the Cholesky unit, the north bank write select regions and owner
registers of the top, and the extraction in OpenROAD. ``make signoff
SIGNOFF_FLAGS=--record`` was called once in a clean clone of that commit,
with an empty build folder, an empty HOME and the locked limits beside the
checkout. It built both levels from their RTL to GDS, signed off the lane
(run L15) and the top (run T15) and ran the project's own checks. The call
took 43.4 minutes (03:12:57 to 03:56:20 on the build machine) and ended
``signoff: 0 failed``. The test command ran in a second clean clone of the
same commit at the same time. Both routed DEFs equal those of the trial
build of runs L14 and T14h byte for byte, and the call wrote the new
figures to ``runs/signoff.csv``. ``signoff run --release`` then ran on each
level in the same build (runs L16 and T16), one after the other, each with
its own output folder, and ``make handoff`` wrote the hand-off set
``release`` beside them.

1. Verdicts
===========

The following lines are the call's verdict lines, in order, with the
sign-off command's lines for its main checks.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 259 s
   PASS  power        3 of 3 items passed, 330 s
   PASS  clocks       10 of 10 items passed, 419 s
   PASS  mutants      2 of 2 items passed, 635 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kcp_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   DONE sign-off of kcp_lane
   PASS  slack        48 of 48 items passed, 450 s
   PASS  clocks       10 of 10 items passed, 603 s
   PASS  drc          3 of 3 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 1532 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kcp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   DONE sign-off of kcp_top
   PASS total toggle coverage 98.4% of 24708 bits, limit 85%
   own checks: 7 passed, 0 failed
   signoff: 0 failed

The release runs gave the following lines, 21.9 minutes for both levels.
The pending list was empty. The release runs' mutant checks, which count the
design's own bench alone at a release (sign-off's note in runs L15 and
T15), caught 27 of 30 and 16 of 20 of the lane's
mutants and 27 of 30 and 18 of 20 of the top's, against bars of 85% and
70%.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 222 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS kcp_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  slack        48 of 48 items passed, 105 s
   PASS  mutants      2 of 2 items passed, 462 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kcp_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` then wrote the set ``release`` (run HV4) in 3.9 minutes,
37 files and the MANIFEST, 597 MB. Its MANIFEST records both sign-off
reports as PASS, and its comparison with them agrees on 89 of 89 rows, the
largest difference 0.475 ps. ``make mutant-proofs`` ran in a third clean
clone of the release commit (run MP5) and ended ``mutant proofs: 0
failed`` in 24.4 minutes: the four proofs by k-induction and the four bad
inputs that must fail.

The test command (``.ci/run``) ran in its clean clone with an empty HOME
while the release call was going and ended ``check: 29 passed, 0 failed``
in 21.4 minutes (run C14b). A run of it on 6ccd26b (C14a) had failed one
item, the bad input of the ECO move check, whose fixed limit of 748 no
longer matched the top's 37,366 placed cells; the input now takes the
report's own limit (commit 5e388e3). On f7b10f3, which declares the
release and changes only documents, the test command ran with nothing else
on the machine and ended ``check: 29 passed, 0 failed`` in 21.5 minutes (run
C14c).

2. Figures
==========

The following table gives the figures of the release before (release 1.3,
runs L12 and T12) and after (runs L15 and T15), from the sign-off reports
and the own checks of each call.

=================================  =============================  =============================
Figure                             1.3 (L12, T12)                 1.4 (L15, T15)
=================================  =============================  =============================
Setup at ss, lane and top          +0.979, +0.122 ns              +1.211, +0.361 ns
Hold at ff, lane and top           +0.061, +0.096 ns              +0.058, +0.035 ns
Flat setup at ss, hold at ff       +0.241, +0.091 ns              +0.360, +0.035 ns
Flat insertion and skew at ss      6.566, 0.572 ns                6.277, 0.506 ns
Sign-off clock skew, top           0.779 ns                       0.791 ns
Lane insertion at ss (sign-off)    2.563 ns                       2.653 ns
Clock pin slew at tt, lane, top    129, 117 ps                    138, 120 ps
Power: lane, block, top's own      18.66, 201.82, 42.80 mW        17.66, 194.13, 39.12 mW
Lane cells after the scan swap     357,737 um², 60.99%            351,824 um², 59.98%
Cells after synthesis, lane, top   25,186, 24,805                 24,665, 24,731
Static IR drop, VPWR and VGND      0.079%, 0.070%                 0.081%, 0.075%
Mutants, lane                      29 of 30, 20 of 20             29 of 30, 20 of 20
Mutants, top                       27 of 30, 19 of 20             27 of 30, 19 of 20
Coverage, lane and top             100, 97.3%; 99.8, 99.5%        100, 97.3%; 99.8, 99.5%
=================================  =============================  =============================

The top's mutant survivors are those of release 1.3 (1, 5, 19 and 106), and
the lane's one survivor is set aside as before. The top's hold slack at ff
falls from +0.096 to +0.035 ns, on a path from the crossbar's south
destination register to a south launch register's scan input, and its
setup slack rises with the north write regions and the owner registers.

3. Not run or not checked
=========================

The release call, the test command's run C14b and the mutant proofs
shared the machine, so their times are not their times alone.
