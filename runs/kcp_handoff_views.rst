.. ---------------------------------------------------------------------------
.. kcp_handoff_views.rst : runs HV1 to HV3, hand-off timing from sign-off
.. ---------------------------------------------------------------------------

==================================================================
Runs HV1 to HV3: hand-off timing from the sign-off parasitics
==================================================================

The hand-off set's timing views and the port figures of the integration
notes were made with the flow's own extraction, while the set's SPEF files
were the sign-off runs'. These runs move every timing session of
``make handoff`` to the sign-off parasitics and hold the result to the
sign-off reports. All of them ran on copies of the routed builds and the
whole sign-off runs of release 1.2 (runs L9 and T10), whose layouts equal
those of the main line. Every stage stamp of both copied builds matched its
inputs, so no stage was run again.

1. Cause
========

Run HV1 is ``make handoff`` at 60fba06, as it stood. Its sessions ran in the
router's timer with the flow's extraction (``build/LEVEL/6_final_CORNER.spef``).
Against the sign-off reports of L9 and T10, its top origin at ss was 109 ps
late, and its lane setup WNS at ss 97 ps low, as its port arrival report
and its slack reports read:

.. code-block:: text

   ss_100C_1v60   all registers              -      6338      5.681      5.949      6.253
   design kcp_top setup 0.238877 hold 0.335781
   design kcp_lane setup 0.882281 hold 0.412681

Sign-off's own figures are 5.840 ns, +0.122 ns and +0.979 ns. Why the two
extractions differ was not looked into. Both take the kit's maximum rules
at ss, and the via resistances that sign-off sets before it extracts equal
those of the technology LEF that the flow reads.

2. Trials in the router's timer
===============================

Runs HV2a and HV2b read the sign-off parasitics in the router's timer, with
the new comparison against the sign-off reports (tolerance 2 ps at the
time). Worst slacks, clock arrivals and input port paths came within 2.1 ps
of sign-off (largest: the top's setup WNS at ss, 0.119754 against
0.121792 ns), but every output port path missed by far:

.. code-block:: text

   HV2a  kcp_lane func ss   output_setup at res_n_data[28]    3.330300   3.130860   -199.440  FAIL
   HV2a  kcp_top  func ss   output_setup at m_axis_tdata[21]  0.707690   0.255640   -452.050  FAIL
   HV2b  kcp_lane func ss   output_setup at res_n_data[28]    3.330300   3.171495   -158.805  FAIL
   HV2b  kcp_top  func ss   output_setup at m_axis_tdata[21]  0.707690   0.519656   -188.034  FAIL
   HV2b  kcp_top  func ss   output_hold at scan_out[0]        1.602300   1.151338   -450.962  FAIL

Two causes stack. In HV2a the lookup of the router's timer named another
reference register than sign-off's at every corner, since its delays differ
by about a picosecond and thousands of registers lie that close to the mean.
HV2b named sign-off's registers, taken from the run's own constraints
(``timing/MODE/CORNER/effective.sdc``), which recovered 264 ps at the top's
outputs and 41 ps at the lane's. The rest is the reading of an output delay
with a reference pin. The required time of the same lane path reads, in
sign-off's timer and then in the router's:

.. code-block:: text

   0.1516   10.1516 ^ clk (in)              ... 0.0000   12.3910   clock reconvergence pessimism
   0.1331   10.1331 ^ clk (in)              ... 0.0978   12.2333   clock reconvergence pessimism

Sign-off's timer takes the late arrival at the reference pin and gives no
credit, the router's takes the early one with credit. Neither trial landed.

3. Fix
======

The stand-alone constraints, the port slacks and the port clock arrival are
now timed in OpenROAD, sign-off's timer, on the routed DEF with the set's
copy of the sign-off parasitics. Each session stops unless the SPEF names
its level and annotates every loaded net, and the stand-alone constraints
are written only where the lookup names the register that the sign-off
run's constraints name. The timing views stay with the router, whose views
keep early and late clock-to-output arcs and the pulse-width and period
checks. OpenROAD's, tried once on the top at ss, held one arc per output
and neither check. The router's timer is still held to the sign-off reports
on the same files, with its output rows printed and not judged.

Run HV3 is ``make handoff`` at d2a6c4e, from an empty set folder, then
``make handoff-bad``. ``make handoff`` took 4.4 minutes with four sessions
at a time on one thread each (HV1 took 1.1 minutes, one session at a time).
Its reports end:

.. code-block:: text

   RESULT PASS: 12 of 12 constraint files agree
   RESULT PASS: 90 of 90 rows agree; largest difference among those that agree 0.395 ps (kcp_lane shift tt_025C_1v80 setup at opd_n_valid)
   RESULT PASS: 61 of 61 rows agree, 29 not judged; largest difference among those that agree 2.107 ps (kcp_top func ss_100C_1v60 setup WNS)

The first is the stand-alone files against the source constraints, the
second the set against the sign-off reports in sign-off's timer (tolerance
0.1 ps and the report's rounding, 0.001 ps at most on the figures that it
gives to 1 fs), and the third the router's timer on the same files
(tolerance 3 ps). The set holds 37 files besides the MANIFEST, 614 MB. The
netlists with supplies, the top's abstract and the copied files equal those
of HV1 byte for byte.

The following table gives figures before and after, at ss for setup and ff
for hold, in ``func`` mode.

====================================  =================  =================  ============
Figure                                HV1                HV3                L9, T10
====================================  =================  =================  ============
Top budget origin at ss (ns)          5.949              5.840              5.840
Top setup WNS (ns)                    +0.239             +0.122             +0.122
Top hold WNS (ns)                     +0.101             +0.096             +0.096
Top ``scan_in[14]`` setup (ns)        0.303              0.122              0.122
Top ``m_axis_tdata[21]`` setup (ns)   0.567              0.708              0.708
Top ``scan_out[0]`` hold at ss (ns)   1.129              1.602              1.602
Lane setup WNS (ns)                   +0.882             +0.979             +0.979
Lane hold WNS (ns)                    +0.065             +0.061             +0.061
Lane ``res_n_data[28]`` setup (ns)    3.212              3.330              3.330
====================================  =================  =================  ============

4. Bad inputs
=============

``make handoff-bad`` failed all ten of its bad inputs with the expected
message in 1.6 minutes. With the lane's ff parasitics at ss its comparison
reads a setup WNS 110.663 ps and a clock arrival 153.957 ps off, and with the
flow's own extraction of the top at ss 118.434 ps and 106.665 ps. The lane's
SPEF on the top stops the session ("describes 'kcp_lane', not kcp_top"), so
does a lane SPEF without its 1,000th net ("leaves 1 loaded nets without
parasitics, driven by _17870_/Y"), and so does a lane session at ss given
the register of the sign-off run at ff.

5. Open and not checked
=======================

- The top's flow, its sign-off and its hand-off views read the lane views
  of the lane flow, which rest on the flow's extraction, and those stay as
  they are. A one-off comparison of the first table entry of every arc,
  with a short script outside the project, found the set's lane views up to
  0.099 ns later in clock-to-output at ss (``res_n_valid``, 3.947 against
  3.848 ns), 0.088 ns apart in setup (``scan_in[1]``) and 0.095 ns shorter
  in minimum period. The top was not timed again with the set's lane views.
- The Liberty views themselves were not compared with sign-off. Only the
  sessions that read the same files were.
- ``make -n LEVEL=kcp_lane gds`` lists every stage even when nothing would
  run, because each stage depends on a stamp that is always remade. The
  stamps were compared by hand and all matched. A real ``make gds`` would
  merge the GDS again, because that rule compares the date of
  ``flow/common/def_to_gds.py``, which a fresh checkout renews. That date
  was set back to the release clone's in this work tree, and no GDS was
  merged.
- The flat timing of the project's own checks was not run again.
