.. ---------------------------------------------------------------------------
.. kcp_release_1_7.rst : release 1.7, scan_en at sign-off, and its runs
.. ---------------------------------------------------------------------------

=================================================================================
Runs T24a to T24c, L23, T24, TE4, L24, T25, HV9, C17a and C17b: release 1.7
=================================================================================

The release call ran at commit 24a294f, and release 1.7 is d77f1f3, which
differs from it only in the routed timing report (section 5). It times ``scan_en`` at sign-off at both
levels and lets the top's timing ECO stage keep a round that repairs hold.
``make signoff SIGNOFF_FLAGS=--record THREADS=6`` was called once in a
clean clone of that commit, with an empty build folder, an empty HOME and
the locked limits beside the checkout, from 03:08:49 to 06:07:14 on the
build machine. It built both base levels from their RTL to GDS and signed
them off (runs L23 and T24), ran the project's own checks, built the
metal-only ECO top of release 1.6 on the base top and signed it off (run
TE4), and ran the own checks on the ECO build; it ended with ``signoff: 0 failed``.
The test command ran beside it in a clean clone of its own (runs C17a and
C17b, section 5). The base levels were signed off with ``--release`` on a
copy of the call's build and clone once their own sign-off runs had ended
(runs L24 and T25), and ``make handoff`` ran on the call's build (run HV9).

1. Faults and fixes
===================

Both sign-off modes held ``scan_en`` constant by case analysis, at 0 in
``func`` and at 1 in ``shift``, at both levels. No sign-off path started at
it, so its trees to the SCE pins of the scan flops (about 8,900 in a lane)
and to the TE pins of the clock gates were timed by the flow alone: in the
lane at the clock-tree repair, on placement estimates, and in the top in its
timing ECO stage. The port slack report wrote ``none`` for ``scan_en``, and
the table of port groups dropped it, so its rows ``scan_en, scan_in`` gave
the slack of ``scan_in`` alone.

The shift mode now leaves ``scan_en`` free at 40 ns, with its port budget
(0 to 4.0 ns at the top, −0.05 to 3.00 ns at the lane), so that setup and
hold at ss and ff cover the enable's own paths as well as the shift and
capture paths. Two more places held the same fault:

- The lane's views were written from its functional constraints, so the
  top's sign-off had no check at a lane's ``scan_en`` pin. The views that
  sign-off, the hand-off and the routed timing read are now written with
  ``scan_en`` free, and carry its setup and hold at the pin.
- The hand-off set's views were written from the functional stand-alone
  constraints, so an SoC timer had no check at ``scan_en`` either. They are
  now written from the shift ones. A lane view written from the shift
  constraints and one written at the functional period with ``scan_en``
  free differed in two table values, in the fifth decimal.

The port group table gives ``scan_en`` and ``scan_in`` rows of their own,
reads ``none`` where no path of a group is timed and names a port that
has no timed path beside timed ones of its group.

The top's timing ECO stage kept the round with the best score, and the
score counted setup at ss and the slew and load misses but not hold at ff.
A round with a hold miss now scores like one with a setup miss, below every
round that meets both. In the base top every round meets hold, so the stage
keeps round 3 as before:

.. code-block:: text

   routed   setup   -0.138 ns (TNS   -0.530)  hold    0.070 ns  slew    4  capacitance    1
   round 1  setup   -0.097 ns (TNS   -0.106)  hold    0.085 ns  slew   26  capacitance    6  nets changed 93
   round 2  setup    0.123 ns (TNS    0.000)  hold    0.070 ns  slew    3  capacitance    1  nets changed 143
   round 3  setup    0.223 ns (TNS    0.000)  hold    0.061 ns  slew    3  capacitance    1  nets changed 45
   round 4  setup   -0.590 ns (TNS   -0.761)  hold    0.062 ns  slew    7  capacitance    3  nets changed 28
   round 5  setup    0.207 ns (TNS    0.000)  hold    0.057 ns  slew    3  capacitance    1  nets changed 35
   kept     round 3

2. Trials
=========

A new top with the OVERRUN patch taken into its RTL was tried first, so
that the flag would be in the base and the metal-only ECO could leave the
build. Each trial ran in a working tree on 2efd717, with the lane of release
1.5, and stopped at global route.

======  ==========================================  ===========================================
Trial   Change                                      Global route
======  ==========================================  ===========================================
T24a    the patch in the RTL; the top's flow reads  setup −2.722 ns at ss, at
        the lane views with ``scan_en`` free        ``u_lane3/scan_en``; hold +0.103 ns at ff
T24b    as T24a, and the flow's ``scan_en`` input   hold −25.827 ns at ff: the timer held the
        delay set to −26.0 ns at most, for setup    early delay to the late one
        at the shift period
T24c    the patch in the RTL; the top's flow reads  failed with congestion: 120,423 tracks
        the lane views with ``scan_en`` held low    over, 80 gcell edges short of free tracks,
                                                    12.1% of the die above 100%
======  ==========================================  ===========================================

T24a shows why the top's flow keeps views with ``scan_en`` held low. The
flow times every path at the functional period, and a lane needs 2.98 ns
at ss behind its ``scan_en`` pin (the view's setup), after the port's
4.0 ns and 2.5 ns of the top's tree:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
                             6.04    6.04   clock network delay (propagated)
                             4.00   10.04 ^ input external delay
        2    0.22    0.34    0.66   12.56 ^ rebuffer14970/Y (sky130_fd_sc_hd__bufinv_16)
                     0.34    0.02   12.58 ^ u_lane3/scan_en (kcp_lane)
                            10.00   10.00   clock clk (rise edge)
                             3.14   13.14   clock network delay (propagated)
                            -2.98    9.86   library setup time
                                   -2.72   slack (VIOLATED)

In shift mode the same path has 30 ns more. T24b's late input delay of
−26.0 ns would have judged setup as in shift without an exception, but the
timer took the early delay as −26.0 ns as well, which failed hold on every
``scan_en`` path. T24c's global route overflowed where release 1.5's top,
from the same scripts, ends with 90,821 tracks over and no gcell edge short
(run T18): the few gates of the patch moved the whole placement. The base
therefore keeps release 1.5's RTL, and the flag stays the metal-only ECO of
release 1.6.

3. The base
===========

The call rebuilt each level's final DEF and GDS byte for byte equal to
release 1.6's (run record of release 1.6, section 1), with the timing ECO
stage run again under its new score. The following table gives the SHA-256
digests (first 16 hex digits).

======================  ================  ================
File                    Release 1.7 call  Release 1.6 call
======================  ================  ================
kcp_lane 6_final.def    112b25edef16a71c  112b25edef16a71c
kcp_lane 6_final.gds    66ae2442d618f3bc  66ae2442d618f3bc
kcp_top 6_final.def     1d172836d32cab82  1d172836d32cab82
kcp_top 6_final.gds     5dcf92e9262441d3  5dcf92e9262441d3
======================  ================  ================

The following lines are the call's verdicts for the base and its own
checks.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 265 s
   PASS  lvs          9 of 9 items passed, 767 s
   PASS  drc          3 of 3 items passed, 1020 s
   PASS  mutants      2 of 2 items passed, 1221 s
   SIGNOFF PASS kcp_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   DONE sign-off of kcp_lane
   PASS  slack        48 of 48 items passed, 732 s
   PASS  lvs          11 of 11 items passed, 1671 s
   PASS  mutants      2 of 2 items passed, 2020 s
   PASS  drc          3 of 3 items passed, 2456 s
   SIGNOFF PASS kcp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   DONE sign-off of kcp_top
   PASS  sum    VPWR  0.0153 % + 0.0698 % = 0.0851 % of 1.8 V (1.53 mV), within the 3% limit
   PASS  sum    VGND  0.0138 % + 0.0615 % = 0.0753 % of 1.8 V (1.36 mV), within the 3% limit
   PASS total toggle coverage 98.4% of 24708 bits, limit 85%
   own checks: 8 passed, 0 failed

The following table gives the sign-off figures that the shift mode changes,
against release 1.6's runs on the same layouts, from ``runs/signoff.csv``
and the runs' reports. Every figure of the functional mode is unchanged.
The exception that each level loses is the case analysis on ``scan_en`` in
shift.

===============================  ==================  ==================
Figure                           Release 1.6         Release 1.7
                                 (L21, T22)          (L23, T24)
===============================  ==================  ==================
Lane timed endpoints             36,218              45,367
Top timed endpoints              28,848              36,022
Lane exceptions                  2                   1
Top exceptions                   4                   3
Lane setup in shift, ss          +31.27 ns           +31.17 ns
Top setup in shift, ss           +4.68 ns            +4.68 ns
===============================  ==================  ==================

In shift mode the lane's worst setup path is now that of ``scan_en``
(+31.172 ns), and both levels' worst hold paths are the functional ones of
``func``. The top's worst shift setup stays the bound on ``rst_n``. The
flat check times 130,563 endpoints in shift against 86,762 in ``func``; its
worst shift setup paths from the top into the lanes end at clock gates'
SCE pins with +32.061 ns, and its worst hold is +0.049 ns at ff in both
modes.

The release bars on a copy of the call's build and clone:

.. code-block:: text

   signoff run -j 6 signoff/kcp_lane.toml --release --out build/signoff/kcp_lane_release   (05:15:01 to 05:36:37)
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS kcp_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   signoff run -j 6 signoff/kcp_top.toml --release --out build/signoff/kcp_top_release     (06:02:04 to 06:42:23)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kcp_top: 31 passed; not applicable: frozen, rebuilt, faults

The lane's bar ran beside the start of TE4, and the top's after the call's
sign-off runs had ended.

4. The ECO top
==============

TE4 is the sign-off of the ECO top that the call built on its base. Its
DEF equals that of run TE3 (SHA-256 327fed85d8d6cd99), and so do its
figures: setup +0.206 ns at ss and hold +0.066 ns at ff over the whole top,
setup in shift +4.678 ns, 0 cells added, removed, resized or moved. The
following lines are its verdict and the own checks of the ECO build.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 503 s
   OPEN  frozen       8 of 9 items passed, 542 s
   OPEN  antenna      0 of 1 items passed, 724 s
   OPEN  electrical   11 of 19 items passed, 727 s
   PASS  slack        48 of 48 items passed, 729 s
   PASS  lvs          11 of 11 items passed, 1742 s
   PASS  mutants      2 of 2 items passed, 2203 s
   PASS  drc          3 of 3 items passed, 2782 s
   SIGNOFF OPEN kcp_top_eco (not signed off): 28 passed; open: frozen, antenna, electrical; not applicable: rebuilt, faults, record
   DONE sign-off of the kcp_top ECO
   PASS ECO flat-timing
   PASS ECO overrun-gates
   PASS ECO overrun-gates-bad
   own checks of the ECO build: 9 passed, 0 failed
   signoff: 0 failed

The open items name the same nets and pins as TE3's, now also in shift
mode. The ECO build's flat timing gives setup +0.140 ns and hold +0.046 ns
in ``func`` and +4.678 and +0.046 ns in shift, with insertion 6.532 ns and
skew 0.698 ns. The ECO top was not run with ``--release``, since its items
are open.

5. Test command and hand-off
============================

C17a ran the test command at 24a294f beside the call and failed: its
request for the top's routed timing passed the sign-off lane views, which
are target-specific variables of that report, to every layout stage that
the report depends on, so the top was built with them. From the repair
stage on it differed from the call's top (DEF ``a28ba682d9c698b0``), missed
setup (routed −1.654 ns) and left the ECO stage without a route:

.. code-block:: text

   negative routed slack: func   setup        -1.654       -3.688       ss
   splice_def: the routing session's DEF lacks 1 listed nets, such as u_packet.handled[7]
   FAIL kcp_top routed-slack (11 s)
   FAIL kcp_top eco-routed-slack (1143 s)

It was stopped after 27 items had passed and 6 failed. The call itself
does not make that report, and its top equals release 1.6's. d77f1f3 gives
the views to the report's own session on its command line, as the ECO's
routed timing already did. C17b ran the test command at d77f1f3 from
04:45:46 to 06:04:04, beside the call and the lane's release bar, and
passed 38 of 38 items in 78 minutes; its base top's DEF is
``1d172836d32cab82``, the call's, and its ECO top took 92 spares with 16
repeaters, as the call's. It was not repeated alone.

HV9 ran ``make handoff`` on the call's build after T24, at 4 threads, in 11
minutes. Every check of the set passed:

.. code-block:: text

   RESULT PASS: 12 of 12 constraint files agree
   RESULT PASS: 88 of 88 rows agree; largest difference among those that agree 0.470 ps (kcp_top shift tt_025C_1v80 output_setup at scan_out[10])
   RESULT PASS: 60 of 60 rows agree, 28 not judged; largest difference among those that agree 2.676 ps (kcp_top func ff_n40C_1v95 hold at s_axis_tdata[28])

Its port tables (``reports/port_slacks.rpt``) give ``scan_en`` a row of its
own, with no timed path in ``func`` and these figures in shift:

.. code-block:: text

   kcp_top (worst slack in ns; 'none' where no timed path starts or ends at the ports)
   ports                                count   func setup ss    func hold ff  shift setup ss   shift hold ff
   scan_en                                  1            none            none          24.975           0.165
   kcp_lane (worst slack in ns; 'none' where no timed path starts or ends at the ports)
   ports                                count   func setup ss    func hold ff  shift setup ss   shift hold ff
   scan_en                                  1            none            none          31.172           0.552

The views of both levels hold a setup and a hold check at ``scan_en``. The
manifest names the commit as 24a294f-dirty, since the call's clone holds
the ``runs/signoff.csv`` that its ``--record`` wrote.
