.. ---------------------------------------------------------------------------
.. kcp_pivot_bench.rst : runs PB1 to PB4, the top's pivot bench
.. ---------------------------------------------------------------------------

============================================
Runs PB1 to PB4: the top's pivot bench
============================================

Review rows R6-3 and R6-7 were left partly met and open by release 1.2. The
top testbench's run ``pivot_end`` offers the STEP_START behind a failing
step at 15 offsets spaced 16 cycles apart, so only 2 of them fall after the
failing step's ``irq`` and none in the cycles next to it, and every one of
its runs keeps CHECK off. The top testbench is locked and keeps its twelve
runs, so both rows are covered by an extra bench of the top,
``kcp_top_pivot_tb``, with the runs ``irq_offsets`` and ``drain_check``.
The bench only drives and reads the ports of ``kcp_top``. The RTL and the
documents are unchanged.

1. STEP_START around the failing step's irq
===========================================

Run ``irq_offsets`` reads the locked case ``pivot_drain``, whose record 0
fails at pivot 1 (n = 8, m = 2) and whose record 1 is a normal step. It
first runs each step alone and takes the failing step's ``irq`` from the
design, 979 cycles after its STEP_START, and the next step's length, 1463
cycles. Each of 17 trials then loads P again, starts the failing step and
offers the next STEP_START so that it is taken at one edge from 8 before to
8 after that ``irq``. Each trial checks that the header was taken at that
edge, that the failing step's ``irq`` did not move, the STATUS read behind
the next STEP_START, the next step's end STATUS with its cycle word, and
its P against the model.

The next step's ``irq`` is held to interface 2.5. A STEP_START takes effect
two cycles after its acceptance and not while a step runs, and a held one
is carried out in the cycle after the step-end event, which is the first
cycle with ``irq`` high. The held step's ``irq`` therefore comes 1463 − 2 =
1461 cycles after the failing step's, and a later STEP_START's 1463 cycles
after its own acceptance, whichever is later. The following table gives
what the design did.

=================  ==========  =========================  ======================
Offset from irq    Held        Next irq after failing     Next irq after its own
                               irq (cycles)               STEP_START (cycles)
=================  ==========  =========================  ======================
−8 to −2           yes         1461                       1469 to 1463
−1                 yes         1462                       1463
0 to +8            no          1463 to 1471               1463
=================  ==========  =========================  ======================

The header taken at offset −1 arrives in the cycle of the step-end event
itself, so its own two cycles end one cycle after the cycle in which a
held command is carried out. The documents state both rules but not this
case by name. Every offset passed, and the next step's P matched the model
bit for bit at all 17. The following lines are from run PB3.

.. code-block:: text

   failing step alone: irq 979 cycles after its STEP_START
   next step alone: irq 1463 cycles after its STEP_START
   offset  -2: STEP_START taken at edge 977 of the failing step, held; next step's irq 1461 cycles after the failing step's irq, 1463 after its STEP_START
   offset  -1: STEP_START taken at edge 978 of the failing step, held; next step's irq 1462 cycles after the failing step's irq, 1463 after its STEP_START
   offset   0: STEP_START taken at edge 979 of the failing step, not held; next step's irq 1463 cycles after the failing step's irq, 1463 after its STEP_START
   irq offsets: 8 STEP_START headers taken before the failing step's irq, 9 from it on, 1 held past the cycle after the event by their own two cycles
   irq_offsets: 47564 edges
   BENCH PASS

2. NONFINITE through the drain with CHECK on
============================================

Run ``drain_check`` needs a drain that computes a non-finite result, which
the locked cases do not give. Its case (``tests/cases/pivot_check``, written
by ``tests/unit/pivot_check_case.py``) has six steps of n = 8 and m = 2. A
step with H = 0 and R = diag(2⁻¹²⁵, 1) has S = R and leaves about 2¹²⁵ in
element (0, 0) of S⁻¹, and the step after it fails at pivot 1. Since the
Cholesky unit writes no S⁻¹ in a failing step, the drain's K jobs read the
stale S⁻¹, and the generator finds five K elements that overflow. This
depends on the RTL's drain, which the documents leave undefined, so the
bench prints what NONFINITE read there and does not judge it.

The run sets CHECK to 1 and compares NONFINITE only where interface 5
defines it. From the failing step's STEP_START to the host's clear it is
left out, and so is the report of a step started behind the failing one
without a clear. Every other field of STATUS is compared throughout,
including PIVOT, which stays as before the error until the step end. After
each clear, NONFINITE must read 0, and the normal step after each clear
must end with it still 0. The following table lists the steps.

======  ====================================  ====================================
Record  Step                                  NONFINITE compared
======  ====================================  ====================================
0       leaves the large S⁻¹                  yes, 0 at its end
1       fails, STATUS polled every 16 cycles  no, from STEP_START to the clear
        to its end, then PIVOT and
        NONFINITE cleared                     yes, 0 after the clear
2       normal, leaves the large S⁻¹ again    yes, 0 at its end
3       fails, record 4's H and R loaded and  no
        its STEP_START sent during the step
4       normal, held behind record 3, no      no, then 0 after the clear
        clear between them
5       normal, after the clear               yes, 0 at its end
======  ====================================  ====================================

The drain set NONFINITE in both failing steps, so each clear cleared a flag
that was set. The following lines are from run PB3.

.. code-block:: text

   failing step: irq 979 cycles after STEP_START, 57 STATUS reads with the step running, NONFINITE read 1 in 3, first 935 cycles after STEP_START, and 1 at the end
   step after the clear: NONFINITE 0 at its end
   failing step: irq 979 cycles after STEP_START, next STEP_START taken 925 cycles before it, NONFINITE 1 behind it
   held step: irq 1461 cycles after the failing step's irq, PIVOT 1 and NONFINITE 1 in its report
   step after the second clear: NONFINITE 0 at its end
   drain_check: 8771 edges
   BENCH PASS

3. Bad inputs
=============

Run PB4 is ``make pivot-bench-bad``, which runs each bench run in the
simulator on a copy of ``rtl/`` in ``build/checks/pivot_bench`` with one
edit. The first copy ends a step at once after a pivot error
(``end_ready`` of the sequencer ORed with the pivot error), as release
1.1's text read. The second ANDs the ERROR register's clear mask with
``6'b111101``, so that a write no longer clears NONFINITE. Both failed,
with these lines among others:

.. code-block:: text

   BENCH FAIL [irq_offsets, next step alone, edge 2488] P tile (0,0) element (0,0) is xxX00000, model 3f34f7a6
   BENCH FAIL [irq_offsets, STEP_START at offset -8 from the failing step's irq, edge 4947] the next step's irq came 1354 cycles after the failing step's irq, expected 1334
   BENCH FAIL irq_offsets: 12 errors
   PASS bad input end_at_once failed, as expected

   BENCH FAIL [drain_check, clear after the failing step's end, edge 2899] after the clear: error flags 000010, expected 000000
   BENCH FAIL [drain_check, clear after the held step, edge 7176] after the clear: error flags 000010, expected 000000
   BENCH FAIL drain_check: 7 errors
   PASS bad input nonfinite_kept failed, as expected

4. Sign-off runs
================

The bench stands in the top's sign-off configuration as an extra bench.
The sign-off command runs extra benches in its coverage and mutant checks
only. Its bench check runs the design's own bench, so run PB1 does not
exercise the pivot bench, and run PB2 is the one that runs it in
Verilator. The following table gives the runs.

=====  ====================================================  ==========  ===========================
Run    Command                                               Time        Verdict
=====  ====================================================  ==========  ===========================
PB1    ``signoff run -j 4 signoff/kcp_top.toml --only        22.1 s      SIGNOFF PARTIAL, lock,
       lock,design,bench --out build/signoff/bench``                     design and bench passed
PB2    ``signoff run -j 4 signoff/kcp_top.toml --only        13.8 min    SIGNOFF PARTIAL, lock,
       lock,design,coverage,mutants --out                                design, coverage and
       build/signoff/coverage``                                          mutants passed
PB3    ``make pivot-bench`` (the simulator)                  4.4 s       both runs BENCH PASS
PB4    ``make pivot-bench-bad`` (the simulator)              3.6 s       both bad inputs failed
=====  ====================================================  ==========  ===========================

In PB2 the two runs took 1.7 s and 0.35 s of Verilator's wall time with
line coverage, and 2.5 s and 0.5 s in the mutant check's build with no
mutant on, where both passed. The mutant draw is the one of run ET2m, and
the counts did not change:

.. code-block:: text

   PASS  coverage     8 of 8 items passed, 229 s
   PASS  mutants      2 of 2 items passed, 828 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

The verdict of PB2's mutant check reads 27 of 30 and 19 of 20 caught, with
survivors 1, 5, 19 and 106 as before.

5. Not checked
==============

The following points were not checked, or were found by reasoning.

- NONFINITE in a failing step before its pivot error. It is defined there,
  but the error's cycle is not seen at the ports, so the bench leaves
  NONFINITE out from the failing step's STEP_START.
- A clear of NONFINITE taken inside the drain. Interface 5 makes the flag
  undefined until the host clears it, but the lanes' drain results after
  such a clear can set it again, and the documents do not say what it
  reads then. The bench sends its clears after the step end.
- The start of a STEP_START taken in the cycle of the step-end event. The
  bench checks it against both rules of interface 2.5 (section 1), and
  the interface document could state the case once.
- Other failing cases. The offsets were run for one failing step (pivot 1,
  n = 8, m = 2) and the drain with CHECK on for one case. Pivot errors at
  other pivots and sizes stay with the top testbench's ``pivot_end`` and
  the pivots run.
- The step end of specification 4.4, three cycles after the last result
  write, is not seen at the ports. The top power bench checks it on its own
  steps (row R6-1), and this bench checks only the timing at the ports.
- Netlists. The sign-off runs extra benches on the RTL alone, and the
  pivot bench was not run on a synthesized or routed netlist.
