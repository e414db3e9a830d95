.. ---------------------------------------------------------------------------
.. kcp_mutants.rst : surviving mutants of runs L4 and T5
.. ---------------------------------------------------------------------------

==============================
Surviving mutants of L4 and T5
==============================

The whole sign-off runs L4 (lane) and T5 (top) passed their mutant bars with
survivors. The sign-off command draws the same mutants from the same RTL
with its fixed seed, so each survivor was read in the RTL, given a test
where the specification fixes an outcome that the mutant changes, or else
given the argument below for why no test at the ports can see it. The mutant
check was then run again with ``signoff run CONFIG --only mutants -j 4``, and
the bench check with ``--only bench``, on commit 7f8433d with the test
changes of this record.

1. Survivors before
===================

The following table lists the survivors of L4 and T5, as the mutant check
printed them.

====  =====  ========  ===============================  ==================================================================
Id    Run    Draw      Place                            Mutation
====  =====  ========  ===============================  ==================================================================
18    L4     all       ``rtl/kcp_fma.sv:117``           ``product_zero && zero_c`` stuck at 1 in ``zero_sign`` (column 1)
26    L4     all       ``rtl/kcp_lane.sv:552``          ``reset_n`` inverted as the condition of ``sts_busy <= 1'b0``
90    L4     control   ``rtl/kcp_lane_buffer.sv:43``    ``!rst_n`` stuck at 0 in the word gate enables of column 0's Y
91    L4     control   ``rtl/kcp_lane_column.sv:111``   ``!rst_n`` inverted in ``issue | busy | !rst_n`` (column 1)
100   L4     control   ``rtl/kcp_lane_column.sv:105``   ``busy`` of column 0 stuck at 1, which reaches only its pipe gate
6     T5     all       ``rtl/kcp_cholesky.sv:352``      ``issue_dst[WRITEBACK - 1] == read_index[p]`` stuck at 0 for p = 2
14    T5     all       ``rtl/kcp_top.sv:196``           bit 2 of the ``lane_busy`` capture stuck at 0
19    T5     all       ``rtl/kcp_chol_program.sv:13``   bit 2 of ``PROGRAM_LENGTH - 1`` inverted, so ``last`` is at 452
====  =====  ========  ===============================  ==================================================================

The port p of survivor 6 and the reach of survivor 100 were read from the
mutated netlists of the check. In the lane's netlist ``sts_busy`` takes its
own reduction of both columns' valid lines, so survivor 100 changes only the
enable of column 0's pipe gate. The command's per-mutant proofs replaced
none of them. ``proof18.log`` reached its frame limit, the logs of 6, 14 and
19 end without a verdict, and those of 26, 90, 91 and 100 report a
difference from a zero start with free inputs.

2. Tests added
==============

2.1 Busy status of the lane
---------------------------

Survivor 26 holds ``sts_busy`` low after reset. The interface document
(section 7.1) has ``sts_busy`` high while a job is queued, computing or
writing back, so the lane unit testbench now checks it in every cycle from
the cycle in which ``cmd_ready`` falls after a JOB until that job's
``sts_done`` pulse, and in every cycle with a result beat. The check starts
one cycle after the registered ``sts_busy`` can rise. Moving it one cycle
earlier still passed on the RTL, so it has one cycle of margin.

The top cannot see this mutant, for the reason given in section 3.5, and the
lane's sign-off bench is the top testbench. The unit testbench therefore got
what a sign-off bench needs: its vectors as a generated case file
(``tests/cases/lane/lane_vectors.hex``, written by ``tests/unit/lane_vectors.py``),
a verdict line, a watchdog and no parameter override. Its reset test no
longer uses a blocking fork join, which failed to compile in the sign-off's
bench build. A configuration outside the repository
that includes ``signoff/kcp_lane.toml`` and adds the testbench as an extra
bench (plusargs ``+vectors=tests/cases/lane/lane_vectors.hex``) caught
mutant 26 in the lane's mutant check:

.. code-block:: text

   26,all,caught,kcp_lane_tb.vectors=lane_vectors.hex,"rtl/kcp_lane.sv:552: reset_n inverted in 'sts_busy <= 1'b0;', in the logic of sts_busy"

2.2 Run ``limits`` of the top testbench
---------------------------------------

The new run ``+test=limits +watchdog=200000`` reads the case file
``limits.hex`` (eight steps of four states and one measurement, from
``tests/gen_cases.py``). It closes the test gaps that the coverage of T5
showed in the packet interface, as the following table gives.

=================================================  ==============================================================
Case                                               Outcome checked
=================================================  ==============================================================
LANE_CONFIG of CHECK, then STEP_START at once      the step runs with the new CHECK (NONFINITE set, then not)
Last TILE_LOAD word of P, then STEP_START at once  the step reads the P just loaded
STEP_START without TLAST, no step running          LONG and its event, the step, its cycle word, tail discarded
READBACK without TLAST during a step               waits for the end, reads the new P, LONG, tail discarded
READBACK without TLAST, no step running            17-word response, LONG, tail discarded
STEP_START without TLAST behind a running step     waits, then starts, tail discarded, its cycle word
66,000 idle cycles after a step                    cycle word still the last step's, next step counted afresh
=================================================  ==============================================================

Each tail word is a STATUS header with unlisted bits set, so a tail word that
is not discarded comes back as a response that no request asked for. Each new
check was seen to fail on a hand-mutated copy of the RTL outside the
repository, built without assertions as the mutant check builds it:

.. code-block:: text

   tail kept after STEP_START:  BENCH FAIL [limits, STEP_START without TLAST, edge 3913] a response came that no request asked for
   tail kept after READBACK:    BENCH FAIL [limits, READBACK without TLAST during a step, edge 6338] a response came that no request asked for
   cycle word loaded at 65534:  BENCH FAIL [limits, long idle, edge 74853] cycle word 65535 after a long idle, expected the last step's 2296

With these runs the top's branch coverage rose from 1,159 to 1,164 of 1,167
(``build/signoff/kcp_top.cov1``). Lines 423, 426, 490, 645 and 646 of
``rtl/kcp_packet.sv`` are now reached. The run takes 3.4 s of the bench's
time.

3. Equivalence arguments
========================

3.1 Survivor 18, sign of an exact zero
--------------------------------------

1. ``zero_sign`` reaches ``out_result`` only through ``stage5_zero_sign``, in
   the branch where the result is neither invalid nor infinite and
   ``stage5_zero`` is set. Every stage moves it with the magnitude of the
   same operation.
2. The mutant differs from the RTL only where ``product_sign`` and
   ``sign_c`` are both 1 and the product and c are not both zero.
3. With equal signs ``subtract`` is 0, so stage 3 forms the magnitude as the
   sum of the product and the aligned addend.
4. A nonzero product has both hidden bits and lies exactly in bits 47:0, so
   it is at least 2^46. A zero product sets the shift to 0, and a nonzero c
   then stands at bits 73:50. The sum stays below 2^74, so no bit is lost.
5. The magnitude is therefore nonzero, ``stage5_zero`` is 0 and the zero
   branch is not taken. The output is equal in every cycle for every input.

3.2 Survivor 90, reset load of Y words
--------------------------------------

1. The word registers of ``kcp_lane_buffer`` have no reset. The ``!rst_n``
   term only loads the operand data that is present during reset.
2. A Y word reaches a result only as the ``b`` operand of a valid
   multiply-add, which reads the buffer set of the k step being issued.
3. Issue of a k step starts after its ``opd_s_last`` beat, and the interface
   document (section 7.3) sends every element of the step's tiles before that
   beat. Column 0 is used by every job, so all 16 words of its Y tile are
   loaded in every k step.
4. Every word read was therefore loaded since reset, and the value it held
   in reset never reaches a port. The mutant can be seen only with operand
   beats that break section 7.3, which the top never sends.

3.3 Survivors 91 and 100, pipe gate of a column
-----------------------------------------------

1. The pipe gate clocks only the operand registers and the multiply-add's
   stages. ``valid_line`` runs on the ungated clock, and the multiply-add's
   own valid output feeds only an assertion.
2. An operation issued in cycle t loads its operands at the edge ending t,
   and its result is on ``fma_result`` in cycle t + 7, when
   ``valid_line[6]`` is high. In the RTL the gate is open at each of the
   edges ending t to t + 6, since ``issue`` or ``busy`` is high.
3. Both mutants open the gate at more edges outside reset, and 91 no longer
   forces it open in reset. The stages have no feedback, so the value in
   cycle t + 7 is the same function of the operands of cycle t whatever the
   stages held before.
4. Outside a valid cycle ``fma_result`` is taken only by the tiles' reset
   loads. An accumulator word is read only after it is written in the same
   job, because the first pass of a job takes I or +0, and every result word
   is written before its tile drains. Neither reset value reaches a port.

3.4 Survivor 6, forwarding into port c
--------------------------------------

1. ``near_match[2]`` replaces port c of an operation at program address B
   with the result of the operation issued six cycles before. In RUN the
   program counter advances by one every cycle without a stall, so that is
   the operation at address B − 6.
2. Port c is read only by a multiply-add, and it matters only where the
   operation at B − 6 is also a multiply-add whose destination is the
   register that B reads on port c.
3. The program in ``rtl/kcp_chol_program.sv`` is a constant. Of its 400
   multiply-adds, none reads on port c the destination of the multiply-add
   six addresses earlier. Ports a and b have 30 and 45 such reads, and the
   seed and output port 9, so their forwarding is needed.
4. ``near_match[2]`` is therefore never used, and the mutant changes no
   register that a port depends on.

3.5 Survivor 14, the top's lane busy capture
--------------------------------------------

1. ``lane_busy`` is read only by ``lanes_quiet`` in the sequencer, which also
   requires ``lane_tiles`` and ``job_valid`` of every lane to be zero.
2. A job issued in cycle j is counted in ``lane_tiles`` from cycle j + 1,
   while ``lane_busy`` can first rise in cycle j + 4, after the command
   register, the lane's input register, ``sts_busy`` and the capture.
3. The last beat of a lane's tile leaves the lane in cycle L. ``sts_busy``
   falls after L + 1 and ``lane_busy`` after L + 2, while the tile's count
   leaves ``lane_tiles`` only at the end of L + 3, after its SRAM write.
4. Every term of ``sts_busy`` belongs to a job that the lane holds, so
   ``lane_busy`` is never high while the lane's count is zero, and the step
   ends in the same cycle with and without the mutant. The lane ports are
   upstream of the capture and do not change.

The same argument shows that no test at the top's ports can see survivor 26,
which is why its test is in the lane unit testbench.

3.6 Survivor 19, last program address
-------------------------------------

1. The program holds addresses 0 to 448. The mutant asserts ``last`` at 452,
   so RUN fetches four more addresses, whose micro-op is the default zero
   (no multiply-add, seed or output).
2. In the RTL the state is FINISH from the cycle after address 448, with the
   program counter held at 449, whose micro-op is zero too. The read
   registers get the same zero fields in both, and no operation issues.
3. The last output word, at address 448, is pushed two cycles after its
   fetch P, popped at P + 3 at the earliest, granted at P + 4 and reported by
   ``chol_rdy_set`` at P + 6, which is when ``finished`` can first be high.
4. The mutant enters FINISH at P + 5, before that, and both leave FINISH at
   the same ``finished`` pulse. A pivot error moves both to ABORT in the same
   cycle. Only the program counter's idle value differs (449 against 453),
   and it is cleared at the next ``chol_start``.

4. Counts after
===============

The following table gives the mutant counts before and after, with the run
folders under ``build/signoff/``.

=====================  ===========  ================  =========================  ===================
Level and draw         Before       After             Run folder                 Survivors after
=====================  ===========  ================  =========================  ===================
lane, all              28 of 30     28 of 30          ``kcp_lane.mut1``          18, 26
lane, control          17 of 20     17 of 20          ``kcp_lane.mut1``          90, 91, 100
lane, all, unit bench  n/a          29 of 30          ``kcp_lane.mut2``          18
lane, control, unit    n/a          17 of 20          ``kcp_lane.mut2``          90, 91, 100
top, all               27 of 30     27 of 30          ``kcp_top.mut1``           6, 14, 19
top, control           20 of 20     20 of 20          ``kcp_top.mut1``           none
=====================  ===========  ================  =========================  ===================

The check's own lines for the three runs:

.. code-block:: text

   kcp_lane.mut1  PASS  mutants  2 of 2 items passed, 174 s   93.333 %, 28 of 30;  85 %, 17 of 20
   kcp_lane.mut2  PASS  mutants  2 of 2 items passed, 188 s   96.667 %, 29 of 30;  85 %, 17 of 20
                  note: all: 93.3% by the design's own bench alone, which is what binds at a release
   kcp_top.mut1   PASS  mutants  2 of 2 items passed, 518 s   90 %, 27 of 30;      100 %, 20 of 20

Both bench checks passed with the new run (``kcp_top.bench1`` and
``kcp_lane.bench1``, 14 of 14 items, 21 s each, ``bench_step_cycles=5091``).

5. Open items
=============

Survivor 26 is caught only with the lane unit testbench as an extra bench,
and the lane's sign-off configuration has no such bench yet. Until it has,
the lane's check reports 26 as a survivor, and the sign-off command does not
count an extra bench at a release in any case. The unit testbench is not run
by CI.

Survivors 18, 90, 91, 100, 6, 14 and 19 stay as survivors of the check with
the arguments above. The arguments were worked through by reading the RTL and
the mutated netlists, and for survivor 6 by a scan of the program's fields;
no proof of them was run. Survivor 90 is equivalent only under the operand
rule of the interface document (section 7.3).

Three weaknesses were found by probes on hand-mutated copies of the RTL, and
no test of the bench can see them:

- A STEP_START that ignores the five-cycle quiet time after a lane
  configuration changed no outcome of any run, because the sequencer waits
  seven cycles after a step starts before its first job.
- A STEP_START that does not wait for the last load word's grant changed no
  outcome, because the step's first read of P comes at least seven cycles
  after its start, later than that word's SRAM write.
- The cycle word's saturated value of 65,535 cannot be reached, because a
  step waits for at most one running step. The run ``limits`` checks only
  that the counters saturating during an idle period change nothing.

6. Release 1.1
==============

The whole sign-off runs L7 (lane) and T7 (top) drew their mutants from the
RTL of release 1.1, and the release runs L8 and T9 drew the same mutants
with the benches of the release commit. The following table gives the rates, with every bench
of the level and by the top-level testbench alone.

=====  ==========================  ==========================  ====================
Run    All, every bench            Control, every bench        Testbench alone
=====  ==========================  ==========================  ====================
L7     29 of 30 (96.7%)            20 of 20 (100%)             90.0%, 75.0%
T7     27 of 30 (90.0%)            18 of 20 (90.0%)            83.3%, 90.0%
L8     29 of 30 (96.7%)            20 of 20 (100%)             90.0%, 75.0%
T9     27 of 30 (90.0%)            19 of 20 (95.0%)            83.3%, 90.0%
=====  ==========================  ==========================  ====================

The lane's survivors of release 1.0 that held a gate enable high (90, 91 and
100 there) are killed by the clock gate checks of the lane testbench, which
fail where an enable stays high in an idle stretch. A mutant that kept the
root gate open while an operand buffer was full was killed once the
testbench loaded a k step 40 quiet cycles before its JOB. The lane's one
survivor is survivor 18 of section 3.1 again (column 1's ``zero_sign``),
drawn as mutant 21. A miter of the multiply-add against that mutant, in a
folder outside the repository, held from cycle 7 on under abc pdr and under
k-induction at depth 9 with smtbmc and z3, and the same miter with the
addend's sign dropped failed at step 7. The top's survivors are its
release 1.0 survivors 6 and 19 (sections 3.2 and 3.4, drawn as 5 and 19),
mutant 1 (the reset term of a lane's ``job_end``), and in the control draw
mutants 94 (a lane's non-finite flag of the south half stuck at 0) and 106
(a lane's ``next_set`` inverted in the root gate's activity term). These
three arise in the lanes' RTL, which the top's draw takes with the top's
benches alone, and section 7 gives their analysis.

7. Survivors 1, 94 and 106 of T7
=================================

Three survivors of T7 arise in the lanes' RTL and were left unanalysed in
section 6. Each was read in the RTL and against the interface document.
Mutant 94 changes an outcome that the interface document fixes, so it got a
case in the top power bench. Mutants 1 and 106 change no output of the top,
for the reasons given in sections 7.2 and 7.3. The mutation applies to the
named lane instance only.

The following table lists the three survivors, as the mutant check printed
them, with the verdict of this section.

====  =======  ========================  ==============================================================  ===========================
Id    Draw     Place                     Mutation                                                        Verdict
====  =======  ========================  ==============================================================  ===========================
1     all      ``rtl/kcp_lane.sv:742``   ``reset_n`` of ``u_lane3`` stuck at 0 in the logic of           no test at the top's ports
                                         ``job_end``                                                     can see it (7.2)
94    control  ``rtl/kcp_lane.sv:671``   ``&beat_south[30:23]`` of ``u_lane2`` stuck at 0 in             killed by the power bench's
                                         ``beat_nonfinite``                                              second step (7.1)
106   control  ``rtl/kcp_lane.sv:792``   ``next_set`` of ``u_lane3`` inverted in ``start_ready``         no test at the top's ports
                                                                                                         can see it (7.3)
====  =======  ========================  ==============================================================  ===========================

7.1 Non-finite test of the south half
-------------------------------------

Survivor 94 drops the south half from the non-finite test of lane 2. A beat
whose only infinite or NaN element is on the south half then pulses no
``sts_error``, and the NONFINITE flag (interface document, section 5) stays
clear. Since the mutant survived both benches, no run of them checks the
flag after a step whose only non-finite lane result leaves lane 2 on a south
half.

The top power bench now runs a second step after its readback, with n = 8
and m = 5. It reloads H and R, and R holds +infinity at its padding diagonal
element (6, 6). The padding of R reaches only the padding of S (interface
document, section 2.2), so element (2, 2) of S tile (1, 1) is the only
non-finite lane result of the step. It is in an even row and leaves on the
south half of its beat, beside a zero on the north half. The generator
checks with the model that the step has no pivot error and that no other
lane result is infinite or NaN. The bench reads STATUS after the step and
expects NONFINITE as the only error flag. The case file was written again
with ``python3 tests/unit/top_power_case.py tests/cases/top_power/top_power.hex``,
and its first 276 lines, which hold the first step, are unchanged.

With these inputs the sequencer gives S tile (1, 1) to lane 2. The case
does not check this itself. An infinite element in S tile (0, 1) of the
same step, and in S tile (0, 0) of steps with m = 1 and m = 2, was tried
first. The mutant passed those cases, so another lane computed those tiles.

The kill was shown on a scratch copy of the RTL outside the repository. A
parameter of ``kcp_lane`` selects the mutation, and only ``u_lane2`` gets
it, so the other three lanes stay as in the RTL. The bench was built with
the sign-off's Verilator options (without assertions) and run with its
plusargs, and it was also run in the simulator with the same files. Both
gave the following lines.

.. code-block:: text

   RTL:          step of 1465 cycles
                 BENCH PASS
   mutant 94:    FAIL: error flags 00 after the step with a non-finite S element, expected 02 at cycle 3587
                 BENCH FAIL

The same build with mutant 1 or mutant 106 on ``u_lane3`` passed, as
sections 7.2 and 7.3 predict. The following table gives the power bench's
run on the RTL before and after the change, in a build with the sign-off's
options, from two runs of each.

=================  ==============  ======  ==============
Case               Simulated time  Cycles  Wall time
=================  ==============  ======  ==============
Before, one step   22 us           2,200   0.79 to 1.09 s
After, two steps   40 us           4,000   1.76 to 2.00 s
=================  ==============  ======  ==============

The mutant check's run script limits each run of the bench to 14 s of
processor time.

7.2 Survivor 1, job end of a lane
---------------------------------

1. The mutant loads ``job_end`` of lane 3 with its reset value at every
   edge, so ``job_end`` and ``sts_done``, which loads it, stay 0 after reset.
   ``job_end`` feeds only ``sts_done`` and ``lane_activity``, the activity
   term of the root clock gate, and ``sts_done`` feeds only the lane's port
   and ``lane_activity``.
2. The top captures ``sts_done`` of each lane in ``lane_done``, which goes
   only to the sequencer. The sequencer does not use ``lane_done``, because
   a step ends by counting result tiles at their bank write. The missing
   pulse therefore reaches no output of the top.
3. ``job_end`` is high only in cycle t + 1 after a cycle t with
   ``drain_job_end``, and ``sts_done`` only in t + 2. ``res_s_valid`` loads
   ``drain_active`` at the same edge as ``job_end``, so it is high in t + 1
   too. The mutant removes activity only in cycle t + 2.
4. ``lane_hold`` keeps the root gate open for three cycles after each active
   cycle. The activity of t + 1 holds it open through t + 4 in both designs,
   so the mutant closes the gate earlier only at the edge that ends t + 5,
   and only where t + 3 to t + 5 have no activity and t + 2 has none besides
   ``sts_done``.
5. At that edge the RTL changes no register on the root clock. With no
   command, operand beat, issue, startable k step, busy column, result line,
   drain beat or status pulse in t + 3 to t + 5, each such register holds or
   loads a function of registers that have not changed since the edge that
   ends t + 3 (``cmd_ready`` from ``queue_valid``, ``sts_busy`` from
   ``queue_valid`` and ``ksteps_left``, ``diagonal_flag`` from column 0's
   diagonal results and FLOOR). The edges that end t + 3 and t + 4, which
   both designs have, loaded those values already. Every gate below the root
   gate has an enable that needs one of the events above.
6. The designs therefore differ only in ``job_end``, ``sts_done``,
   ``lane_hold`` and the root gate's enable of lane 3, and the outputs of the
   top are equal in every cycle. The power bench probes the enable, and it
   passed with the mutant. The lane unit testbench checks ``sts_done``, but
   the top's draw runs only the top's benches.

7.3 Survivor 106, k step start in the root gate's activity
----------------------------------------------------------

1. ``start_ready`` feeds only ``lane_activity``, which feeds only
   ``lane_hold`` and the root gate's enable ``lane_enable``. The mutant takes
   the full flag of the set after ``next_set`` in place of that of
   ``next_set``.
2. The lane loads its two operand sets alternately from set 0
   (``load_set``), starts them alternately from set 0 (``next_set``) and
   frees a set only at the end of its own issue. The top sends beats for at
   most two k steps ahead of the one being computed (interface document,
   section 7.3). With ``issue_active`` low every started set has been freed,
   so the full sets are those loaded and not yet started, the oldest at
   ``next_set``. Where exactly one set is full it is ``next_set``, and where
   the other set is full both are.
3. While ``issue_active`` is high it holds ``lane_activity`` high by itself.
   With ``issue_active`` low, by 2, the two ``start_ready`` terms differ only
   where exactly one set is full and a job is queued or k steps remain. The
   RTL's term is then high and the mutant's low.
4. Take the first cycle c after reset in which this holds. There
   ``kstep_start`` is high. The condition became true through a register
   that changed at the edge that ends c − 1: a full flag set by a last
   operand beat (``south_valid`` high in c − 1), ``queue_valid`` set by a JOB
   (``command_valid`` high in c − 1) or ``issue_active`` cleared at the end
   of an issue (``issue_active`` high in c − 1). ``ksteps_left`` and
   ``next_set`` change only at a k step start, after which ``issue_active``
   is high. Each of these raised ``lane_activity`` in c − 1 in both designs,
   so ``lane_hold`` opens the gate in c. The k step starts at the edge that
   ends c, and ``issue_active`` is high from c + 1 for the 64 cycles of the
   issue.
5. The mutant's lower activity in c changes ``lane_hold`` only in c + 1 to
   c + 3, where ``issue_active`` holds ``lane_enable`` high, and ``lane_hold``
   is equal again from c + 4. The argument then repeats for the next such
   cycle. ``lane_enable`` is therefore equal in every cycle, every register
   other than ``lane_hold`` is equal, and no output of the lane or the top
   changes. In reset and in scan shift the gate is open in both designs.

7.4 Open items
--------------

Run T9 drew the same mutants with the new case and reports mutant 94 as
caught, so the top's control draw rose from 18 to 19 of 20. Its survivors
are 1, 5 and 19 in the draw of all and 106 in the control draw. Survivors
1 and 106 stay as survivors of the check with the arguments above, which
were worked through by reading the RTL. No proof of them was run.
Survivor 106 is equivalent only under the operand rule of the interface
document (section 7.3).

The case reaches lane 2's south test only while the sequencer gives S tile
(1, 1) of this step to lane 2. A change of the sequencer's lane order can
make the case pass without reaching it, and nothing in the bench would show
that.

8. Release 1.2
==============

The ECO build of release 1.2 draws the top's mutants from the same RTL, with
the patched benches. Run ET2m caught 27 of 30 and 19 of 20, as T9 did, and
the top testbench alone caught 26 of 30, one more than in T9. Its survivors
are 1, 5 and 19 in the draw of all and 106 in the control draw. None of the
four changes anything at the top's ports that a bench can observe, so each
was taken to a proof with SymbiYosys (``tests/formal/``, ``make
mutant-proofs``).

8.1 Method
----------

``tests/formal/mutate.py`` writes each mutant as a renamed copy of its RTL
file, with the edit that the mutant check's netlist makes, and fails unless
every edit matches exactly once. The edits were read against the check's
mutated netlist. A miter runs the unit beside its mutant, both from zero
with ``rst_n`` low for the first 12 cycles and free afterwards, ``scan_en``
low and every other input free. Every clock gate is replaced by a model of
a latch and an AND, so a proof holds for the kit's gate cell only as far as
the cell behaves so. In the lane miter the multiply-adds and the operand
buffers have free outputs, tied between the two copies while an instance
has seen equal inputs. The proofs are k-inductions of depth 16 on smtbmc
with Z3, and their invariants (register correspondence) are proved in the
same run. No 64-bit sum is in their cone.

8.2 Results
-----------

The following table gives each survivor's proof. The lane's are from a run of
``make mutant-proofs``, which took 7.9 minutes with its two bad inputs, and
the Cholesky miter's from runs of its tasks by hand.

========  ============================  =============================================  ==============================
Survivor  Assumptions beyond 8.1        Verdict                                        State
========  ============================  =============================================  ==============================
1         ``sts_done`` is not           successful proof by k-induction, 61 s          proved equivalent at the
          compared, since the top's                                                    lane's other outputs
          sequencer does not read it
106       no operand beat reaches a     successful proof by k-induction, 236 s         proved equivalent under the
          full operand set (interface                                                  operand rule
          document, section 7.3)
5         the FMA model's six stages,   abc pdr stopped at 700 s, frame 43             survivor, undecided
          grants only on a request
19        as for 5                      abc pdr stopped at 700 s, frame 52             survivor, undecided
========  ============================  =============================================  ==============================

Each lane proof was seen to fail on a bad input: the same miter, without
its invariants, against a mutant that does change an output (``lane_hold``
reset to 0 for survivor 1, and the k step start reading the other set's
full flag for survivor 106). Both gave a counterexample on ``cmd_ready``, at
steps 27 and 33. Without the operand rule, the proof of 106 was undecided
after 420 s. That the top keeps the rule, and that the top never reads
``sts_done`` beyond its capture register, rest on the interface document
and on reading the RTL, not on a proof.

Survivors 5 and 19 stay as survivors. A lemma that no multiply-add takes
port c through the forward was not proved (its induction failed at 24
steps). Survivor 5 also showed a case that the argument of section 3.4
does not cover: the forward fires at program addresses 27 and 431 on an
operation that is no multiply-add, and a reset six cycles later loads the
general registers with results that differ between the copies, so a proof
also needs every general word written before it is read again. Survivor 19
needs an invariant that counts granted words against program addresses,
which was not written.

9. Release 1.3
==============

Survivors 5 and 19 of section 8 are now proved equivalent at the Cholesky
unit's outputs, under the assumptions of section 9.2. They stay survivors of
the sign-off's mutant check, whose own per-mutant proof of each is still
undecided, and no test at the top's ports can catch either of them.

9.1 What a test can see
-----------------------

Survivor 19 changes no output of the unit in any cycle under the
assumptions of section 9.2, as the proof of section 9.3 shows. Survivor 5
does change one. A reset of at least four
cycles that starts in the cycle with program counter 35, while the
multiply-add's output holds its result for the zero word at address 27,
loads every general register with that result. It differs between the RTL and the
mutant, because only the RTL took port c of that word from the forward. The
registers that load in reset then carry it to ``p0_wdata``. A simulation of
the unit beside its mutant, with the real multiply-add and outside the
repository, gave the following lines.

.. code-block:: text

   cycle 76: reset from pc 35, fma_result gold 3e54fe57 mutant 4036fff5
   cycle 80 rst_n 1 p0_req 0 p0_we 0 p0_wdata gold 3e54fe57 mutant 4036fff5
   cycle 139 rst_n 1 p0_req 0 p0_we 0 p0_wdata gold 3e54fe57 mutant 4036fff5

The word stays on ``p0_wdata`` with ``p0_we`` low until the next request. In
the top it reaches a bank's data register only with a read grant, and the
SRAM ignores its data pins during a read. The register words are written
before they are read again in every job, because the read phase writes words
0 to 35, the program reads the seed words and word 41 only after writing
them, and it never reads word 42. Neither mutant can therefore be caught by
a bench of the top, and the mutant check runs no bench of the unit alone, so
no extra bench was added. Section 3.4 missed the reset case.

9.2 Method
----------

The Cholesky miter of section 8.1 now carries register correspondence
invariants, proved in the same k-induction of depth 4 on smtbmc with Z3.
They are stated against the program counter, through tables that
``tests/formal/chol_tables.py`` writes from the program at each run: the
operation in each pipeline stage, the register words that are live (read
again before they are written) and the output words of each S⁻¹ tile
fetched so far. For survivor 5, every control register is equal in both
copies, and a register word, an operand, a queue entry or ``p0_wdata`` is
equal where it is live or in use. For survivor 19, every register but the
state and the program counter is equal. The mutant's four extra zero words
leave the RTL in FINISH with the counter at 449 while the mutant's counter
runs from 449 to 452, and the last output word (tile 2) is then still on
its way, so the RTL cannot see ``finished`` before the mutant reaches
FINISH.

The earlier runs were also undecided for another reason. The synthesis
front end turns the program's case statements into ROM memories, and
k-induction leaves a memory's contents free, so the first induction
counterexample fetched a word at address 431 that the program does not
hold. The script now maps the ROMs to logic.

The following table gives the assumptions beyond those of section 8.1.

========  =====================================================  ==================================================================
Survivor  Assumption                                             Reason
========  =====================================================  ==================================================================
5         ``p0_wdata`` is compared only while ``p0_we`` is       the top writes the word to a bank only with a write grant
          high
19        the output queue never overflows                       It is the unit's own assertion. The unit pushes one word a cycle
                                                                 at addresses 401 to 448, and the top grants each at once unless a
                                                                 lane result beat takes the bank. No beat comes before the last
                                                                 word, since a job that reads S⁻¹ computes for at least 64 cycles
                                                                 after its first S⁻¹ tile is ready.
========  =====================================================  ==================================================================

Both assumptions rest on reading the RTL of the top and on the
specification, not on a proof of the top.

The bad inputs keep the invariants, since a difference at an output needs
the whole program, which no bounded check reaches. They run one job with
fixed data and check 104 steps. ``chol_forward_a`` drops the forward into
port a, which the multiply-add at address 8 needs, and ``chol_last_8`` ends
the program at address 8.

9.3 Results
-----------

The following table gives each proof and bad input, from run MP1 of ``make
mutant-proofs`` on commit 693e42d and the second solver's run MP2.

========  ================  =====================================================  ======  ===================================
Survivor  Task              Verdict                                                Time    State
========  ================  =====================================================  ======  ===================================
5         forward_c         ``successful proof by k-induction``                    393 s   proved equivalent, ``p0_wdata``
                                                                                           while ``p0_we``
5         forward_c_yices   ``successful proof by k-induction``, Yices             63 s    the same on a second solver
5         forward_a         ``failed assertion ... chol_miter.sv:298 step 99``     153 s   must fail, failed on
                                                                                           ``operand_near[0]``
19        last_452          ``successful proof by k-induction``                    586 s   proved equivalent at every output
19        last_452_yices    ``successful proof by k-induction``, Yices             169 s   the same on a second solver
19        last_8            ``failed assertion ... chol_miter.sv:431 step 97``     49 s    must fail, failed on the state
========  ================  =====================================================  ======  ===================================

The whole run of ``make mutant-proofs``, with the lane's proofs and bad
inputs, took 26.5 minutes and printed ``mutant proofs: 0 failed``.

The following table gives each survivor's state before and after.

========  ==========================================  ==============================================
Survivor  Release 1.2 (section 8.2)                   Release 1.3
========  ==========================================  ==============================================
5         abc pdr stopped at 700 s, frame 43          equivalent at the unit's outputs, ``p0_wdata``
                                                      while ``p0_we``, 393 s
19        abc pdr stopped at 700 s, frame 52          equivalent at every output of the unit, 586 s
========  ==========================================  ==============================================

9.4 Open items
--------------

The sign-off's mutant check still lists 5 and 19 among the top's survivors,
since its own proof of each stops undecided and no bench can catch them.
The check was not run again, because no bench changed. The equivalence of
survivor 5 at the top rests on the SRAM ignoring its data pins in a read,
and that of 19 on the top keeping the queue from overflowing, neither of
which was proved. The free tasks of the earlier attempt, and the forwarding
lemma, were not run again.
