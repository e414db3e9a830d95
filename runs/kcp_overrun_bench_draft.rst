.. ---------------------------------------------------------------------------
.. kcp_overrun_bench_draft.rst : runs OB1 to OB7, the OVERRUN bench
.. ---------------------------------------------------------------------------

===========================================
Runs OB1 to OB7: the OVERRUN bench (draft)
===========================================

Release 1.5 adds the OVERRUN error flag (bit 6, status word bit [14]) to the
top as a metal-only ECO. The flag is set when the event count, advancing by
one or two at an edge, becomes equal to the last handled number or passes
it, so 256 or more events are unhandled. ``irq`` and the event count keep
release 1.4's behaviour. The extra bench ``kcp_top_overrun_tb`` tests the
flag from the ports of ``kcp_top`` alone. It was written from the rule of
the interface specification, sections 2.4, 4 and 5, without reading the
RTL change. The RTL runs take the patched copy of the sources in
``build/eco/src``, made by ``make eco-source`` with the patch of the change
in ``eco/``.

1. Bench
========

The bench has two runs. Run ``wrap`` counts reserved class headers, so
every event is a packet error. Run ``meetings`` times its packets against
step ends of n = 1 and m = 1, with F = 0, Q = H = P = 1 and R = 1, where
every step computes the same numbers and takes 1159 cycles. With R = −2
the step ends on a pivot error after 625 cycles. The following table gives
each case and the OVERRUN value that it must leave.

========  ===================================================================================  ========================
Run       Case                                                                                 OVERRUN after it
========  ===================================================================================  ========================
wrap      255 unhandled events                                                                 clear
wrap      256 unhandled events, ``irq`` low                                                    set
wrap      257 unhandled events                                                                 set
wrap      ERROR write of 0xFFFFFF80                                                            set, no flag changed
wrap      ERROR write of 0xFFFFFFC0                                                            clear, flags 2 to 5 kept
wrap      511 unhandled, after the clear at 257                                                clear
wrap      512 unhandled, the handled number passed again                                       set
wrap      ERROR write of 0x3F                                                                  set, flags 0 to 5 clear
wrap      handled number 3 ahead, after 2 events                                               clear
wrap      handled number 3 ahead, after the third event                                        set, ``irq`` low
wrap      reset with OVERRUN set                                                               clear, reset values
wrap      handled number 1 after reset, one event                                              set
meetings  step end and class header in one cycle, 255 unhandled                                set
meetings  step end and class header in one cycle, 254 unhandled                                set
meetings  step end and class header in one cycle, 253 unhandled                                clear
meetings  IRQ_CLEAR of the count in a step end's cycle, 255 unhandled before                   clear, 1 unhandled
meetings  IRQ_CLEAR one ahead of the count in a step end's cycle                               set, ``irq`` low
meetings  ERROR write of OVERRUN in the cycle of a step end that does not set it               clear
meetings  ERROR write of PIVOT and OVERRUN one edge before a pivot step end that sets OVERRUN  set, PIVOT set
meetings  the same write in the step end's cycle                                               set, PIVOT set
meetings  the same write one edge after                                                        clear, PIVOT clear
meetings  STATUS at five edges around that step end                                            with the count and PIVOT
========  ===================================================================================  ========================

Every STATUS read compares OVERRUN, flags 0 to 5, bit 15 (zero), the event
count, the handled number, the irq bit, the current copy of P and the
running bit, and the irq pin where no event is on its way. After each step
the cycle word must equal the step length, which places the step-end event
at a known edge.

2. Alignment at the ports
=========================

The bench cannot see inside the design, so run ``meetings`` first measures
every delay it needs at the ports. A delay is counted in edges from the
acceptance of a word to the change of ``irq`` that it causes. Each timed
word follows 24 idle edges, because a header taken just after a tile load
was decoded one edge later (3 edges in place of 2). The following table
gives the delays of run OB1, idle and with a step running, which must agree.

======================================================  =====  ============
Delay                                                   Idle   Step running
======================================================  =====  ============
reserved class header to the rise of ``irq``            2      2
IRQ_CLEAR of the count to the fall of ``irq``           2      2
ERROR payload without TLAST to the rise of ``irq``      2      2
(LONG), tail word at once and 6 edges later
======================================================  =====  ============

A packet is then offered for the edge that puts its effect at the step end
edge E, and the bench fails unless that edge takes it. Whether the two
changes met is read from the edges at which ``irq`` changed, as follows.

- With 255 unhandled, two events apart would bring the count to the
  handled number for at least one cycle and ``irq`` would fall. ``irq``
  stayed high, so the class header's event and the step end met at E.
- With 254 unhandled, ``irq`` fell exactly at E, so the header's event did
  not come after E.
- IRQ_CLEAR of the count with 255 unhandled, and one ahead with none
  unhandled, each leave ``irq`` unchanged only if the clear and the step
  end meet. ``irq`` did not change at any edge of either meeting.

Run OB7 (section 4) shows which of these checks fail when a packet is
offered one edge off.

3. Results
==========

Runs OB1 to OB6 ran on commit 2fa417a with ``eco/overrun.patch`` as an
untracked copy of the change. The netlist runs take release 1.4's routed
lane (``build/kcp_lane/6_final.v``) and, for the top, the netlist named,
with the kit's cell models without timing, as in the project's other netlist
simulations. The following table gives the runs.

=====  ==========================================================  ======  ==========================================
Run    Command                                                     Time    Result
=====  ==========================================================  ======  ==========================================
OB1    ``make overrun-bench`` (the simulator, ``build/eco/src``)   3.6 s   PASS, wrap 0.4 s, meetings 1.1 s
OB2    ``make overrun-bench-bad`` (the simulator, ``rtl/``)        3.1 s   PASS, both runs failed on OVERRUN
OB3    ``make overrun-gates-bad``, routed top of release 1.4       4.6 s   PASS, both runs failed on OVERRUN
OB4    ``make overrun-gates OVERRUN_NETLIST=``                     3.9 s   PASS, wrap 0.4 s, meetings 1.8 s
       ``build/kcp_top_eco/1_synth.v``
OB5    ``make overrun-gates``                                      1.8 s   FAIL, no ``build/kcp_top_eco/6_final.v``
OB6    ``make overrun-bench-verilator``                            15.7 s  PASS, build 12.9 s, wrap 0.0 s,
                                                                           meetings 0.6 s
=====  ==========================================================  ======  ==========================================

OB4's top is the synthesized netlist of the patched RTL (``make
LEVEL=kcp_top eco-synth``), not a routed one. OB5 fails because the ECO
stage has not yet written its routed top, and ``make overrun-gates`` is the
run that judges it once it exists. The following lines are from OB1.

.. code-block:: text

   two events with 255 unhandled: event count 9 to 11, irq changes rise at -1154 relative to the step end, OVERRUN 1
   two events with 254 unhandled: event count 11 to 13, irq changes rise at -1154 fall at 0 relative to the step end, OVERRUN 1
   two events with 253 unhandled: event count 13 to 15, irq changes rise at -1154 relative to the step end, OVERRUN 0
   IRQ_CLEAR of the count in the step end's cycle: handled 15, event count 15 to 16, irq changes rise at -1154 relative to the step end, OVERRUN 0
   IRQ_CLEAR one ahead in the step end's cycle: handled 17, event count 16 to 17, irq changes none relative to the step end, OVERRUN 1
   ERROR write -1 edges from a pivot step end: PIVOT 1, OVERRUN 1, expected 1
   ERROR write 0 edges from a pivot step end: PIVOT 1, OVERRUN 1, expected 1
   ERROR write 1 edges from a pivot step end: PIVOT 0, OVERRUN 0, expected 0
   STATUS 0 edges from a pivot step end: event count 24, running 1, PIVOT 0, OVERRUN 0, irq 1
   STATUS 1 edges from a pivot step end: event count 26, running 0, PIVOT 1, OVERRUN 1, irq 0
   meetings: 15544 edges
   BENCH PASS

OB2 and OB3 are the bench's bad inputs. The base RTL and the base routed
top lack the flag, and each run must fail with a line that names it. Both
printed the same first lines:

.. code-block:: text

   BENCH FAIL [wrap, 256 events unhandled, edge 305] 256 events unhandled: OVERRUN 0, expected 1 (event count 4, handled 4)
   BENCH FAIL [meetings, two events with 255 unhandled, edge 4475] after the two events: OVERRUN 0, expected 1 (event count 11, handled 10)

On the base top PIVOT read 1, 1 and 0 at the three ERROR write offsets,
as on the patched RTL, so the write timing taken from the LONG error agrees
with release 1.4's rule that a flag set in the cycle of its clear stays set.
The locked top testbench's run ``malformed``, which takes 256 unhandled
events with ``irq`` low, also passed on ``build/eco/src`` in the simulator.

4. Probe of the alignment checks
================================

Run OB7 ran ``meetings`` on the patched RTL from a scratch copy of the bench
outside the repository, with the class header and the IRQ_CLEAR of the
meetings offered one edge late and then one edge early. The following table
gives which checks failed.

=====================================  =======================  =======================
Case                                   One edge late            One edge early
=====================================  =======================  =======================
two events, 255 unhandled              fails (irq fall at 0)    fails (irq fall at −1)
two events, 254 unhandled              fails (irq fall at +1)   passes
two events, 253 unhandled              passes                   passes
IRQ_CLEAR of the count                 fails (irq, OVERRUN)     fails (irq)
IRQ_CLEAR one ahead                    fails (irq, OVERRUN)     fails (irq)
=====================================  =======================  =======================

5. Not checked
==============

The following points are not told by the bench, or were not run.

- With 254 unhandled, a class header one edge early and with 253 either way
  gives the same ``irq`` at the ports, so these two cases rest on the
  delays that the 255 case showed to align. The outcome of the rule is the
  same there whether or not the events meet, except for 254 on a design
  that lacks the term for two events that reach the handled number.
- The edge at which an ERROR write acts is not seen at the ports. The bench
  takes it as the edge of the LONG error of the same payload word sent
  without TLAST, which the interface specification, section 5, implies but
  does not state. PIVOT is set at the same step end edge and cleared by the
  same write, so a wrong calibration shows as PIVOT failing too, and only
  a design wrong in the same way for both flags would pass.
- The STATUS reads show that OVERRUN is taken with the rest of the word,
  but not the edge at which the header is decoded.
- The routed netlist of the ECO top (OB5). It is run by ``make
  overrun-gates`` once ``make LEVEL=kcp_top eco`` has written it.
- Faults inside the change. The bench was not run on planted faults of the
  patched RTL, because that needs its text. The sign-off command's mutant
  check counts the bench once it is an extra bench of the ECO's
  configuration.
- Reset was applied once, idle, at the minimum length, with OVERRUN set.
  Reset during a step or in the cycle of an event that sets the flag was
  not run. Only reserved class headers and step ends were used as events,
  and one step size.
