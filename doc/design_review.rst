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

=====  ========  =============================================  ==============================================  ======================================  ==================
ID     Severity  Failing case                                   Fix                                             Covered by                              State
=====  ========  =============================================  ==============================================  ======================================  ==================
DR-01  serious   Issue to idle lanes only loses operand         One-deep descriptor queue per lane; the next    Model's step count; testbench run       open
                 prefetch; a list schedule gives 5,760 to       job's first operands load during the last k     workload (step_cycles)
                 6,080 cycles against 5,500                     step (specification 4.4)
DR-02  serious   K, S and S⁻¹ reused A's region; a P job        Own region for every intermediate; ready bits   Assertion in the sequencer; testbench   open
                 loaded K(0,0) from A's data before K was       clear at step start and set at the write edge   runs workload and measurements
                 written                                        of a tile's last word (specification 3.2, 4.3)
DR-03  serious   Padded rows give zero pivots for every m < 8;  8x8 order with identity padding; pivot must be  Testbench runs measurements (m = 1, 4,  open
                 an infinite pivot passed and made NaN          positive, finite and normal (specification 6)   5, 8) and pivots
DR-04  serious   Registers behind closed gates missed the       Gate enables forced on during reset; minimum    Testbench run random_reset; assertion   open
                 synchronous reset from a random start          reset of 8 cycles (interface 3)                 in the lane
DR-05  serious   Host loads, readback and step start met a      Two buffers of F, Q, H, R; P loads, readback    Testbench run meetings                  open
                 running step on one word                       and step start wait for the step's end
                                                                (interface 6)
DR-06  moderate  Loop-order inverse takes 900 to 1,900 cycles   Fixed list-scheduled program (specification     Model's inverse count                   open
                                                                6.3)
DR-07  moderate  Port 1 address pins face away from the band    Port 1 address register east of each bank; the  Routed top sign-off slack and           met in run T5
                 and carry a 0.04 ns transition limit           pins listed as macro pins with the reason       electrical checks
DR-08  moderate  A beat passed in the cycle reset was asserted  Ready and valid ANDed with the synchronizer     Testbench run reset_beat                open
                                                                output (interface 3)
DR-09  moderate  A configuration packet had no point of effect  Lane configuration only between steps; no       Testbench run meetings                  open
                                                                spare gates (interface 6)
DR-10  moderate  South-north wires may exceed the channels      Die 3,150 um wide with end corridors; plain     Wire count (specification 9); global    routed in run T5
                                                                channels; buses in the west corridor            route overflow; router violations       with no overflow
                                                                                                                                                        or router
                                                                                                                                                        violation
DR-11  moderate  Farthest clock sinks are in the north-east     Scripted trunk of strong buffers; skew shared   Flat clock check over both levels       open: 7.20 ns
                 strip, not in L3                               out between levels                                                                      insertion at ss in
                                                                                                                                                        run T5 (pending)
DR-12  moderate  met4 straps cannot cross lanes or banks; SRAM  met5 horizontal everywhere, met4 outside lanes  Sign-off drop figure at each level;     met in runs L4 and
                 power twice the plan's figure                  and banks; edge feeds                           summed drop check                       T5
R2-1   serious   Swapping all four buffers at each step made    Each matrix swaps only if loaded since the      Testbench run workload (H and R kept)   fixed in the
                 step 2 read H and R from a never-loaded        previous step start; a reload sends every tile                                          specification
                 buffer                                         (interface 2.3)
R2-2   moderate  Port delays had no clock reference; 6.8 ns     Port budgets count from the mean clock arrival  Sign-off sdc and clocks checks; clock   settled in the
                 insertion plus 5.0 ns output delay exceeds     at the port registers; the SoC delivers the     report                                  specification;
                 the period if counted from the pin             DMA clocks at that arrival (integration notes)                                          shares in section
                                                                                                                                                        8 (R3-2)
R2-3   serious   After reset in mid-packet, the rest of the     Discard input words through the first TLAST     Testbench run reset_beat                fixed in the
                 payload was decoded as commands                after reset; host sends a NOP first (interface                                          specification
                                                                3)
R2-4   moderate  A delayed interrupt clear removed the next     Numbered events; the clear names the last       Testbench run malformed (delayed        fixed in the
                 step's interrupt                               event handled (interface 5)                     clear)                                  specification
R3-1   moderate  A 7 mm² slot of 3:2 is 3,240.4 x 2,160.2 um;   None: the requirements give the slot as an      Outline check; floorplan check in CI    no fix
                 the die, 2,184.16 um tall after the south      area and an aspect of about 3:2, which the die
                 band grew to 280 um, overhangs it by 23.9 um   meets (6.92 mm², 1.451:1); fixed sides are for
                                                                the SoC to state
R3-2   moderate  Nothing in the specification shared drop,      Shares stated in specification 8; res_s_valid   Sign-off at each level; summed drop,    fixed in the
                 insertion, skew or lane port paths between     and res_n_valid named as the lane outputs that  flat timing and flat clock checks       specification
                 the levels; a lane at 2% and a top at 1.5%     also feed the grant
                 would each pass and sum to 3.5%
R3-3   minor     The floorplan table's rows sum to 2,073.5 um,  Strips, margins and grid rounding stated under  Outline check                           fixed in the
                 not the die's 2,184.16 um                      the table (specification 9)                                                             specification
=====  ========  =============================================  ==============================================  ======================================  ==================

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
