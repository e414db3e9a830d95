.. ---------------------------------------------------------------------------
.. kcp_miter_checks.rst : runs MP4, FE1, FE2, QC1, QC2 and QS1
.. ---------------------------------------------------------------------------

======================================================
Runs MP4, FE1, FE2, QC1, QC2 and QS1: the miter checks
======================================================

Commit 71766ed, which took the lane's area change back and was declared
release 1.3, left ``tests/formal/chol_fma_model.sv`` empty. The Cholesky
miter then stopped at elaboration on ``rtl/kcp_cholesky.sv: error: unknown
module 'kcp_fma'``, so ``make mutant-proofs`` could not prove survivors 5 and
19, and no check ran the miters. Commit 64372bf restored the model under the
module name ``kcp_fma``. The proofs of survivor 19 also assume that the
Cholesky unit's output queue never overflows, which only the unit's own
assertion stated. Both gaps now have a check in make check, each seen to
fail on a bad input.

1. Mutant proofs
================

Run MP4 is ``make mutant-proofs`` on 5749a8b, the first full run since
release 1.3. It took 27.0 minutes and printed every line as MP1 did.

.. code-block:: text

   PASS proof job_end (lane_job_end)
   PASS proof start_ready (lane_start_ready)
   PASS proof forward_c (chol_forward_c)
   PASS proof last_452 (chol_last_452)
   PASS bad input reset_hold (lane_reset_hold) failed, as expected
   PASS bad input kstep_set (lane_kstep_set) failed, as expected
   PASS bad input forward_a (chol_forward_a) failed, as expected
   PASS bad input last_8 (chol_last_8) failed, as expected
   mutant proofs: 0 failed

The following table gives each task's verdict and wall time in MP4 against
MP1.

===========  ======================================================  ======  ======
Task         Verdict in MP4                                          MP1     MP4
===========  ======================================================  ======  ======
job_end      ``successful proof by k-induction``                     61 s    51 s
start_ready  ``successful proof by k-induction``                     236 s   231 s
forward_c    ``successful proof by k-induction``                     393 s   406 s
last_452     ``successful proof by k-induction``                     586 s   601 s
reset_hold   ``failed assertion ... lane_miter.sv:254 step 27``      50 s    45 s
kstep_set    ``failed assertion ... lane_miter.sv:254 step 33``      123 s   92 s
forward_a    ``failed assertion ... chol_miter.sv:298 step 99``      153 s   144 s
last_8       ``failed assertion ... chol_miter.sv:431 step 97``      49 s    44 s
===========  ======================================================  ======  ======

2. Miter elaboration
====================

``make formal-elaborate`` sets up every task of every ``.sby`` file in
``tests/formal`` as the prover does and runs its script with no proof.
Run FE1 elaborated all 17 tasks of the four files in 10.9 s, and run FE2,
``make formal-elaborate-bad``, ran the same check on a copy with the model
empty. FE2 failed exactly the ten tasks of the two files that list the
model, each on the missing ``kcp_fma``, and passed the seven others.

.. code-block:: text

   PASS elaboration of chol_miter task last_452 (3.7 s)
   miter elaboration: 17 passed, 0 failed

   FAIL elaboration of chol_forward_lemma task prove: kcp_cholesky.sv:420:3: error: unknown module 'kcp_fma'
   miter elaboration: 7 passed, 10 failed
   PASS bad input chol_fma_model.sv failed the 10 tasks that read it, as expected

3. Output queue check
=====================

``tests/unit/kcp_cholesky_queue_check.sv`` is bound into the Cholesky unit
in both extra benches of the top. At each falling edge out of reset it
asserts that no push meets a full queue without a pop, the condition that
the proof of survivor 19 assumes, and stops the run with a ``BENCH FAIL``
line where one does. Run QC1, ``make queue-bench``, ran the power bench and
both pivot bench runs on the RTL, and run QC2, ``make queue-bench-bad``, ran
them on a copy of the RTL whose arbiter never grants a Cholesky write. The
following lines are from QC1 and QC2.

.. code-block:: text

   PASS queue check, kcp_top_power_tb power: at most 1 of 4 entries held, first in checked cycle 1418
   PASS queue check, kcp_top_pivot_tb irq_offsets: at most 1 of 4 entries held, first in checked cycle 2423
   PASS queue check, kcp_top_pivot_tb drain_check: at most 1 of 4 entries held, first in checked cycle 1431

   BENCH FAIL Cholesky output queue overflow in checked cycle 1422: push with 4 of 4 entries held and no pop
   PASS bad input no_write_grant stopped kcp_top_power_tb power, as expected

The same bad copy without the check, in a run outside make, ended at the
pivot bench's watchdog after 150,000 edges. The unit's own assertion
reported ``kcp_cholesky.sv:605: [ProcAssertFail] immediate assertion
failed`` six times, once at each push into the full queue, and the
simulator exited 1, but nothing stopped the run or named the queue.

Run QS1 ran the top's design, coverage and mutant checks of the sign-off
command, which run the extra benches in Verilator, with the check in both
benches' file lists. The coverage runs logged the check bound and the same
entries held. The mutant check builds the design flattened, where no
``kcp_cholesky`` is left to bind to, so there the check is absent and
prints nothing.

.. code-block:: text

   PASS  coverage     8 of 8 items passed, 275 s
   PASS  mutants      2 of 2 items passed, 1012 s
   all pass 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

4. Runs
=======

The following table gives the runs, each on the commit of the run table.

=====  ====================================================  ==========  ===========================
Run    Command                                               Time        Verdict
=====  ====================================================  ==========  ===========================
MP4    ``make mutant-proofs``                                27.0 min    4 proofs, 4 bad inputs
                                                                         failed, 0 failed
FE1    ``make formal-elaborate``                             10.9 s      17 of 17 tasks elaborated
FE2    ``make formal-elaborate-bad``                         5.2 s       10 Cholesky tasks failed,
                                                                         as expected
QC1    ``make queue-bench`` (the simulator)                  6.0 s       3 runs passed, at most 1
                                                                         entry held
QC2    ``make queue-bench-bad`` (the simulator)              2.4 s       3 runs stopped on the
                                                                         check, as expected
QS1    ``signoff run -j 3 signoff/kcp_top.toml --only        16.9 min    SIGNOFF PARTIAL, design,
       design,coverage,mutants --out                                     coverage and mutants
       build/signoff/kcp_top.queue``                                     passed
=====  ====================================================  ==========  ===========================

The following table compares the state before and after.

===========================================  ===============================  ===============================
Item                                         Release 1.3 (71766ed)            After
===========================================  ===============================  ===============================
Cholesky miter tasks that elaborate          0 of 8, by FE2's reproduction    8 of 8 (FE1)
Survivors 5 and 19 proved                    not proved, the miter did not    both proved (MP4)
                                             elaborate
Check that elaborates every miter            none                             FE1 in make check, FE2 its bad
                                                                              input
Queue overflow stops a top bench             no, the unit's assertion         yes, in both extra benches
                                             reports and the run goes on      (QC1, QC2, QS1)
===========================================  ===============================  ===============================

5. Not checked
==============

MP4 ran before the two checks landed, on the RTL and miters that they
leave unchanged. The release 1.3 commit itself was not run again. FE2's
copy has the current RTL, not that of 71766ed, and its error matches the
one recorded for that commit. The queue check runs in one job of each
kind that the two benches start, so it shows the queue's margin for those
jobs (one entry of four) and not for every traffic pattern of the top. The
top testbench of the design's own bench check does not carry it, and
neither do the netlist runs of the sign-off, where the unit is flattened.
QS1 left out the lock check, since no locked file changed, and ran with
three jobs beside MP4, so its times do not compare with those of PB2.
