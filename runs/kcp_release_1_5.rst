.. ---------------------------------------------------------------------------
.. kcp_release_1_5.rst : release 1.5, its base, its ECO top and their runs
.. ---------------------------------------------------------------------------

================================================================
Runs T18, EM9, TE1, L18 to L20, T19 to T21 and TE2: release 1.5
================================================================

Release 1.5 is commit 6be1581. It holds the base of both levels with spare
cells, and the metal-only ECO of the top that makes the OVERRUN flag on
them. ``make signoff SIGNOFF_FLAGS=--record`` was called once in a clean
clone of that commit, with an empty build folder, an empty HOME and the
locked limits beside the checkout, from 09:32:57 on the build machine. It
built both base levels from their RTL to GDS and signed them off (runs L20
and T21), ran the project's own checks, built the ECO top on the base top
and signed it off (run TE2), and ran the own checks on the ECO build. Both
base DEFs equal those of the main build byte for byte, on which the lane
and the top were signed off with ``--record`` (runs L18 and T19) and with
``--release`` (runs L19 and T20). ``make mutant-proofs`` ran in a clean
clone of its own (run MP6), and the test command in a third (run C15c).

1. The base
===========

T18 is the whole sign-off of the top with the richer full clusters, at
678921a in a working tree. It passed every check but the record, which held
release 1.4's figures, and the call's top (T21) is the same layout. The
following lines are the release call's verdicts for the base.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 571 s
   SIGNOFF PASS kcp_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   DONE sign-off of kcp_lane
   PASS  slack        48 of 48 items passed, 351 s
   PASS  drc          3 of 3 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 1162 s
   SIGNOFF PASS kcp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   DONE sign-off of kcp_top
   PASS  sum    VPWR  0.0153 % + 0.0698 % = 0.0851 % of 1.8 V (1.53 mV), within the 3% limit
   PASS  sum    VGND  0.0138 % + 0.0615 % = 0.0753 % of 1.8 V (1.36 mV), within the 3% limit
   PASS total toggle coverage 98.4% of 24708 bits, limit 85%
   own checks: 8 passed, 0 failed

The base levels were also signed off on the main build, whose DEFs equal the
call's, with ``--record`` (runs L18 and T19, SIGNOFF PASS with 28 and 30
passed) and then with ``--release`` (runs L19 and T20):

.. code-block:: text

   SIGNOFF PASS kcp_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS kcp_top: 31 passed; not applicable: frozen, rebuilt, faults

The ECO top was not run with ``--release``, since its misses are open and
the release bars admit nothing open.

The following table gives the base against release 1.4. The two thin
figures of release 1.4 moved as follows. The top's hold at ff rose from
+0.035 ns on a scan input to +0.069 ns (sign-off) and +0.049 ns (flat). The
router's overflow total at the top's last global route is 90,821 tracks
against 79,559, with no gcell edge short of free tracks in either; the run
record of the spare cells, section 4, splits the rise between the spares
(about 5%) and the new lane views (about 14%), and it is left open. The
top's sign-off skew rose from 0.791 to 0.830 ns, past the 0.8
ns that release 1.5 holds that figure to, from bank 1's port 0 strip registers at 6.219 ns; the
flat check over both levels reads 0.698 ns against the limit of 0.8 ns.

================================  ======================  ======================
Figure                            Release 1.4 (L15, T15)  Release 1.5 (L20, T21)
================================  ======================  ======================
Setup, lane / top                 +1.211 / +0.361 ns      +1.269 / +0.212 ns
Hold, lane / top                  +0.058 / +0.035 ns      +0.064 / +0.069 ns
Flat setup / hold                 +0.360 / +0.035 ns      +0.057 / +0.049 ns
Flat insertion / skew             6.277 / 0.506 ns        6.530 / 0.698 ns
Sign-off skew, lane / top         0.302 / 0.791 ns        0.301 / 0.830 ns
Clock pin slew at tt, lane / top  138 / 120 ps            136 / 111 ps
Power, lane / block / top's own   17.66 / 194.13 / 39.12  17.77 / 198.41 / 42.95
                                  mW                      mW
Summed drop, VPWR / VGND          0.081 / 0.075%          0.085 / 0.075%
Mutants, lane / top               29, 20 / 27, 19         29, 20 / 27, 19
Spare cells, lane / top           none                    288 (1.04%) / 816
                                                          (2.22%)
================================  ======================  ======================

2. The ECO top
==============

EM9 is the ECO stage on the base (make LEVEL=kcp_top eco in a working tree
of 2f82d34's files), and TE1 its whole sign-off, which stopped when the
build machine's disk filled, before LVS, DRC and mutants. TE2 is the call's
sign-off of the ECO top, built again on the clean base. Its layout differs
from EM9's (a third met4 change), since EM9's folder kept the spares that
earlier tries had left out. The following lines are the call's.

.. code-block:: text

   cone_plan: 2 new registers, 1 cut points, 0 changed endpoints with cones of their own, 40 cells copied, 0 proofs undecided
   spare_plan: the mapping fits the free spares (a21oi 5 of 24, inv 4 of 174, nand2 23 of 186, nor2 9 of 186, o21ai 6 of 24, xnor2 12 of 12), 2 cells written out in other kinds
   spare_plan: 61 patch cells on spares, half-perimeter sum 48077.4 um, 246 edits
   no way into taps eco_tap_7; their wire pieces are left out in the next try
   router violations                           1
   cells added                                 0
   cells removed                               0
   cells resized                               0
   cells moved                                 0
   OPEN  frozen       8 of 9 items passed, 174 s
   OPEN  electrical   7 of 19 items passed, 315 s
   OPEN  slack        47 of 48 items passed, 317 s
   OPEN  routing      4 of 6 items passed, 378 s
   OPEN  lvs          10 of 11 items passed, 682 s
   PASS  drc          3 of 3 items passed, 1080 s
   PASS  mutants      2 of 2 items passed, 1201 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN kcp_top_eco (not signed off): 26 passed; open: frozen, routing, lvs, slack, electrical; not applicable: rebuilt, faults, record
   DONE sign-off of the kcp_top ECO
   PASS ECO fourstate
   PASS ECO scan-shift
   PASS ECO latency
   FAIL ECO flat-timing
   PASS ECO outline-check
   PASS ECO ir-drop
   PASS ECO toggle-coverage
   PASS ECO overrun-gates
   PASS ECO overrun-gates-bad
   own checks of the ECO build: 8 passed, 1 failed
   signoff: 1 failed

The call took 73 minutes and ended ``signoff: 1 failed``, the ECO build's
flat timing check. The ECO's own flat timing check fails on the patch's setup miss (−5.877 ns
at ss, 5 endpoints), which no row of the pending list names for that check;
its hold (+0.048 ns), insertion (6.533 ns) and skew (0.698 ns) meet their
limits. The goals' cell counts of the frozen check are all 0, and sign-off's
equiv and rtl checks and its gate-level bench pass on the ECO netlist.

The ECO took 61 spares: 23 nand2, 12 xnor2, 9 nor2, 6 o21ai, 5 a21oi, 4
inverters and 2 flops, all in the twelve full clusters and their
neighbours (third map of the integration notes, section 10). The following
table gives its nets and paths.

==================================  ==================================================
Item                                Run TE2
==================================  ==================================================
ECO nets with other pins            114, 52 on their kept wire and 59 new
Nets moved aside on met1 to met3    589, with 897.8 um of wire added
ECO wire                            22,057 um, 14,168 um of it added
Longest ECO net                     _01576_, 1,313 um (its kept met4 and met5 held)
Layers of the new wire              li1, mcon, met1 to met3, via, via2
Nets with other met4, via4, met5    3 (via3 on _01576_, _01639_ and eco_029)
Setup at ss through the patch       −5.877 ns at spare_s009_flop/D
Hold at ff through the patch        +0.388 ns
==================================  ==================================================

The worst path runs from u_packet.state[1] through the base's own logic to
_21277_ (a32oi_1), whose output the patch reuses at 12.46 ns, 6.6 ns after
the clock edge, and which now drives 0.08 pF at 2.69 ns of slew. It then
passes spare_s011_xnor2, spare_s011_o21aix2, spare_s004_o21aix2,
spare_s003_a21oi and spare_s009_nor2, on 0.07 to 0.12 pF each, to
spare_s009_flop (error_flags[6]). The change needs all twelve xnor2 of the
full clusters, one in each, so the chain cannot stay local. Three attempts
were made on spares: one cell of each kind a full cluster (EM7, EM8: −12.5
and −19.0 ns), the richer mix of the base (EM9: −5.8 ns), and the retry of
unreachable taps (EM9). A fourth attempt would put three xnor2 in the
clusters nearest the packet interface, time the cone with the base's real
arrival times, prefer early equal nets to deep late ones, and use the spare
buf_4 as repeaters; it needs a new base. The ECO stays listed in
``signoff/pending`` with this run.

3. Other runs
=============

MP6 is ``make mutant-proofs`` in a clean clone of 6be1581: "mutant proofs:
0 failed" in 29 minutes. C15a is the test command in a clean clone of
9816aee, before the ECO stage ran the real change: "check: 33 passed, 0
failed" in 21.8 minutes. C15c is the test command in a clean clone of
6be1581, sharing the machine with the release call: "check: 38 passed, 0
failed" in 25.1 minutes, with the metal-only ECO stage, its checks and the
overrun bench on RTL and on the ECO netlist. HV6 is ``make handoff`` (set
``release``, the base lane and top) and HV7 ``make handoff-eco`` (set
``eco``, the ECO top with the base lane), both in the call's build.

.. code-block:: text

   HV6  RESULT PASS: 12 of 12 constraint files agree
   HV6  RESULT PASS: 87 of 87 rows agree; largest difference among those that agree 0.470 ps (kcp_top shift tt_025C_1v80 output_setup at scan_out[10])
   HV6  RESULT PASS: 57 of 57 rows agree, 30 not judged; largest difference among those that agree 2.676 ps (kcp_top func ff_n40C_1v95 hold at s_axis_tdata[28])
   HV6             sign-off report build/signoff/kcp_lane/report.json: PASS, whole run, 6_final.def and 6_final.gds as judged
   HV6             sign-off report build/signoff/kcp_top/report.json: PASS, whole run, 6_final.def and 6_final.gds as judged
   HV7  RESULT FAIL: build/signoff/kcp_top_eco/report.json: unparsed slack item setup/func/ss_100C_1v60: -5.8765 ns (at least 0), ...

The release set (HV6) took 9.6 minutes beside the ECO set. The ECO set
(HV7) wrote its constraints and stopped at its comparison with sign-off,
which reads a slack item only as a pass and fails on the ECO's setup miss,
so the ECO top has no complete hand-off set; it is open with the ECO. The
output port rows that the comparison does not judge are those whose output
delays have a reference pin (integration notes, section 2.3).

4. Not run
==========

The ECO top was not run with ``--release``. The call's own ``--release``
runs, which its script starts after the call, had not ended when the
release was recorded, and the base's release bars stand on runs L19 and
T20 of the main build.

