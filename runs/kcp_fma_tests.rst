.. ---------------------------------------------------------------------------
.. kcp_fma_tests.rst : runs FT1 to FT3, the multiply-add's sticky tests
.. ---------------------------------------------------------------------------

==================================================
Runs FT1 to FT3: the multiply-add's sticky tests
==================================================

Release 1.3 keeps bits 73:42 of the coarse normalized magnitude and one
sticky bit in stage 4 of the multiply-add, where the sticky bit is the OR
of bits 41:0 and ``c_lost``. Review row R7-2 showed that no sign-off bench
sees ``c_lost``. A copy of the RTL without ``stage3_c_lost`` in
``stage4_sticky`` passed the lane's bench check and the lane testbench,
and the FMA vector test, which fails 216 operations on that copy, was run
by neither make check nor the sign-off. The lane testbench now has six
sticky jobs, and make check runs the FMA vector test. The RTL is unchanged.

1. Sticky jobs
==============

Each sticky job has one k step and an initial tile in every column. Column
0 of the x tile holds the four row operands and the other x words are zeros
or subnormals, so the result of every element is its first multiply-add,
with the element's initial word as the addend. The generator chooses that
word for each element so that the bits the rounding keeps stop exactly half
way to the next result, below an even significand, and only one sticky
input breaks the tie. It checks each operation against the reference model
and against the bits it was made for. The following table lists the jobs.

=====  ====  ======================================  ==========  ===============================
Slot   x     Operands and addends                    Operations  Decided by
=====  ====  ======================================  ==========  ===============================
150    +     products of 1.5 that are exact ties;    32          addend bits below the window
             addends of the product's sign wholly
             below the window, up to 80 bits down
154    −     as slot 150                             32          addend bits below the window
158    +     significands below √2, so every         32          addend bits below the window
             product is below 2; addends partly in
             the window, adding or subtracting
162    −     as slot 158                             32          addend bits below the window
166    +     random normal operands; addends that    32          coarse magnitude bits 41:0
             leave the tie with bits set only in
             coarse bits 41:0
170    −     as slot 166                             32          coarse magnitude bits 41:0
=====  ====  ======================================  ==========  ===============================

The x column gives the sign of the job's negate bit. Of the 128 operations
decided by lost addend bits, 64 have the addend wholly below the window (an
alignment shift of 74 or more, all additions) and 64 partly in it (a shift
of 51 to 73, 35 additions and 29 subtractions). The products of slots 150
and 154 are ties themselves, so only an added addend can break them, since
a subtracted one leaves the window one unit below the tie, which rounds the
same way. Of the 64 operations decided by coarse bits
41:0, 33 add and 31 subtract, 30 have coarse bit 41 set and 23 only the
window's bit 0. The jobs stand before the job with early operands, and the
earlier records of ``lane_vectors.hex`` are unchanged. Their random
numbers come from a stream of their own, seeded from the generator's seed.

2. FMA vector test in make check
================================

``make fma-bench`` runs the FMA vector test (27,373 vectors of
``tests/cases/fma/fma_vectors.hex``) and the lane testbench on ``rtl/``
in the simulator. It is an item of make check's source job, beside the
multiply-add proof. ``make fma-bench-bad`` writes a copy of ``rtl/`` to
``build/checks/fma_bench/c_lost`` with ``|| stage3_c_lost`` removed from
``stage4_sticky`` and runs both benches on it. It passes only when each
bench fails and prints its named line.

3. Results
==========

Run FT1 passed both benches, and run FT2 failed both on the copy, the lane
testbench in the four jobs of slots 150 to 162. The following lines are
from runs FT1 and FT2.

.. code-block:: text

   27373 vectors from tests/cases/fma/fma_vectors.hex
   27374 passed, 0 failed
   PASS FMA vector test
   43 passed, 0 failed
   PASS lane testbench

   FAIL a c31996df b 39c00000 c 92be7c80: got bd66624e, expected bd66624f
   27158 passed, 216 failed
   PASS bad input c_lost failed kcp_fma_tb, as expected
   job 26 (record 35): column 0 element (0, 0) is bbfbc83c, expected bbfbc83d at cycle 4334
   39 passed, 4 failed
   PASS bad input c_lost failed kcp_lane_tb, as expected

Run FT3 ran the lane's lock, design, coverage and mutant checks, whose
coverage and mutant checks run the lane testbench in Verilator. The
following lines are from its report.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 218 s
           note: survivor 21 (all): rtl/kcp_fma.sv:117: 'product_zero && zero_c' stuck at 1, in the logic of g_column[1].u_column.u_fma.zero_sign
   SIGNOFF PARTIAL kcp_lane (not signed off): 4 passed; not run: bench, gatesim, ...

   branches pass 97.321 % (at least 90), 109 of 112 covered
   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The following table gives the runs.

=====  ====================================================  ==========  ===========================
Run    Command                                               Time        Verdict
=====  ====================================================  ==========  ===========================
FT1    ``make LEVEL=kcp_lane fma-bench`` (the simulator)     2.2 s       both benches passed
FT2    ``make fma-bench-bad`` (the simulator)                2.1 s       both benches failed on the
                                                                         copy, as expected
FT3    ``signoff run -j 4 signoff/kcp_lane.toml --only       3.7 min     SIGNOFF PARTIAL, lock,
       lock,design,coverage,mutants --out                                design, coverage and
       build/signoff/fmatest``                                           mutants passed
=====  ====================================================  ==========  ===========================

The following table compares the lane testbench before and after the
sticky jobs. The before column of the two planted copies and of the run
time comes from probes in a scratch folder, the earlier vectors through
the simulator and through FT3's coverage build of the bench. The coverage
before is run L9's, and the mutant counts are those of the review's lane
mutant check on the release 1.3 RTL (design review, section 2).

=========================================  ======================  ======================
Figure                                     Before                  After (FT1 to FT3)
=========================================  ======================  ======================
Checks of the lane testbench               37                      43
Copy without ``c_lost`` in the sticky      37 passed               39 passed, 4 failed
Copy without bit 41 in the sticky          37 passed               41 passed, 2 failed
Simulated time, Verilator                  53 us                   56 us
Wall time, Verilator with coverage         0.22 s                  0.23 s
Lines and branches covered                 100%, 97.3%             100%, 97.3%
Mutants caught, all and control            29 of 30, 20 of 20      29 of 30, 20 of 20
FMA vector test in make check              no                      yes
=========================================  ======================  ======================

The copy without bit 41 is the bad input of the multiply-add proof. Its
two failing jobs are those of slots 166 and 170, and the copy without
``c_lost`` passes them.

4. Not checked
==============

The following points were not checked, or were found by reasoning.

- make check was not run as a whole. FT1 is its item ``fma-bench`` as the
  check script calls it, and FT3 covers its item ``signoff-source`` for the
  lane without the bench check, which runs the top testbench alone.
- ``make fma-bench`` was not seen to fail by itself. Its bad input runs the
  same benches on the copy with the verdict reversed.
- The generator finds the window's bit 0 and the coarse bits 41:0 from the
  RTL's structure (the product's last bit at bit 0, and a byte-wise leading
  shift). A change of that structure would leave the checks of the
  generator true on exact arithmetic but no longer aimed at the sticky.
- The sticky jobs avoid flushed, overflowing and special results, and they
  were generated at one, two and three columns but run at two only.
- The Cholesky unit's multiply-add is the same module, tested alone by the
  FMA vector test. The top's benches did not change, and the top's coverage
  and mutant checks were not run again.
- The mutant draw puts no mutant on the sticky bit, so FT3's counts do not
  show the new jobs. FT2 does.
- The sign-off runs extra benches on the RTL alone, and the sticky jobs
  were not run on a synthesized or routed netlist.
