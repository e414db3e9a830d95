.. ---------------------------------------------------------------------------
.. design_review.rst : review findings and their state
.. ---------------------------------------------------------------------------

===========================
Azores-KCP design review
===========================

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second reading of
the plan and the requirements added cases R2-1 to R2-4; nothing was run for
it. Each finding below has its failing case, severity, fix and the test or
run that covers it, with its state in this revision.

1. Findings
===========

The following table lists every finding.

======  ========  =============================================  ==============================================  ======================================  ==================
ID      Severity  Failing case                                   Fix                                             Covered by                              State
======  ========  =============================================  ==============================================  ======================================  ==================
DR-01   serious   Issue to idle lanes only loses operand         One-deep descriptor queue per lane; the next    Model's step count; testbench run       met in runs M1 and
                  prefetch; a list schedule gives 5,760 to       job's first operands load during the last k     workload (step_cycles)                  T5 (5,091 cycles)
                  6,080 cycles against 5,500                     step (specification 4.4)
DR-02   serious   K, S and S⁻¹ reused A's region; a P job        Own region for every intermediate; ready bits   Assertion in the sequencer; testbench   passes in run T5
                  loaded K(0,0) from A's data before K was       clear at step start and set at the write edge   runs workload and measurements
                  written                                        of a tile's last word (specification 3.2, 4.3)
DR-03   serious   Padded rows give zero pivots for every m < 8;  8x8 order with identity padding; pivot must be  Testbench runs measurements (m = 1, 4,  passes in run T5
                  an infinite pivot passed and made NaN          positive, finite and normal (specification 6)   5, 8) and pivots
DR-04   serious   Registers behind closed gates missed the       Gate enables forced on during reset; minimum    Testbench run random_reset; assertion   passes in run T5
                  synchronous reset from a random start          reset of 8 cycles (interface 3)                 in the lane
DR-05   serious   Host loads, readback and step start met a      Two buffers of F, Q, H, R; P loads, readback    Testbench run meetings                  passes in run T5
                  running step on one word                       and step start wait for the step's end
                                                                 (interface 6)
DR-06   moderate  Loop-order inverse takes 900 to 1,900 cycles   Fixed list-scheduled program (specification     Model's inverse count                   met in run M1
                                                                 6.3)                                                                                    (493 cycles)
DR-07   moderate  Port 1 address pins face away from the band    Port 1 address register east of each bank; the  Routed top sign-off slack and           met in run T5
                  and carry a 0.04 ns transition limit           pins listed as macro pins with the reason       electrical checks
DR-08   moderate  A beat passed in the cycle reset was asserted  Ready and valid ANDed with the synchronizer     Testbench run reset_beat                passes in run T5
                                                                 output (interface 3)
DR-09   moderate  A configuration packet had no point of effect  Lane configuration only between steps; no       Testbench run meetings                  passes in run T5
                                                                 spare gates (interface 6)
DR-10   moderate  South-north wires may exceed the channels      Die 3,150 um wide with end corridors; plain     Wire count (specification 9); global    routed in run T5
                                                                 channels; buses in the west corridor            route overflow; router violations       with no overflow
                                                                                                                                                         or router
                                                                                                                                                         violation
DR-11   moderate  Farthest clock sinks are in the north-east     Scripted trunk of strong buffers; skew shared   Flat clock check over both levels       met in run T6:
                  strip, not in L3                               out between levels                                                                      6.09 ns at ss,    
                                                                                                                                                         skew 0.45 ns    
DR-12   moderate  met4 straps cannot cross lanes or banks; SRAM  met5 horizontal everywhere, met4 outside lanes  Sign-off drop figure at each level;     met in runs L4 and
                  power twice the plan's figure                  and banks; edge feeds                           summed drop check                       T5
R2-1    serious   Swapping all four buffers at each step made    Each matrix swaps only if loaded since the      Testbench run workload (H and R kept)   fixed in the
                  step 2 read H and R from a never-loaded        previous step start; a reload sends every tile                                          specification
                  buffer                                         (interface 2.3)
R2-2    moderate  Port delays had no clock reference; 6.8 ns     Port budgets count from the mean clock arrival  Sign-off sdc and clocks checks; clock   settled in the
                  insertion plus 5.0 ns output delay exceeds     at the port registers; the SoC delivers the     report                                  specification;
                  the period if counted from the pin             DMA clocks at that arrival (integration notes)                                          shares in section
                                                                                                                                                         8 (R3-2)
R2-3    serious   After reset in mid-packet, the rest of the     Discard input words through the first TLAST     Testbench run reset_beat                fixed in the
                  payload was decoded as commands                after reset; host sends a NOP first (interface                                          specification
                                                                 3)
R2-4    moderate  A delayed interrupt clear removed the next     Numbered events; the clear names the last       Testbench run malformed (delayed        fixed in the
                  step's interrupt                               event handled (interface 5)                     clear)                                  specification
R3-1    moderate  A 7 mm² slot of 3:2 is 3,240.4 x 2,160.2 um;   None: the requirements give the slot as an      Outline check; floorplan check in CI    no fix
                  the die, 2,184.16 um tall after the south      area and an aspect of about 3:2, which the die
                  band grew to 280 um, overhangs it by 23.9 um   meets (6.92 mm², 1.451:1); fixed sides are for
                                                                 the SoC to state
R3-2    moderate  Nothing in the specification shared drop,      Shares stated in specification 8; res_s_valid   Sign-off at each level; summed drop,    fixed in the
                  insertion, skew or lane port paths between     and res_n_valid named as the lane outputs that  flat timing and flat clock checks       specification
                  the levels; a lane at 2% and a top at 1.5%     also feed the grant
                  would each pass and sum to 3.5%
R3-3    minor     The floorplan table's rows sum to 2,073.5 um,  Strips, margins and grid rounding stated under  Outline check                           fixed in the
                  not the die's 2,184.16 um                      the table (specification 9)                                                             specification
R4-1    moderate  A +infinity floor wrote +infinity to every     The floor clamps only when it is finite with    Testbench run floor, +infinity floor    passes, run E7
                  final diagonal and padding diagonal with       sign bit 0, so a +infinity floor clamps         case
                  nothing flagged, and the next step's 0 ·       nothing (interface 8.1)
                  +infinity made all of P NaN
R4-2    minor     CHECK on, floor 1.0 and a −infinity diagonal:  The check tests each element before the floor,  Testbench run floor, clamped            passes, run E7
                  1.0 is written yet sts_error pulses, against   and both definitions say so (interface 5, 7.5)  −infinity case with CHECK on
                  the NONFINITE and CHECK definitions
R4-3    minor     Lane configuration registers reset to zero,    FLOOR resets to 0xFF800000, which clamps        Testbench run floor, reset after        passes, run E7
                  which as FLOOR is an enabled +0, so a          nothing (interface 3, 7.5)                      floor case
                  negative diagonal became +0 after reset
R4-4    minor     'A negative x is always replaced' and 'a +0    Negative means sign bit 1 with a nonzero        Testbench run floor, signed zero case   passes, run E7
                  floor keeps −0' disagreed on x = −0            magnitude, and a +0 floor keeps −0 (interface
                                                                 8.4)
R4-5    minor     A new JOB bit 16 from the sequencer forced a   The lane clamps jobs with negate and diagonal   Testbench run floor, excluded results   passes, run E7
                  functional top ECO, though negate and          set, bits [31:16] stay reserved, and the top's  case
                  diagonal already mark the final P's diagonal   RTL is unchanged (specification 10.1)
                  tiles
R4-6    minor     With a floor above zero and n = 22, READBACK   The padding diagonal of P holds the floor,      Testbench run floor, padding case at    passes, run E7
                  of P tile (5, 5) returns the floor at (2, 2)   which reaches no other result because the       n = 21, 22 and 23
                  and (3, 3), against 'the padding of every      padding of F is zero (interface 2.2, 8.3)
                  result stays zero'
R4-7    moderate  The 2% had no stated count, and an estimated   Moved plus resized instances count and added    ECO sign-off configuration at each      met, E7 and ET1
                  480 added lane cells sat at the 489 that it    ones do not, one comparator serves both         level, goal of cells moved plus
                  allows, each added cell moving its neighbours  halves, and the added logic goes beside the     resized at most 2%
                                                                 writeback path (specification 10.1, 10.3)
R4-8    minor     STEP_START(2), then a floor packet, during     The floor applies from the first step whose     Testbench run floor, floor behind       passes, run E7
                  step 1: the floor first applies in step 3,     STEP_START follows it in packet order           STEP_START case
                  not in 'the next step'                         (interface 6, 8.2)
R4-9    moderate  Compare and replace share the writeback cycle  No stage is added, and the path must close in   ECO lane sign-off, setup at ss          met in run E7
                  with the column select, with no setup budget   the writeback cycle at the lane's setup target
                  at res_s_data and res_n_data                   (specification 10.1)
R4-10   moderate  FLOOR behind a clock gate would keep its       FLOOR is held in enable flops outside every     Testbench run floor, reset cases        passes, run E7
                  value through reset unless the gate's enable   clock gate and reset by the lane's reset
                  were forced on                                 register (specification 10.1)
R4-11   moderate  About 50 new flops change the lane chain       The new flops are scan flops on the lane's      Scan shift simulation of the ECO lane   passes, ECO scan
                  lengths that the top's sixteen chains and the  four chains, the scan ports and the top's       and top
                  scan shift simulation expect                   chains stay, and the simulation traces the ECO
                                                                 netlists (specification 10.1)
R4-12   moderate  New sinks change the lane's insertion, by      The top's tree is kept, and the change is held  ECO sign-off clock figures at both      met, ECO flat
                  which the top drives each lane's clock pin     as skew to the limits of specification 8        levels, flat clock check on the ECO
                  early                                          (specification 10.2)                            views
R4-13   moderate  The top's paths to cmd_data[31:16] ended at    The ECO lane registers the pins and no longer   ECO top sign-off, setup and hold, and   met in run ET1
                  unread lane pins and were not timed, and they  lists them as unread, and the paths get the     the flat timing check
                  now reach lane registers at L3                 top's 3.0 ns share (specification 10.2)
R4-14   minor     The ECO lane registers bits [31:16] of every   The sequencer zero-extends its 16-bit job       Testbench run floor, assertion on JOB   met, L7 and T7
                  command, and nothing checked that the frozen   word, and the lane ignores bits [31:16] of a    bits [31:16] at every lane
                  top sends them as zero on a JOB                JOB (interface 7.2)
R4-15   minor     x taken from drain_beat at another stage than  x and p come from the same beat, and only       Testbench run floor, diagonal           passes, run E7
                  the slot p would clamp off-diagonal elements   column 0 is clamped (specification 10.1)        position case
R4-16   minor     FLOOR cannot be read back, so an unflushed     A subnormal floor is held as zero of its sign   Testbench run floor, subnormal floor    passes, run E7
                  subnormal floor would show only as a written   (specification 2.2)                             case (0x00000001 and 0x80000001)
                  0x00000001
R4-17   moderate  Reset during a floor write, between a floor    The lanes' reset wins, FLOOR is 0xFF800000      Testbench run floor, reset cases        passes, run E7
                  packet and the next step, or mid-step had no   after every reset, and the host sends it again  during the floor write, before the
                  stated outcome, and the host had no duty to    (interface 3, 6)                                next step and mid-step
                  resend
R4-18   minor     Nothing said that loaded P, P', S, K, phase 7  The results that are never clamped are listed   Testbench run floor, excluded results   passes, run E7
                  column 1 and off-diagonal elements are not     (interface 8.3)                                 case
                  clamped
R4-19   minor     The reference model had no floor, so ECO       The model applies FLOOR as interface 8 states   Testbench run floor, every case         passes, run E7
                  results had no bit-exact reference                                                             against the model
R5-1    serious   After an idle stretch a JOB reaches the lane.  cmd_valid, opd_s_valid and opd_n_valid are      Lane testbench, a JOB and an operand    met, run L7
                  A cmd_valid register behind the root misses    registered on the lane's ungated clock, and     beat as the first input after an idle
                  the edge at which the input gate loads the     section 8.3 lists every register that stands    stretch, each taken exactly once
                  data, and the job is lost, so the step never   behind no gate
                  ends. Behind the input gate it stays 1 after
                  the beat, and the job is taken in every cycle
R5-2    serious   Interface 5 ends a step with a pivot error at  A step with a pivot error ends as every step    Testbench run pivot_end (STEP_START     met in the
                  once, while each lane's phase 6 job runs on    does, once its last result word is written and  behind a failing step at 15 offsets,    documents, run ET3
                  for about 150 cycles. 64 cycles later the      every lane is idle, and interface 2.5 and 5     reset in the drain, the wait for irq),
                  top's rule calls a cycle idle in which lanes,  and specification 4.4 say so alike              top power bench, third step
                  fetch engines and bank writes are busy. A
                  STEP_START behind it starts at once, and the
                  old jobs' K writes set the new step's K ready
                  bits before its own phase 6 writes K
R5-3    moderate  In the top's idle stretch s_axis_tready is     The packet input gate is opened by              Top testbench, a TILE_LOAD whose        met, run T7
                  high and the gated packet input registers      s_axis_tvalid, as the lane's input gates are    payload resumes after a gap of 64
                  have their enable low. An enable driven by     by their valid pins, and its enable is timed    cycles, and a NOP at the first edge
                  registers alone (section 8.3) opens one edge   with the 4.0 ns input delay. The packet         that s_axis_tready allows after reset
                  after the next word transfers, so that word    interface's gates stay open for three cycles
                  is lost. s_axis_tready, rising no earlier      after the synchronizer releases, as the lane's
                  than the third edge after rst_n rises, needs   root does
                  a gate open before any word
R5-4    moderate  Section 8.3 lists no gate of the top. The      Section 8.3 gets a table of the top's gates     Testbench run workload, steps 2 and     met, run T7
                  ready bits must clear at every step start      and their enables, as the lane has. The ready   later against the model, and the top
                  (specification 4.3), but gated on result       bits' gate opens at step start and at the last  power bench
                  writes alone, as the workload power record     write of each tile
                  takes them (enable 0.062), step 1's bits
                  outlast STEP_START(2) and phase 2 of step 2
                  reads step 1's A
R5-5    moderate  The lane's reset register (specification       The reset registers of both levels are on the   Lane testbench, reset after an idle     met, run L7
                  10.1) stands behind no listed gate. As a       ungated clock, and the reset term of every      stretch, and testbench run floor,
                  control register behind the root, whose reset  enable is taken from their outputs              reset cases
                  term comes from that register, an idle lane    (specification 8.1 and 8.3)
                  never samples the falling rst_n pin, and
                  FLOOR keeps its floor through reset against
                  interface 3
R5-6    moderate  A lane holding a phase 6 job through the       A second lane row of 256 cycles with            Top power bench, R5-6 row at every      met, run ET3
                  inverse (493 cycles in the model) has          cmd_valid, opd_s_valid and opd_n_valid low and  lane in the top (R6-8)
                  sts_busy high, no input and, by section 8.3,   rst_n high, whatever sts_busy. It covers two k
                  every enable low. The rule needs sts_busy      steps (128), the pipeline (6), a drain of
                  low, so a root left open whenever sts_busy is  three columns (24), the done pulse and the
                  high still passes                              root's three cycles
R5-7    minor     The top's rule holds only between steps, so a  A row for the Cholesky unit, whose gates are    Top power bench, R5-7 row over three    met, run ET3
                  top whose units' gates stay open through       closed in every cycle of a step before its S    steps, one with a pivot error (R6-6)
                  every step passes it. The Cholesky unit's      ready bits are set and from 16 cycles after
                  gate was open on 0.077 of the workload's       its last S⁻¹ word
                  cycles in T6, and most of its idle cycles lie
                  inside steps
R5-8    moderate  Each level is signed off against its share,    The top's share is stated at the lane clock     Top sign-off clock figures and the      met, flat check
                  which leaves the top 6.8 − 3.0 = 3.8 ns of     pins (at most 3.8 ns, and 0.5 ns of spread      flat clock check
                  insertion and 0.5 ns of skew. The top's own    once each lane's view insertion is added), and
                  sinks arrive with the lanes' (6.088 ns in T6)  its own sinks are held to 6.8 ns. T6's lane
                  and spread 0.571 ns, 0.804 ns with the lockup  pins at about 3.58 ns (6.021 − 2.44) leave
                  latches (integration notes, section 1), so no  0.22 ns to a lane at 3.0 ns
                  top meets it
R5-9    moderate  By the workload power record (section 6) the   None in the documents. Section 8.3 names a      Lane workload power on the routed lane  met, run L7
                  listed lane gates take E7's 22.23 mW to an     further measure for the pipeline, or section
                  estimated 19.82 mW, 0.82 mW above the lane's   8.4 states that the planned gates are
                  19.0 mW goal. The FMA pipeline, clocked on     estimated to miss the lane goal
                  0.696 of the cycles behind its gate, is the
                  largest part that none of them reaches
R5-10   minor     Four lanes at 19.0 mW, the top's cells at      The goals add up, for example with the top's    Top power bench, block figure           met, run T7
                  45.0 mW and eight banks at 10.545 mW give      cells at 44.6 mW, or section 8.4 states that
                  205.36 mW, above the block's 205.0 mW. The     the block goal binds, and the release 1.0
                  release 1.0 column gives the lane without the  column gives E7
                  floor (L5, 21.54 mW), though the release 1.0
                  lane with it drew 22.23 mW (E7)
R5-11   minor     Interface 3 counts the synchronizer (2), the   Interface 3 lists all six stages and the        Testbench run random_reset at 8         met, interface 3
                  lanes' reset register (1), the latch (1) and   margin of one edge. Specification 8.1 states    cycles, and lane testbench, reset
                  a clearing edge (1). The top's unit reset      the unit reset register, the units that it      cases
                  register and the lane's own reset register     drives, its release one edge after the
                  add two, up to 7 of the 8 edges, and           synchronizer and which of the two interface
                  specification 8.1 names neither. The block's   7.3 means
                  reset of interface 7.3 now has two release
                  edges
R6-1    moderate  The plan put the step-end event in the first   Specification 4.4 and interface 2.5 give the    Top power bench, R6-1 row: every step   met, run ET3
                  cycle in which the end conditions hold, which  event three cycles after the last result        end three cycles after the last result
                  no port shows. In the RTL the event falls      write, or later while a unit is busy, and what  write
                  three cycles after the cycle of the last       changes at the edge that ends it.
                  result write.
R6-2    moderate  Interface 5 set PIVOT when the error was       The PIVOT row sets the flag at the end of the   Testbench run pivot_end: STATUS polled  met, run ET3
                  found, but the RTL sets it at the step end. A  step, and section 5 says that STATUS shows the  through the drain, a clear of PIVOT
                  STATUS 67 cycles after the error read running  flags as before the error until then.           taken in it
                  1 and PIVOT 0, and a clear sent then found
                  nothing to clear.
R6-3    minor     The plan's drain of 140 to 160 cycles was too  The erratum gives the host irq to wait for and  Testbench run pivot_end, span check;    met, runs PB2 and
                  narrow: 102 to 182 cycles from the error to    no bound. The testbench checks that its         pivot bench run irq_offsets, one        PB3
                  the event were measured (m = 1 to 8). The      offsets span the failing step's irq.            STEP_START in each of the 17 cycles
                  cycle model, which times the test's offsets,                                                   from 8 before to 8 after irq, with
                  runs about 40 cycles early.                                                                    the next P and irq
R6-4    minor     A cycle model that only stops issue at the     The model's fetch stops waiting for ready bits  Model self-test cycle_model_pivot,      met, model self-
                  error never ends the step, since no S⁻¹ word   from the error cycle, as the RTL's does.        every pivot of n/m = 24/8, 12/4 and     test
                  is written and the phase 6 fetch waits for                                                     8/2
                  one.
R6-5    minor     Specification 3.3 read every tile of a step's  Specification 3.3 gives the drain as the one    Testbench run pivot_end, readback       met, run ET3
                  own results after its ready bit, and           exception, and interface 6 the current P,       after a failing step returns the P
                  interface 6 gave a held READBACK or TILE_LOAD  which a pivot error leaves unchanged.           loaded before it
                  of P the new current P. After a pivot error
                  neither holds.
R6-6    minor     The proposed R5-7 row opened its second        The row also covers the cycles from 16 after a  Top power bench, R5-7 row, third step   met, run ET3
                  window 16 cycles after the last S⁻¹ write,     pivot error to the step end.                    (191 cycles after the error)
                  which a pivot step never makes, so Cholesky
                  gates left open from the abort to the end
                  passed.
R6-7    minor     With CHECK on, NONFINITE set in a drain stays  Interface 5 leaves NONFINITE undefined from a   Pivot bench run drain_check, CHECK on:  met, runs PB2 and
                  set, and a step started behind the failing     pivot error until the host clears it, also for  NONFINITE left out from the error to    PB3
                  one cannot clear it first, so that step        a step started behind it without a clear.       the clear, also in the report of a
                  reports NONFINITE whatever its own results.                                                    step held behind the failing one, and
                                                                                                                 zero after each clear
R6-8    minor     R5-6 in the shared checks file would change    The row runs in the top power bench on all      Top power bench, R5-6 row               met at the top,
                  the lane's sign-off bench, which L8 ran, and   four lanes, and the lane's own bench and run                                            not in the lane
                  R5-6 in the top power bench alone leaves the   L8 do not cover it.                                                                     bench
                  lane's own bench without it.
R7-1    moderate  The Cholesky unit holds the same multiply-add  Release 1.3 changes both levels. The top gets   Whole sign-off of the lane and the top  met in release
                  (u_cholesky.u_fma), so the change also takes   its whole sign-off and its own checks on the    on the release 1.3 commit, make own-    1.4: whole sign-
                  42 flops out of the top and changes the top's  new RTL, and the lane's views are rebuilt       checks (scan shift through all sixteen  off of both levels
                  netlist, its stage 4 paths and its sixteen     before the top's flat timing and flat clock     chains, flat timing)                    and the own checks
                  chains. The plan's proofs name the lane's      checks read them.                                                                       on the release
                  equivalence and the two benches only, and                                                                                              commit (L15, T15)
                  nothing of the top's sign-off.
R7-2    moderate  No sign-off bench sees the addend bits lost    The lane testbench's vectors get 128            make fma-bench-bad: the FMA vector      met, runs FT1 to
                  below the window. A copy of the new RTL        multiply-adds whose tie in the window is        test and the lane testbench failed on   FT3
                  without stage3_c_lost in stage4_sticky passed  broken only by addend bits below it, and 64     the copy without c_lost in the sticky
                  all 12 runs of the lane's bench check (the     broken only by coarse bits 41:0 (six sticky     (FT2). make fma-bench passed on the
                  top testbench) and the lane testbench, and so  jobs). make check runs the FMA vector test      RTL (FT1). Lane coverage 100% lines
                  did release 1.2 without stage4_c_lost in its   (make fma-bench).                               and 97.3% branches, mutants 29 of 30
                  sticky. The FMA vector test fails 216 of                                                       and 20 of 20 (FT3). The top's benches
                  27,374 operations on that copy (a = c31996df,                                                  did not change, so its mutant check
                  b = 39c00000, c = 92be7c80 gives bd66624e,                                                     stays the review's (section 2)
                  not bd66624f), but neither make check nor
                  sign-off runs it. The default draws put no
                  mutant on the sticky, but a draw with another
                  seed can.
R7-3    moderate  The 59.98% (351,824 um²) comes from the RTL    Three trials through the scan swap, each read   Outline check at the scan swap          met: 59.98% at the
                  change and the higher synthesis effort         with the area script and the outline check:     (351,349 to 352,503 um²), lane sign-    scan swap in L14
                  together, and no run of the run table made     the new RTL at medium effort, release 1.2 at    off setup and hold at every corner, CI  and the release
                  it. The area record estimates the RTL change   high effort, and both. The chosen one goes      run time                                run L15, lane
                  at 3,000 to 3,600 um² of the 5,913 um²         through routing and sign-off with a run                                                 setup +1.211 and
                  reached, so 2,300 um² or more would be the     record. The effort setting goes into tools/ in                                          hold +0.058 ns by
                  effort's, and nothing measures either share.   a commit of its own, with the synthesis run                                             sign-off
                  Setup +0.942 ns and hold +0.044 ns are the     time that it costs against CI's 30 minutes.
                  flow's own timing, where L9's sign-off gave
                  +0.979 and +0.061 ns.
R7-4    minor     The plan's k-induction did not decide here.    The miter compares out_valid and out_result in  The miter's PASS line and the FAIL of   met: make fma-
                  On smtbmc with Z3 the base case held to step   every cycle from the sixth edge and is proved   its bad task (step 6, in 62 s on        proof passes in
                  7 in 32 s, but the induction step was still    by k-induction on smtbmc with Z3. A task with   smtbmc and 147 s on abc pdr here)       make check on the
                  open at the 1,500 s time-out. The plan also    c_lost left out of the new sticky must fail.                                            release commit,
                  names no bad input and no first compared       Release 1.2's multiply- add stands in                                                   and its bad task
                  cycle, and both copies start from free         tests/formal/fma_reference.sv under another                                             fails
                  states, so their outputs agree only from the   module name.
                  sixth edge.
R8-1    serious   The revert of the area change (71766ed,        The model is back under the RTL's module name   make mutant-proofs: 4 proofs and 4 bad  met, runs MP4, FE1
                  release 1.3) left the Cholesky miter's         kcp_fma. make formal-elaborate sets up every    inputs as expected, 0 failed (MP4,      and FE2
                  multiply-add model empty, so the miter         task of every miter as the prover does and      27.0 min). make formal-elaborate: 17
                  stopped at elaboration on unknown module       runs its script with no proof, taking the       of 17 tasks (FE1, 10.9 s). make
                  kcp_fma and make mutant-proofs could not       tasks from the .sby files. Its bad input, a     formal-elaborate-bad: the 10 Cholesky
                  prove survivors 5 and 19. No check elaborated  copy with the model empty, must fail exactly    tasks failed (FE2, 5.2 s)
                  the miters, so none failed.                    the tasks that read the model, on kcp_fma.
                                                                 make check runs both.
R8-2    serious   The north bank write select has no placement   The logic cells that serve one north bank's     North write report at global route      met: north writes
                  guide. In T11f part of it sat in the south     write alone get a region in the north band,     with L9's lane views (T14h9) and with   +0.946, +1.059 and
                  band beside the client stage, with the north   300 um wide, from the gap west of the bank to   the narrowed lane's views from the      +0.900 ns, WNS at
                  rotation counter, so the selected bits         240 um over it. Each north bank keeps its       flow (T14ha) and from sign-off's        global route
                  crossed the lane row up to three times         owner lane in a register of its own in that     extraction (T14h); make bank-write-     −0.026 to +0.223
                  through the mouths of channel 2 (164% of what  region, in place of the one rotation counter's  equiv and its bad input; whole sign-    ns against −0.452,
                  detailed routing can fill), and the north      decode, whose nets across all four regions      off of the top (T15)                    no edge short; the
                  writes missed by up to 1.283 ns at global      toggled in every cycle and put the top's own                                            router's overflow
                  route. Any change of the lane views moves      cells at 45.02 mW (T14g). make bank-write-                                              total is 3% to 29%
                  that logic, so the top did not close with the  equiv proves the change by induction. The                                               over T10's
                  narrowed lane (T11 to T11g).                   global route stage reports each bank's worst
                                                                 write path.
R8-3    moderate  The top's flow and sign-off read lane views    The flow's extraction runs in OpenROAD on the   Views written from release 1.2's lane   met, largest arc
                  from the lane flow's extraction, which differ  routed DEF with sign-off's settings, so the     against the hand-off set's at all arcs  difference 0.000
                  from the hand-off's views on sign-off's        views that the top reads equal the hand-off's.  and three corners (VP1), and release    ns (VP1); top
                  parasitics by up to 0.10 ns, while the top's   The router's extractor gave the lane 11.4%      1.2's top timed with them in sign-      setup +0.103 ns
                  setup slack is +0.122 ns.                      more capacitance at ss, and none of its         off's timer (VP2)                       with the new views
                                                                 options closed the gap.                                                                 (VP2)
R8-4    moderate  Survivor 19's proof assumes that the output    A check bound into the Cholesky unit in both    make queue-bench: three runs passed,    met, runs QC1, QC2
                  queue never overflows. Only the unit's own     extra benches of the top stops the run on a     at most 1 of 4 entries held (QC1,       and QS1; checked
                  assertion states it, which the miter removes   push into a full queue with no pop, and logs    6.0 s). make queue-bench-bad: all       by simulation, not
                  and no bad input had exercised. On a copy      that it is bound. Its bad input is that         three stopped on the check (QC2,        proven
                  whose arbiter never grants a Cholesky write,   arbiter copy, and make check runs both. The     2.4 s). Sign-off coverage and mutant
                  that assertion reports each overflow while     notes on the equivalence proofs of mutants      checks with the check, 27 of 30 and 19
                  the pivot bench runs on to its watchdog.       (section 3.1) show from the SRAM model that     of 20 (QS1)
                  Survivor 5's assumption (p0_wdata compared     port 0 writes its registered data word only
                  only while p0_we is high) is not stated        with csb0 and web0 low, and that the top
                  against the SRAM model.                        drives web0 low for the unit only at a grant
                                                                 with p0_we high.
R8-5    minor     The README is 24.7k characters and carries     The release history moves to the release        Character count of the README           met, 8,261
                  four releases' history.                        notes, one section per release, and the                                                 characters, and
                                                                 README keeps the current release's targets.
                                                                                                                                                         10,489 with the
                                                                                                                                                         1.4 column and
                                                                                                                                                         the area table
R9-1    minor     The plan writes the set term as one_event &    The RTL names the term any_event, which is      The model's random run against a        met: OB1 (meetings,
                  (h = c_next) | two_events & (h = c + 1). Read  packet_event | step_end, so the term holds      separate copy of the rule (200,000      254 unhandled) and
                  as exactly one event, it misses two events     for one event and for two, and two events at    cycles) and the bench's two events at   the model's self-
                  that land on h (h = c + 2, 254 unhandled):     254 unhandled set OVERRUN                       253, 254 and 255 unhandled              tests
                  256 of 196,608 cases in an exhaustive check
R9-2    serious   One cell of each kind in a full cluster puts   The top's full clusters hold three nand2 and    The ECO stage on the base of release    met: setup +0.269
                  the change's 45 to 78 mapped cells over 9 to   nor2 and two a21oi, o21ai and inverters each    1.5 with routed, extracted timing at    ns at ss through
                  25 clusters up to 1.4 mm apart; the estimate   (specification, section 11.1)                   ss and ff (EM9)                         the patch (TE3)
                  misses setup at ss by 1 to 3 ns
R9-3    moderate  The top's 1.0 to 1.5% of spares cannot hold    The specification gives the amount the layout   Spare report of both levels             met: 1.04% lane,
                  with about 110 clusters, each with a flop      has and why (section 11.4)                                                              2.22% top (L17,
                                                                                                                                                         T18)
R9-4    minor     A 140 um grid leaves 1 um of margin on the     The lane's grid is 6 x 6 (90.8 um by            Spare report of both levels             met: 90.9 and 98.6
                  100 um flop reach once a cluster is offset     geometry) and every top point's reach is        (farthest logic cell from a spare       um (L17, T18)
                  from its point                                 checked on the routed layout                    flop)
R9-5    moderate  The plan checks clock pin slew at tt only,     No constraint sets a clock-path slew limit, so  Sign-off's clocks check; the flat       met: 136 and 111 ps
                  where the requirements ask for a measurement   that measurement does not apply; sign-off       check's note                            at tt (L17, T18)
                  at every corner                                judges the clock pins at tt against 150 ps
R9-6    minor     3% of IR drop is given to each level, where    The shares stand in the specification,          The summed drop check                   met: release 1.5
                  the drops add                                  section 8.5 (1% lane, 2% top, 3% summed)                                                runs
R9-7    moderate  The new registers sit in spare flops under     Spare names are kept; the equivalence checks    Sign-off's equiv and the project's      met: equiv PASS,
                  spare names, and the snapshot is gated in      pair registers by function, and the patched     equivalence on the ECO top (EM9)        EQUIVALENT (EM9)
                  the synthesis but a mux enable in the ECO      synthesis gives both new registers as enable
                                                                 flops with their muxes in logic
R9-8    moderate  Rerouting whole nets that gain a branch can    A changed net with met4 or met5 wire is held    Sign-off's frozen check on the ECO top  open: 2 met4
                  change their met4 and via4 and their delay     and joined by tap nets on its met1 to met3      (EM9)                                   changes (TE3); via4
                  to old sinks                                   wire; other nets route on met1 to met3                                                  and met5 unchanged
R9-9    minor     The frozen table names the base's DEF, not     The sign-off command reads the start as a DEF   Sign-off's frozen check                 no change: the
                  its database, and holds layers under layers    (the router's database it cannot read) and                                              command's keys
                  rather than keep                               takes held layers under layers
R9-10   moderate  After a clear at 256 unhandled, the flag       The interface specification, section 5.1,       The bench's wrap run (the count         met: OB1
                  sets again only at the 512th event; an         states the re-arm; the bench's IRQ_CLEAR        passing the handled number again) and
                  IRQ_CLEAR test with free values cannot tell    meeting sets 255 unhandled first, so the old    its meetings run
                  which handled number the rule uses             and new rules differ at the ports
R9-11   minor     The plan leaves out several items of the       They stand in the release record                Run record of release 1.5               see the record
                  release (record, hand-off, documents,    
                  releases kept rebuildable)
R10-1   serious   All four new registers need the free clock;    Registers take free-clock spare flops out to    Sign-off's frozen (clock_tree kept),    met for the clock and hold (TE3: clock tree kept,
                  of the spare flops within 250 um of the patch  560 um, in every order that the assignment      clocks and hold checks on the ECO top   hold +0.584 ns through the patch); the 552 um wire
                  only s009's is on it, the others lie on clock  tries; their output nets get an inverter pair                                           to g001's flop breaks its antenna ratio (open, TE3)
                  gates of the Cholesky registers and the input  beside the flop and long nets a buf_4; no
                  queue, and the next free-clock ones are 430    clock pin moves
                  to 540 um away
R10-2   serious   The registers of the last cycle's events read  A copy of the event count's two low bits,       Exhaustive check of the rule; the base  met: the taps of the ECO top are
                  packet_event (12.26 ns, 0.48 ns of slack on    compared with the count after the edge, gives   arrival table (make eco-base-           register outputs and decodes with 1.4 ns
                  the irq_q path) and step_end (9.80 ns, 1.6 mm  the one or two events; every input of the       arrivals); overrun bench                or more left
                  from its flop)                                 overrun logic is a register output
R10-3   moderate  Spare flops have no reset pin, and the copies  Each reset branch takes the copy that leaves    The ECO record's tap table; sign-off    met: TE3 setup +0.206 ns over the whole top,
                  of the packet reset differ from 8.0 to 12.5    the most base slack at the base's arrival and   slack on the base paths                 against the base's +0.212 ns
                  ns and from 0.61 to 3.98 ns of slack           load; the count copies need no reset, since
                                                                 the internal reset lasts two edges or more
R10-4   moderate  STATUS bit 14's new data must keep the status  The cone gates the old data net _01639_ with a  Sign-off's equiv and the project's      met: TE3 equiv 6 of 6; the overrun bench on the
                  word 0 select, or READBACK after a STATUS      term that the solver proves on the base's       equivalence proof; the bench's          ECO netlist (make overrun-gates)
                  with OVERRUN reads bit 14 set in every word    logic                                           READBACK and STATUS words beside the
                                                                                                                 flag
R10-5   minor     _01639_ (a2bb2oi_1) reaches the 1.5 ns slew    The gate behind it is placed by its estimated   Sign-off's electrical check of the ECO  met for _01639_, which TE3 does not list; two patch
                  limit near 0.043 pF of load                    slew and load                                   top                                     xnor2 break slew and load (open, TE3)
R10-6   minor     The plan lists no tap on take_snapshot, the    The record lists every base net that the patch  The ECO record; sign-off slack and      met: TE3 slack 48 of 48, hold +0.066 ns over the
                  ERROR-write clear decode or irq_q, which also  taps with the slack left; sign-off times the    hold                                    whole top; taps in the ECO record
                  drives the irq port with 1.24 ns to spare,     port and hold
                  and the snapshot flop's loop may be short at
                  ff
R10-7   serious   The model and the overrun bench still held     Both follow the new section 5.1, with new       python3 model/selftest.py, make         met: 39 self-tests; both bench runs
                  release 1.5's set at the events' edge          self-tests and bench cases, each seen failing   overrun-bench and overrun-bench-bad     (OB2)
                                                                 on a planted fault
R10-8   minor     Specification section 12.1, the integration    Rewritten for release 1.6                       This release's documents                met
                  notes' section 10 and the release notes still
                  describe release 1.5's patch
R10-9   minor     5.1's row for a STATUS in the events' cycle    The row reads 'as held or as found for the      The model's self-test of STATUS in the  met
                  says 'as held', which is wrong where the       events of the cycle before'                     events' cycle and the next
                  cycle before also held events that set the
                  flag
R10-10  minor     'never the counts of 256 unhandled events      The sentence ends 'unless an ERROR write has    The bench's wrap run, which clears the  met
                  without the flag' is false after an ERROR      cleared it since'                               flag with the events unhandled
                  write has cleared the flag
R10-11  minor     The IRQ_CLEAR row's '1 event unhandled' holds  The row reads 'd events'                        Exhaustive check of the rule            met
                  for one event only
R10-12  minor     The row of an ERROR write in the next cycle    The row gives both                              The bench's ERROR writes at -1 to +2    met
                  says 'stays set' where the flag was clear,                                                     edges from a pivot step end
                  and leaves out that flags 0 to 5 of the same
                  events, set one edge earlier, are cleared by
                  it
R10-13  minor     OVERRUN raises no interrupt, and at exactly    5.1 says how a host learns of an overrun        The interface specification, section    met
                  256 unhandled events irq is low                                                                5.1
R10-14  minor     The packet unit samples its synchronous reset  No change: the second reset edge clears it,     The bench's reset cases; the review's   no change
                  at the first edge of a reset that may be       and the reset row of 5.1 holds                  proof of the reset term
                  partial
R11-1   serious   Both sign-off modes hold scan_en constant (0   The shift mode leaves scan_en free at 40 ns     Sign-off's setup and hold in shift at   met: setup and hold in shift pass at ss and ff at
                  in func, 1 in shift) at both levels, so no     with its port budget (top 0 to 4.0 ns, lane     ss and ff at both levels; flat timing   both levels (L23, T24)
                  sign-off path starts at it: its trees to       −0.05 to 3.00 ns), so its own paths are timed   in shift
                  about 8,900 SCE pins a lane and every TE pin   with the shift and capture paths
                  are timed by the flow alone, the lane's on
                  placement estimates
R11-2   serious   The lane's views were written in the           Sign-off, the routed timing and the hand-off    The top's sign-off in shift; the        met: T24 times scan_en at every lane pin, and HV9's
                  functional mode, scan_en at 0, so the top's    read views written with scan_en free; the       hand-off views and their timer check    views hold its checks
                  sign-off had no check at a lane's scan_en      top's flow keeps views with it held low, since
                  pin, and the hand-off views, written           it times scan_en at 10 ns, where a lane's own
                  likewise, gave an SoC timer none at the        tree (about 3 ns at ss) does not fit (T24a:
                  block's                                        −2.722 ns at u_lane3/scan_en)
R11-3   moderate  The port group tables dropped a port with no   scan_en has a row of its own, a group with no   The port slack tables of the hand-off   met: HV9's tables
                  timed path from its group's worst slack, so    timed path reads 'none', and a port without     set
                  the row 'scan_en, scan_in' gave scan_in's      one beside timed ones is named
                  slack
R11-4   moderate  The top's timing ECO kept the round with the   A round that misses setup at ss or hold at ff   The stage's report of every top build   met: every round of T24's stage meets hold, and it
                  best score, which left hold out: a round that  scores below every round that meets both                                                keeps round 3
                  repairs a hold miss of 0.02 ns and moves
                  setup from +0.30 to +0.25 ns is not kept
======  ========  =============================================  ==============================================  ======================================  ==================

2. Changes after review
=======================

The north band does not run its own copy of the operand fetch, as the fix
of DR-10 proposed. It receives the registered port 1 address of each north
bank and the operand tags of each lane from the south band, which keeps the
ready bits in one place; the wire count of the specification's floorplan
section, about 160 wires against about 310 tracks, stays within the fix's
60% bound. Jobs pair result tiles along a row only, so phase 2 and phase 7
have 12 jobs each, not 11; the cycle budget of the specification uses these
counts.

The lane at 60% utilization needed more area than the plan's 700 um row
allowed: the first placed lane would have been 896 um wide, and four of them
would not fit the bank rows' width. The lane's width is therefore fixed by
the row at 717.5 um and its height follows from its area (840.5 um), which
makes the die 3,169.4 x 2,124.3 um (6.73 mm², 1.49:1). The change keeps the
die under 7 mm² and about 3:2, and the channels, corridors, bank rows and
bands keep their widths. It is covered by the floorplan check and the top's
placement.

Two later changes went through the same review, with the requirements and
the plan as they then stood, and gave findings R3-1 to R3-3. The south band
grew from 220 um to 280 um, because global routing of the clocked top could
not finish in it (run T3), and the die became 3,169.4 x 2,184.16 um
(6.92 mm², 1.451:1). Port 0 clients gained a registered client stage,
because the client write path crossed the lane row twice in one cycle and
missed setup by 0.117 ns in run T3: client writes now reach the SRAM two
cycles after the grant and reads return in five (specification 7). The
review worked the step start after a load, readback after a step, the
Cholesky unit's ready bits, adjacent load words and lane results and reset
with an access in the client stage through the new timing, and found no
fault in them.

The diagonal floor ECO went through the same review, with the requirements
and the ECO's plan, and gave findings R4-1 to R4-8; the review itself ran
nothing, and its cell estimate for R4-7 was not measured. Rows R4-9 to R4-19 are
points that the review left unsettled for a verifier, each entered with the
decision that settles it. The review found no fault in the path of the floor
packet to the four lanes, the stall of lane configuration during a step, the
choice of diagonal elements, symmetry, the in-place last phase, the pivot
error, the cycle budget or the pins. Three of its points have no decision
yet: where FLOOR is placed and how its value reaches both result registers,
whether fill, tap and clock tree cells are in the base of the 2%, and a
proof that the ECO lane with a floor that does not clamp is equal to the
frozen lane. Until such a proof exists, the claim that such a floor gives
the frozen design's results rests on the floor runs of E7 and ET1.

The states of the R4 rows name the lane ECO's run E7 and the top ECO's run
ET1, whose benches ran the floor run, and the project's scan shift and flat
clock checks on their layouts (``make own-checks-eco``). The first of the
open points was settled by the layout: FLOOR's flops stand where the ECO
placed them, and the four comparison flags are registered beside column 0's
result words (run E7). The base of the 2% is every placed cell of the
signed-off layout but the fill cells, taps and tree cells included, as the
stage's report counts it (27,393 at the lane, 37,011 at the top).
R4-14 was open in release 1.0, since no check of the bench looked at JOB
bits [31:16] at the lanes. The lane testbench and the top power bench of
release 1.1 check them (runs L7 and T7).

At commit efe9297 of release 1.1 the RTL, the reference model and the
testbench are, file for file, the sources that the ECO build patched into
its copy at commit 1a24c07, so the testbench's floor run is the one that E7
and ET1 ran. The whole sign-off runs L7 and T7 ran it again on the RTL and
netlists of release 1.1, and it passed, while the states above name the
runs of release 1.0. Release 1.1 also adds the clock gating
and operand isolation of the specification, section 8.3. Its configuration
gate clocks FLOOR, which the fix of R4-10 held outside every clock gate, so
FLOOR's reset in release 1.1 rests on the gate's enable being high while the
lane's reset is asserted.

The clock gating and operand isolation of release 1.1 went through the same
review, with the requirements and the plan as they then stood, and gave
findings R5-1 to R5-11. The review itself ran nothing, and its power and
clock figures are the estimates of the workload power record and those of
runs L5 and T6. It found no fault in the end of the status pulses behind the
root, the fall and rise of ``cmd_ready``, the gates below the root, the
buffer select for beats of two k steps in adjacent cycles, the result output
gate, scan shift with the test enable on ``scan_en``, or the lane's
insertion share of 3.0 ns against the 6.8 ns limit. The states of the R5
rows name the runs L7 and T7 of release 1.1 and the project's flat clock
check on their layouts. The release runs L8 and T9 passed the same benches on
the release commit, T9 on the layout after the electrical ECO. Rows R5-2, R5-6 and R5-7 stayed open in
release 1.1.

Release 1.2 answers R5-2. A probe on the RTL of release 1.1, in a copy of
the testbench outside the repository, found that the RTL already ends a
step with a pivot error only once the jobs that the lanes hold have drained,
as the row's fix asks, and holds a STEP_START sent behind it until then. The
fault was in the documents: interface 5 ended such a step at once, and
specification 4.4 gave an end that a step with a pivot error never meets.
The plan of the fix, the corrected step end with its tests and an ECO with
no RTL change, went through the same review, with the requirements and the
plan, and gave findings R6-1 to R6-8. The review read the documents and the
sequencer, and ran short simulations of the pivot cases in a scratch copy
with probes that only print. It found no fault in the single end of each
step (normal steps and pivot errors at pivots 0 and 7, m = 1, 2, 5 and 8,
with K jobs pending, issued or fetched and with phase 7 jobs issued), in the
commands held until the end, in loads of F, Q, H and R during the drain, in
a reset in the drain or in the end cycle, or in the top's idle rule across
the drain. Its cycle figures are those of its scratch runs. Rows R5-6 and
R5-7 are answered by new rows of the top power bench, which passed on the
RTL of release 1.1, so their fixes need no change of the design.

Rows R6-3 and R6-7 are covered by an extra bench of the top, the pivot
bench, whose two runs the sign-off runs in its coverage and mutant checks
and which also passed in the simulator (runs PB2 and PB3). Its run
``irq_offsets`` offers the STEP_START behind a failing step in every cycle
from 8 before to 8 after that step's ``irq``, which the top testbench's 15
offsets did not, and its run ``drain_check`` is the first with CHECK on
through a drain. The run record of the pivot bench gives what they leave
unchecked.

The stage 4 change of the multiply-add for release 1.3 went through the
same review, with the requirements, the plan and the lane's area record, and
gave findings R7-1 to R7-4. The change registers bits 73:42 of the coarse
normalized magnitude and one sticky bit, the OR of bits 41:0 and
``c_lost``, in place of all 74 bits and ``c_lost``. The claim that the
result stays bit-exact holds. Both versions take the fine shift s from
coarse bits 73:66, the fraction and guard from bits 72 − s to 49 − s, and
bits 41:0 only through the sticky, for every s from 0 to 7. After the coarse
shift every nonzero magnitude has its leading one in bits 73:66, also where
the leading byte is the pad byte, and a zero magnitude takes the zero result
in both. The exponent path does not change, so flushing, overflow and ties
to even see the same bits.

The review's runs were made in a scratch folder, on the RTL of commit
60fba06 and on a copy with the plan's change. The following table gives
each run and its result.

======================================================  ===================================================
Run                                                     Result
======================================================  ===================================================
Miter of both versions, ``out_valid`` and               proved in 462 s
``out_result`` compared in every cycle from the sixth
edge, abc pdr with aigsmt Z3
The same miter on smtbmc with Z3, depth 8               base case held to step 7 (32 s), induction
                                                        undecided at the 1,500 s time-out
The same miter with ``c_lost`` left out of the new      failed at step 6 (62 s smtbmc, 147 s abc pdr)
sticky
The same miter with bit 41 left out of the new sticky   failed at step 6 (21 s smtbmc)
FMA vector test, 27,373 vectors, on both versions       27,374 operations passed on each
Both versions side by side in the simulator, 218,945    no difference in 1,218,959 cycles
vectors of the vector generator (seeds 1 to 8) and
1,000,000 random operations
Lane bench check of sign-off on the new RTL             12 runs passed, 5,091 cycles a step
Lane testbench on the new RTL, in the simulator         37 passed, BENCH PASS
Lane mutant check on the new RTL                        29 of 30 and 20 of 20, L9's draw and survivor 21
Top mutant check on the new RTL                         27 of 30 and 19 of 20, release 1.2's draw and
                                                        survivors 1, 5, 19 and 106 (874 s)
======================================================  ===================================================

In the side-by-side run stage 5 saw 22,693 nonzero results with a fine
shift of 7, 15,978 exact ties, 1,696 roundings decided by the lost addend
bits alone and 15,019 by bits 41:0 alone, 10,735 flushed results and 131,324
overflows. The vector test failed on both bad copies of the miter, and the
side-by-side run on the copy without ``c_lost`` (1,696 differences).

The review found no fault in the timing of stages 4 and 5 or in scan. In
the release 1.2 sign-off reports at ss, stage 4 has a slack of +2.224 ns at
``stage4_coarse`` and +1.013 ns at ``stage4_exp`` in the lane, and of at
least +1.433 ns in the Cholesky unit, which leaves room for the new OR of 42
bits behind the coarse shift. Where the routed slack needs it, the same bit
can be formed beside the shift from the byte flags of the leading byte
search (bytes 4 + ``leading_byte`` to 9). Such a copy matched in the
side-by-side run but was not proved. The lane loses 84 flops and the top 42.
The chains are stitched by placement and the scan shift simulation traces
each netlist, so scan needs only the runs of R7-1. The new flop has no reset, like the
other data stages, and the six register stages on which the Cholesky miter
rests stay. Nothing was synthesized or laid out for the review, and no
netlist was checked. The change was taken through the lane's sign-off afterwards
(run L11, SIGNOFF PASS), but the top did not close with that lane's views,
so it did not land and the lane stays as in release 1.2 (run record of the
lane area, section 8). Row R7-2's vectors and bench stay.

The new overrun patch of release 1.6 went through the same review, against
the interface specification, section 5.1, and its two tables, and gave
findings R10-1 to R10-14. The review proved the patched packet unit's
overrun term equal to release 1.5's rule one cycle later, with its reset
and the STATUS bit, by induction, and checked the rule on every count,
handled number, IRQ_CLEAR and event pattern (67,371,008 cases, none
differing); its checks against the base packet unit were bounded. It read
the bench, the model and the plan's timing, and found no fault in the RTL.
Its findings on the registers of the last cycle's events (R10-2) led to the
copy of the count's low bits, and those on the distant free-clock spare
flops (R10-1) and the reset copies (R10-3) to the assignment of section 12.2
of the specification.

A reading of the sign-off constraints and of the top's timing ECO stage
after release 1.6 gave findings R11-1, R11-3 and R11-4, and their fix gave
R11-2. Nothing in the design changed for them: release 1.7 signs off the
same layouts in the new shift mode (run record of release 1.7).
