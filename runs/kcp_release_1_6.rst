.. ---------------------------------------------------------------------------
.. kcp_release_1_6.rst : release 1.6, its base, its ECO top and their runs
.. ---------------------------------------------------------------------------

====================================================================
Runs L21, T22, TE3, L22, T23, MP7, C16a, C16b and HV8: release 1.6
====================================================================

Release 1.6 is commit 36fb373. It keeps the base of release 1.5 at both
levels and makes the OVERRUN flag again as a metal-only ECO of the top on
it, with the logic and the stage of the specification, section 12.
``make signoff SIGNOFF_FLAGS=--record THREADS=6`` was called once in a
clean clone of that commit, with an empty build folder, an empty HOME and
the locked limits beside the checkout, from 15:47:28 to 17:28:39 on the
build machine. It built both base levels from their RTL to GDS and signed
them off (runs L21 and T22), ran the project's own checks, built the ECO
top on the base top and signed it off (run TE3), and ran the own checks on
the ECO build; it ended with ``signoff: 0 failed``. ``make mutant-proofs``
(run MP7) and the test command (run C16a) ran beside it in clean clones of
their own, and the test command ran again with nothing else running (run
C16b). The base levels were then signed off with ``--release`` on a copy
of the call's build (runs L22 and T23), and ``make handoff-eco`` ran on the
same copy (run HV8).

1. The base
===========

The base's sources (``rtl/``, ``constraints/``, ``flow/`` and the levels'
settings) are those of release 1.5's commit 6be1581. The call rebuilt each
level's final DEF and GDS byte for byte equal to release 1.5's, which were
built again from 6be1581 in a clean clone of their own for the comparison.
That rebuild ran ``make LEVEL=kcp_lane gds views`` and then ``make
LEVEL=kcp_top gds`` with ``THREADS=4`` from 18:14:54 to 18:32:23, so it
also shows release 1.5's base rebuilding from its commit; releases 1.0 to
1.4 were not rebuilt for this release. The following table gives the
SHA-256 digests (first 16 hex digits).

======================  ================  ================
File                    Release 1.6 call  6be1581 rebuilt
======================  ================  ================
kcp_lane 6_final.def    112b25edef16a71c  112b25edef16a71c
kcp_lane 6_final.gds    66ae2442d618f3bc  66ae2442d618f3bc
kcp_top 6_final.def     1d172836d32cab82  1d172836d32cab82
kcp_top 6_final.gds     5dcf92e9262441d3  5dcf92e9262441d3
======================  ================  ================

The following lines are the call's verdicts for the base and its own
checks.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 173 s
   PASS  drc          3 of 3 items passed, 562 s
   PASS  mutants      2 of 2 items passed, 671 s
   SIGNOFF PASS kcp_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   DONE sign-off of kcp_lane
   PASS  slack        48 of 48 items passed, 399 s
   PASS  lvs          11 of 11 items passed, 882 s
   PASS  drc          3 of 3 items passed, 1485 s
   SIGNOFF PASS kcp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   DONE sign-off of kcp_top
   PASS  sum    VPWR  0.0153 % + 0.0698 % = 0.0851 % of 1.8 V (1.53 mV), within the 3% limit
   PASS  sum    VGND  0.0138 % + 0.0615 % = 0.0753 % of 1.8 V (1.36 mV), within the 3% limit
   PASS total toggle coverage 98.4% of 24708 bits, limit 85%
   own checks: 8 passed, 0 failed

The release bars on the copy of the call's build:

.. code-block:: text

   signoff run -j 6 signoff/kcp_lane.toml --release --out build/signoff/kcp_lane_release   (18:14:54 to 18:27:17)
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS kcp_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   signoff run -j 6 signoff/kcp_top.toml --release --out build/signoff/kcp_top_release     (18:27:17 to 18:52:53)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kcp_top: 31 passed; not applicable: frozen, rebuilt, faults

The base's figures equal release 1.5's (runs L20 and T21): setup lane
+1.269, top +0.212 ns at ss; hold lane +0.064, top +0.069 ns at ff; flat
setup +0.057 and hold +0.049 ns; flat insertion 6.530 ns and skew 0.698 ns,
with sign-off's ``clock_skew_ns`` of the top 0.830 ns; power 17.77 mW a
lane, 198.41 mW for the block and 42.95 mW in the top's own cells.

2. The ECO top
==============

TE3 is the sign-off of the ECO top that the call built on its base, whose
DEF equals that of trial EM15 in the main build and of both test command
runs (SHA-256 327fed85d8d6cd99). The following lines are its verdict, the
checks that it leaves open with their first items, and the own checks of
the ECO build.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 277 s
         fail nets: 3 nets break an antenna rule: eco_051 on met3 at spare_s000_buf/A (ratio 3098.25,
         at most 2952.08), eco_d0 on met2 at spare_g001_flop/D (ratio 1576.21, at most 400.00),
         net4440 on met3 at u_bank_write.south_write[0].data[15]$_DFF_P_/D (ratio 3123.87, at most 2956.40)
   PASS  equiv        6 of 6 items passed, 315 s
   OPEN  electrical   11 of 19 items passed, 316 s
         fail slew/func/ss_100C_1v60: 4 pins over; worst spare_s003_xnor2/Y 2.658 ns (at most 1.49),
         spare_s001_xnor2/A 2.658 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 2 pins over; worst spare_s003_xnor2/Y 76.96 fF (at most 40.29),
         spare_s010_xnor2/Y 49.9 fF (at most 40.29)
   PASS  slack        48 of 48 items passed, 318 s
   OPEN  frozen       8 of 9 items passed, 354 s
         fail layer/met4: 2 changes: _01576_ (M3M4_PR new at 346.09 547.075), _01639_ (M3M4_PR gone
         from 408.205 607.96)
   PASS  lvs          11 of 11 items passed, 934 s
   PASS  mutants      2 of 2 items passed, 1447 s
   PASS  drc          3 of 3 items passed, 1537 s
   SIGNOFF OPEN kcp_top_eco (not signed off): 28 passed; open: frozen, antenna, electrical; not applicable: rebuilt, faults, record
   DONE sign-off of the kcp_top ECO
   PASS ECO flat-timing
   PASS overrun bench wrap on build/kcp_top_eco/6_final.v, 1.2 s
   PASS overrun bench meetings on build/kcp_top_eco/6_final.v, 4.2 s
   PASS overrun-gates-bad: build/kcp_top/6_final.v failed every run on the missing flag
   own checks of the ECO build: 9 passed, 0 failed
   signoff: 0 failed

The electrical lines at tt and in shift mode name the same pins. The frozen
check's other items pass: 0 cells added, removed, resized or moved, and
via4, met5, the clock tree and the pins as signed off. The flat timing of
the ECO build over both levels gives setup +0.140 ns at ss and hold +0.046
ns at ff, with insertion 6.532 ns and skew 0.698 ns. The overrun bench
fails on the base's routed netlist, as it should, with OVERRUN 0 where 1
is expected after 256 unhandled events and after two events at 255 and 254
unhandled. The ECO top was not run with ``--release``, since its items are
open and the release bars admit nothing open.

3. ECO record
=============

The stage's reports of the call (``build/kcp_top_eco/reports``) give the
following record of the ECO top of TE3.

3.1 Spares used
---------------

92 spares in 13 clusters carry the patch, 16 of them as repeaters, and the
router's antenna repair took the spare diodes of clusters s000, s001 and
s002. The following table gives the spares used by kind and cluster, from
the stage's edits and the final DEF.

=======  =====  =====  =====  =====  =====  =====  =====  =======  =====  =====
Cluster  a21oi  buf_4  inv_2  inv_4  nand2  nor2   o21ai  sdfxtp   xnor2  Total
=======  =====  =====  =====  =====  =====  =====  =====  =======  =====  =====
g001     -      -      1      -      -      -      -      1        -      2
g002     -      -      1      -      -      -      -      1        -      2
s000     -      1      1      -      -      -      -      1        -      3
s001     -      1      1      1      3      1      1      -        1      9
s002     2      1      1      1      3      2      2      -        1      13
s003     1      1      1      1      3      1      -      -        1      9
s004     -      1      1      1      1      -      -      -        1      5
s005     -      1      -      1      -      -      -      -        -      2
s006     -      1      -      -      -      -      -      -        -      1
s007     -      1      1      1      2      -      1      -        1      7
s008     -      1      1      1      3      2      2      -        1      11
s009     -      1      1      1      3      3      2      1        1      13
s010     1      1      -      1      3      -      2      -        1      9
s011     1      1      1      -      1      1      -      -        1      6
Total    5      12     11     9      22     10     10     4        9      92
=======  =====  =====  =====  =====  =====  =====  =====  =======  =====  =====

All cells are of drive 1 but buf_4, inv_2 and inv_4. The four flops hold
``count_low_q[0]`` and ``[1]`` (g001, g002), ``error_flags[6]`` (s009) and
``status_snapshot[25]`` (s000). The spares within reach were all 12 buf_4
and 9 xnor2, 22 of 26 nand2, 9 of 12 inv_4 and 11 of 21 inv_2.

3.2 Patch nets
--------------

The patch joins 132 nets that gain or lose pins: 86 new nets, 42 base nets
kept on their wire with tap nets to their new pins, and 4 routed again
whole. Their wire is 24,428 um, of which 18,957 um is new. The router moved
687 other nets aside on met1 to met3 with the same pins, adding 905 um.

=====================================  =============================================
Figure                                 Value
=====================================  =============================================
Longest patch net                      ``_01576_``, 1,348.5 um (1,199.4 um signed off),
                                       kept with its met4 and met5 wire
Longest new net                        ``eco_i13_repeated``, 659.6 um
Longest straight run                   216.2 um (``eco_d0``, to the flop of g001)
Layers of new nets                     li1 to met3
Base nets with held met4 or met5       10, joined by 13 taps on met1 to met3
met4 changes                           ``_01576_`` (a via3 added) and ``_01639_``
                                       (routed again whole on met1 to met3)
=====================================  =============================================

3.3 Timing through the patch
----------------------------

The flow's extraction of the ECO layout gives the patch's worst setup at ss
of +0.269 ns, to the status snapshot's flop, and its worst hold at ff of
+0.584 ns, to the count copy in g001. Sign-off's whole top gives +0.206 ns
and +0.066 ns. The worst setup path, from ``reports/eco_paths.rpt``:

.. code-block:: text

   Startpoint: u_packet.event_count[1]$_DFF_P_
   Endpoint: spare_s000_flop (rising edge-triggered flip-flop clocked by clk)
   Fanout     Cap    Slew   Delay    Time   Description
        6    0.07    0.99    1.38    7.27 ^ u_packet.event_count[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
        5    0.15    0.66    1.00    8.27 ^ spare_s010_buf/X (sky130_fd_sc_hd__buf_4)
        1    0.05    0.75    0.92    9.18 v spare_s004_nand2x2/Y (sky130_fd_sc_hd__nand2_1)
        2    0.01    0.48    0.66    9.84 ^ spare_s010_o21aix2/Y (sky130_fd_sc_hd__o21ai_1)
        1    0.04    0.70    0.79   10.63 v spare_s010_a21oix2/Y (sky130_fd_sc_hd__a21oi_1)
        2    0.14    0.98    1.05   11.68 ^ spare_s004_invx2/Y (sky130_fd_sc_hd__inv_2)
        2    0.03    0.15    0.67   12.35 ^ spare_s000_buf/X (sky130_fd_sc_hd__buf_4)
        1    0.03    0.57    0.54   12.89 v spare_s001_nand2/Y (sky130_fd_sc_hd__nand2_1)
        1    0.03    1.08    1.12   14.01 ^ spare_s002_a21oi/Y (sky130_fd_sc_hd__a21oi_1)
        1    0.00    0.23    0.38   14.39 v spare_s001_o21aix2/Y (sky130_fd_sc_hd__o21ai_1)
        1    0.03    0.09    0.38   14.77 v spare_s001_buf/X (sky130_fd_sc_hd__buf_4)
                                 14.77   data arrival time
                                 15.04   data required time
                                  0.27   slack (MET)

The worst hold path runs from ``u_packet.event_count[0]`` through the buf_4
of cluster s011 to ``spare_g001_flop/D``: arrival 2.50 ns, required 1.91
ns, slack +0.58 ns.

3.4 Spare map
-------------

.. image:: images/spares_kcp_top_eco.png
   :width: 600
   :alt: the ECO top of TE3, with the spares that the overrun flag took in green

The map is drawn from TE3's final DEF by ``scripts/spare_map.py`` at 4 um a
pixel: full clusters red, small ones blue, and the 95 spares taken (the 92
patch cells and the three diodes) green.

4. Other runs
=============

MP7 (``make mutant-proofs`` in a clean clone, 15:47:37 to 16:28:35, beside
the call) proved every survivor's miter and failed every bad input, as
expected, ending ``mutant proofs: 0 failed``.

C16a ran ``.ci/run`` in a clean clone with an empty HOME beside the call
and MP7, and C16b alone: both passed 38 of 38 items, in 39 and 42 minutes.
C16c, alone at 93b6d86, which declares the release, passed 38 of 38 in 43.
The release asks for 30. In C16b the base layout of both levels and its
checks took 23 minutes (lane flow 104 s, top flow 1,042 s), the ECO stage
with its routed timing 16 minutes (938 s) and the ECO's further checks 4.
The spare assignment ran twice, about six minutes each, since
the first route left a violation at two taken spares of cluster s010, and
the stage ran once more (53 s) in the route check, because its second
round rewrites the assignment that the stage's stamp hashes.

HV8 ran ``make handoff-eco`` on the copy of the call's build, and then
``make -k handoff-eco`` to see the comparisons that the first run left
behind. The ECO top's set is not complete: make stops at the check of the
router's timer, which writes the timing views, against the sign-off runs.

.. code-block:: text

   RESULT PASS: 12 of 12 constraint files agree
   kcp_top   func   ss_100C_1v60   setup WNS                       0.206106      0.096406        -109.700  FAIL
   kcp_top   func   ss_100C_1v60   output_setup at scan_out[10]    0.534100      0.096404        -437.696  not judged
   RESULT FAIL: 56 of 57 rows agree, 30 not judged; largest difference among those that agree 2.749 ps
   RESULT PASS: 87 of 87 rows agree; largest difference among those that agree 0.388 ps

The set's figures from sign-off's timer agree with TE3 on all 87 rows. The
router's timer gives the ECO top a design setup WNS of +0.096 ns at ss,
which is the output ``scan_out[10]``: that timer reads an output delay
with a reference pin from the early clock arrival, and its output slacks
stand apart from sign-off's, here by 0.44 ns (0.534 ns in sign-off; the
integration notes, section 8, give up to 0.45 ns). The check sets output rows apart but
still compares the design WNS, which agreed on the base top's set (run
HV6). Why the ECO top's ``scan_out[10]`` path became the router's worst was
not traced. The check was not changed in this release, since it belongs to
the base's flow.
