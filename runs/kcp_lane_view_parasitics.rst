.. ---------------------------------------------------------------------------
.. kcp_lane_view_parasitics.rst : runs VP1 and VP2, lane views on sign-off RC
.. ---------------------------------------------------------------------------

====================================================================
Runs VP1 and VP2: lane views from sign-off's extraction
====================================================================

The top's flow and sign-off read the lane views that the lane flow writes,
and the hand-off set writes its lane views again from the lane's sign-off
parasitics. On the lane of release 1.2 (run L9) the two differed by up to
0.10 ns (run record of the hand-off views, section 5). Both runs used copies
of the routed lane and top of release 1.2 and of the sign-off runs L9 and
T10, and their hand-off set of run HV3. No stage of either level was run
again, and make was given the routed lane database as up to date.

1. Cause
========

The lane flow wrote its SPEF files with the router's own extractor, and
sign-off extracts in OpenROAD. Both read the kit's maximum rules at ss, and
the via resistances of the technology LEF equal those that sign-off sets.
The timing views alone were first written again from sign-off's ss SPEF in
the flow's own view session and constraints. That view equals the set's
byte for byte, so the parasitics account for the whole difference, and the
constraints of the two sessions (the mean arrival looked up or given by a
reference pin) for none.

The two extractions differ net by net, by more than any one factor. The
following table gives the sum over the lane's 29,506 nets.

===================================  ==============  ==============  ==========
Sum over all nets                    router          sign-off        difference
===================================  ==============  ==============  ==========
Capacitance at ss (pF)               304.76          273.54          +11.4%
Ground capacitance at ss (pF)        206.25          160.39          +28.6%
Coupling capacitance at ss (pF)      98.50           113.15          −12.9%
Resistance at ss (kohm)              3,459.9         3,582.7         −3.4%
Capacitance at ff (pF)               238.07          220.81          +7.8%
===================================  ==============  ==============  ==========

On the nets above 1 fF the router read from 26% less to 70% more, and 23%
more on the median. Short nets carry most of the excess (nets under 2 fF by
sign-off read 34% more in total), while some long nets read less. The path of ``res_n_valid``
at ss runs through one of those, so its clock-to-output is later on
sign-off's parasitics although the total is lower. The following table
gives the nets of that path and the clock net at ss.

==========================  ======================  ======================
Net                         router C, R             sign-off C, R
==========================  ======================  ======================
``net2136`` (inv_1 to the   39.43 fF, 151.0 ohm     48.92 fF, 153.2 ohm
output buffer)
``net498`` (register Q)     5.84 fF, 84.2 ohm       4.49 fF, 87.5 ohm
``res_n_valid``             0.81 fF, 24.1 ohm       0.68 fF, 24.4 ohm
``clk``                     52.49 fF, 126.5 ohm     55.84 fF, 127.8 ohm
``clknet_leaf_5__00002_``   82.85 fF, 331.2 ohm     89.44 fF, 338.1 ohm
==========================  ======================  ======================

In the lane's own session the inverter that drives ``net2136`` takes
0.503 ns on sign-off's parasitics against 0.421 ns, and the arrival at
``res_n_valid`` is 4.352 ns against 4.248 ns.

The router's extractor could not be brought to sign-off's figures. Its
coupling threshold (0.1 fF), resistance limit (50 ohm), context depth (5)
and coupling reach (10 tracks), as OpenROAD uses them, left every net as it
was. With LEF resistances its resistance fell to 24% under sign-off's. Its
older engines gave 4.1% more capacitance than sign-off in total and 9% on
the median net.

2. Fix
======

The flow's extraction (``flow/common/extract.tcl``) now runs in OpenROAD on
the routed DEF with sign-off's settings, one session for the three corners,
and stops on a via layer without resistance. The views, the routed timing
and the flat timing read its SPEF files as before, and the ECO builds
extract the same way. The session took 36 s for the lane and 58 s for the
top, against about 6 s for the lane in the router.

Run VP1 is that extraction on both levels of release 1.2, then
``make LEVEL=kcp_lane views`` and ``routed-report``. Every net of both
levels has sign-off's total, ground and coupling capacitance and
resistance at every corner, and only the order of the coupling lines
differs. The following table gives the lane views against the set's, at a
15 fF load and a sharp input, and the largest difference over all 1,260
tables at 12 points each.

=====================================  ===========  ===========  ===========
Figure                                 before (L9)  VP1          set (HV3)
=====================================  ===========  ===========  ===========
``res_n_valid`` rise, late, ss (ns)    4.038        4.140        4.140
Minimum period, ss (ns)                9.118        9.022        9.022
Minimum period, ff (ns)                3.008        2.966        2.966
Minimum period, tt (ns)                4.756        4.672        4.672
Largest difference to the set, ss      0.102        0.000        n/a
Largest difference to the set, ff      0.059        0.000        n/a
Largest difference to the set, tt      0.085        0.000        n/a
Lane setup WNS, ss (ns)                +0.882       +0.978       +0.979 (L9)
Lane hold WNS, ff (ns)                 +0.067       +0.060       +0.061 (L9)
=====================================  ===========  ===========  ===========

The ss view equals the set's byte for byte, and the ff and tt views differ
in the fifth decimal of one table entry each. The abstract is unchanged.

Run VP2 timed the routed top of release 1.2 with its sign-off parasitics in
sign-off's timer, as the set's port slack sessions do, once with the lane
views of L9 and once with those of VP1. The worst path moves to a lane
output:

.. code-block:: text

   L9 views   design kcp_top setup 0.121792 hold 0.357582   (func, ss)
   VP1 views  design kcp_top setup 0.102521 hold 0.357582   (func, ss)
   VP1 views  u_lane3/res_n_valid to u_bank_write.aux_select[5]$_SDFF_PP0_/D
              4.2817 ns at the lane pin against 4.1749, slack 0.1025 against 0.2126

Hold at ff (+0.096 ns) and both shift mode figures stay as they were.

The bad input of ``make handoff-bad`` that timed the top with the flow's own
extraction no longer fails on its figures: with VP1's top SPEF every row
but the file check agrees with T10 (setup 0.121792 ns, clock arrival
5.840277 ns). It is replaced by the top's typical parasitics at ss, whose
session and comparison, run by hand on the set of HV3, failed with setup
324.312 ps and clock arrival −189.321 ps off. The via check was seen to
fail on a copy of the technology LEF without the resistance of ``via2``.

3. Open and not checked
=======================

- The top's stamps hash the lane views, so the next make of the top runs
  every stage again from synthesis. The top of releases 1.2 and 1.3 stays
  laid out and signed off with the lane views of L9 until it is rebuilt and
  signed off again, and the hand-off check of the top against its sign-off
  run holds only while the lane views are those that the run read.
- ``make handoff``, ``make handoff-bad``, the flat timing check, the ECO
  extraction, ``make signoff`` and the CI flow were not run.
