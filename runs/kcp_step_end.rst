.. ---------------------------------------------------------------------------
.. kcp_step_end.rst : runs B2, B3, EP1 and ET2, the step end after a pivot error
.. ---------------------------------------------------------------------------

==========================================================
Runs B2, B3, EP1 and ET2: the step end after a pivot error
==========================================================

Review row R5-2 read release 1.1's interface document (section 5) as ending
a step with a pivot error at once, while the lanes' phase 6 jobs run on. A
STEP_START behind such a step would then start at once, and the old jobs'
K writes would set the new step's K ready bits before its own phase 6
wrote K. Release 1.2 first tested this on the RTL and the routed netlist of
release 1.1, then corrected the documents, and carried the tests as an ECO
whose patches change the model and the benches and leave the RTL as it is.

1. Release 1.1
==============

A probe in a scratch copy of the testbench, outside the repository, printed
the sequencer's pivot error, tile writes and step end during the pivots
run. In record 0 (n = 8, m = 1) the pivot error came at edge 1037, the four
K tiles were written from edge 1137 to 1177 and the step ended at edge
1179. The sequencer's step end (``end_ready``) already waits, after a pivot
error, for every issued result tile to be written and for every lane, fetch
engine and the Cholesky unit to be idle. A STEP_START sent behind the
failing step at 0, 780, 850, 900 and 950 cycles after its own was held
until the failing step's ``irq``, one sent at 1000 cycles, after that
``irq``, started at once, and the next step's P matched the model in every
case, on the RTL and, at 0 and 850 cycles, on T9's routed netlist. The fault was in the documents:
interface 5 ended the step at once, and specification 4.4 named an end that
a step with a pivot error never meets.

2. New cases on release 1.1
===========================

The ECO's test patch adds one run to the top testbench, ``pivot_end``,
which runs the pivots run of release 1.1 and three new tests in turn, each
from a reset, so that the bench keeps its twelve runs. Its cases are written
by new functions of the case generator, which writes every earlier case
file unchanged. The following table lists the three tests.

===============  ============================================================
Test             Content
===============  ============================================================
``pivot_drain``  a step that fails at pivot 1 (n = 8, m = 2), then a STEP_START
                 right behind it and at 0, 16, ..., 208 cycles after the
                 cycle model's error cycle; every next step is read back
                 against the model, with STATUS, and the offsets must span the
                 failing step's ``irq``
``pivot_reset``  the same failing step, with ``rst_n`` low for 8 edges at 48,
                 96, 144 and 168 cycles after the model's error cycle, a NOP
                 at the first edge that the interface allows, the reset
                 values, and a whole step against the model
``pivot_wait``   the host's wait for ``irq`` after a pivot error, then STATUS
                 polled through a drain, with a clear of PIVOT taken in it
===============  ============================================================

Run B2 is ``pivot_end`` and the extended power bench in the simulator on
the RTL of release 1.1 (the patched copy of the tests, ``rtl/`` as it is),
and run B3 the same on T9's routed netlists of both levels. Every new check
passed on both, so release 1.1 has no failing line. The following lines
are from B2, and B3 printed the same for ``pivot_end``.

.. code-block:: text

   pivots: 0 errors after 12560 edges
   pivot error step: model error cycle 799, model 938 cycles, measured 979 cycles
   next step alone: model 1415 cycles, measured 1463 cycles
   STEP_START right behind a pivot error: accepted at edge 3 of the failing step, 976 before its irq; steps 979 and 2437 cycles
   STEP_START 176 cycles after the model's error cycle: accepted at edge 975 of the failing step, 4 before its irq; steps 979 and 1465 cycles
   STEP_START 192 cycles after the model's error cycle: accepted at edge 991 of the failing step, 12 after its irq; steps 979 and 1463 cycles
   pivot drain: 13 STEP_START headers accepted before the failing step's irq, 2 after; held step ends 1461 cycles after that irq
   reset 48 cycles after the model's error cycle: NOP accepted at edge 4 after rst_n rose
   running bit after a pivot error: clear of PIVOT taken 820 cycles after STEP_START, 159 before irq
   pivot_end: 74098 edges
   BENCH PASS

   pivot step: STEP_START at cycle 4193, error at cycle 5361, irq at cycle 5569, cycle word 1375
   power: R6 554736 gate cycles in top idle checked, 0 high, 0 lane cycles not idle
   power: R5-6 lane kcp_top_power_tb.dut.u_lane0, 2488 cycles with no input for 256 checked, 1349 of them busy, 0 gate cycles high
   power: R5-7 45 Cholesky gates, 2263 cycles before the S ready bits and 556 from 16 after the last S inverse write checked, 0 gate cycles high
   power: R5-7 191 cycles from 16 after 1 pivot errors to the step end checked
   power: R6-1 3 step ends, cycles from the last result write to the step-end event: 3 3 3
   BENCH PASS

The power bench probes the clock-gate wrapper and the sequencer of the RTL.
On the routed netlist, which keeps neither, it found no gate and failed its
gate rows (``POWER FAIL no clock gate found``), so its rows stand on the
RTL alone, as the sign-off runs the extra bench only there. Its step-level
lines on the netlist equal those of B2.

The cases were also run on a scratch copy of the RTL, outside the
repository, whose sequencer ends a step at once after a pivot error, as
release 1.1's text read. Release 1.1's pivots run passed on it, so no run
of release 1.1 could have seen the fault. The new runs failed:

.. code-block:: text

   pivots: 0 errors after 11587 edges
   BENCH FAIL [pivot_drain, pivot error, next step after its irq, edge 14077] pivot error, next step after its irq: P tile (0,0) element (0,0) is 3f348c03, model 3f34f7a6
   BENCH FAIL [pivot_drain, STEP_START 48 cycles after the model's error cycle, edge 26059] the next step took 1345 cycles after the failing step's irq, and 1338 alone
   BENCH FAIL pivot_drain: 12 errors

   power: R6 554736 gate cycles in top idle checked, 2164 high, 504 lane cycles not idle
   POWER FAIL R6-1 step end 2 came 402 cycles after the last result write
   BENCH FAIL

Each new check was also seen to fail on a bad input of its own: wrong
model figures in the cycle files, a wrong P word, expectations of the end
that are one cycle off, a probe forced high for one cycle and windows set
wrong, each in a scratch copy. None of the checks of release 1.1 asserted
the old step end, so none was changed. The test patch removes no line. The
power bench patch removes none of its checks, and changes only the
alignment of two constants and the generator's description of its output.

3. Cycle model
==============

The cycle model gains a step that fails at a given pivot. From the cycle in
which that pivot is checked it issues no job and its fetch stops waiting
for ready bits, and the step ends once the issued jobs have written their
last results, with the usual delay to ``irq``. The model's Cholesky unit now
reads all 36 elements of S, as the unit does (specification, section 6.1),
which moves its count for m below 8 (n = 8, m = 1 from 1,380 to 1,415
cycles, against 1,463 measured) and leaves the count at n = 24 and m = 8
(5,063 cycles) unchanged. The model runs 36 to 41 cycles early against the
RTL in these cases, which is why ``pivot_drain`` checks that its offsets
span the failing step's ``irq``. The self-test ``cycle_model_pivot`` checks
every pivot at n/m = 24/8, 12/4 and 8/2.

4. ECO stage
============

Run EP1 is the ECO stage on T9's routed top. Synthesis of the patched RTL,
which equals the frozen RTL, gave the frozen netlist again, and the plan
found no changed endpoint:

.. code-block:: text

   registers and macros, frozen             6454
   registers and macros, patched            6454
   changed endpoints                           0
   proofs, equal                            2468
   proofs, undecided                           0

The stage changed no cell and no wire. A first trial routed the layout once
more, as the stage did for any change, and that pass alone rewrote the
wires of a few nets that nothing had touched (T9's DEF and the trial's
differed at line 774,254). The stage now starts no router pass when no net
changed, and the ECO top's DEF then equals T9's byte for byte. The stage
took 13 s.

.. code-block:: text

   placed cells at the start               37419
   cells added                                 0
   cells resized                               0
   cells moved                                 0
   moved and resized                           0
   limit, 2% of placed cells                 748
   nets rerouted                               0
   router violations                           0

The lane has no ECO stage. The patches change no file of the lane's RTL
(``make eco-lane-check``), and the lane's routed DEF equals L8's byte for
byte, so L8's sign-off stands for all four instances.

5. Sign-off of the ECO top
==========================

Run ET2 is the whole sign-off of the ECO top on the build, with its own
configuration and the patched benches. Every check of the layout passed
with T9's figures (setup +0.122 ns, hold +0.096 ns, 201.82 mW), and the
bench passed its twelve runs on the RTL and both netlists. Four checks
failed:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 8 s
           error run: frozen.start is the final layout itself
   ERROR mutants      0 of 1 items passed, 879 s
           error run: with no mutant on, run case=top_power.hex of kcp_top_power_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: pivot step: STEP_START at cycle 4193, error at cycle -1, irq at cycle 5569, cycle word 1375
   ERROR goals        4 of 5 items passed, 0 s
           error eco_moved_and_resized_share: this run measured no figure cells_moved
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kcp_top_eco: run once with --record, and commit it
   SIGNOFF FAIL kcp_top_eco (not signed off): 28 passed; failed: mutants, frozen, goals, record

The mutant check builds the power bench on the RTL as it reads it, in which
the probes that bind to the sequencer find no module. The bench's new
check of the pivot error's cycle then failed with no mutant on, while the
rows that read those probes print that they were not checked. The check
now runs only where the sequencer probe is found, as the rows do, and the
status after the step still holds PIVOT in every build. Run ET2m, the
mutant check alone after that change, passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 735 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

The draw is T9's, with 27 of 30 and 19 of 20 caught, and the survivors are
1, 5, 19 and 106 again. By the top testbench alone the draw of all rose from
25 to 26 of 30.

The frozen check compares the final layout with its start, and it stops
when the two are one layout, which is what an ECO that changes nothing
gives. Its goal, the share of moved and resized cells, reads the figures of
that check. Both stand in the pending list as rows of the sign-off command
(``kcp_top_eco:frozen`` and ``kcp_top_eco:goals:eco_moved_and_resized_share``),
and ``make eco-layout-check`` stands in for them: the stage's own count of
0 moved or resized cells against its limit of 748, the die and the 108 pins
of the ECO top against T9's, and the note that the two DEF files are equal
byte for byte. The record check asks for a run with ``--record``, which the
release run makes.

6. Test command
===============

``make check`` now runs the source checks of both levels, those of the ECO
build and the layout chain of the lane, the top and the top's ECO as three
jobs side by side. A clean clone of d33d3af ran ``.ci/run`` with an empty
HOME. It ended ``check: 22 passed, 0 failed`` after 32.3 minutes, against
45.7 minutes for the 16 items of release 1.1. The layout chain set the
time: the top's flow took 1,585 s beside the source jobs, against 1,469 s
alone in release 1.1, and the ECO items after it took 131 s. Its routed
DEF files of the lane, the top and the ECO top equal those of L8 and T9
byte for byte. The lane's lock check of that trial found no locked limits
beside the clone, which was set up after that check had run, and the
top's compared them. A second trial, on a clean clone of 0eed96d with the
locked limits beside it from the start, ended ``check: 22 passed, 0
failed`` after 28.9 minutes, with both lock checks comparing.
