.. ---------------------------------------------------------------------------
.. kcp_lane_routed.rst : runs L3 and L4, lane routing and sign-off
.. ---------------------------------------------------------------------------

===================================
Lane routing and first sign-off
===================================

The lane was taken from its placement through the clock tree, global and
detailed routing on met1 to met4, filler cells, extraction, GDS and views,
and signed off with the installed command. The runs are ``make LEVEL=kcp_lane
routed-report views gds`` and ``make LEVEL=kcp_lane signoff`` on commit
39b446e with this change. Two whole sign-off runs failed on the layout, and
the fixes below followed each.

1. Global route
===============

Global routing reduces met1 to met4 by 60, 45, 20 and 15% of their tracks,
so that the router keeps room for pin access on the lower layers. With the
final tree it ends with no gcell edge short of real tracks, and with 2,795
tracks over the reduced capacity on 2,596 edges (``5_1_global_route.log``).
The router's own verdict on those edges is that all have free tracks, and
the tightest area is at 99% of what detailed routing can fill:

.. code-block:: text

   [INFO GRT-9010] 2596 gcell edges exceed the adjusted capacity by 2795 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (386.4, 331.2) (414.0, 358.8) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.

Lower reductions (down to 30, 25, 10 and 5%) left 5 tracks over, but the
tightest area rose to 111% of what detailed routing can fill, so the shares
above were kept. Timing on the global routes was +0.738 ns of setup at ss
and +0.052 ns of hold at ff before detailed routing was started. Antenna
repair on the global routes, with 30% of margin, found 56 nets and added 23
diodes and 19 repeaters.

2. Antennas
===========

The first whole sign-off failed antenna on three nets that the router's
own check passed, all on met4 into a flop's data pin:

.. code-block:: text

   fail nets: 3 nets break an antenna rule: net1706 on met4 at g_column[1].u_column.a_operand[27]$_DFF_P_/D
   (ratio 3153.61, at most 2952.08), net1847 on met4 at south_data[24]$_DFF_P_/D (ratio 3023.19, at most
   2945.48), net1864 on met4 at _31963_/A (ratio 3115.68, at most 2910.12)

The kit's cell LEF gives the antenna diode a gate area (0.4347 um²) as well
as its diffusion, so the router counted each diode as 3.7 times the flop's
gate and read a side-area ratio of 845 on the same net. The cell views that
sign-off reads give the diode no gate area. The flow now reads a run-time
copy of the kit's cell LEF without the gate area of antenna cells, and the
second whole sign-off passed antenna.

3. npc.2 spacing
================

The first whole sign-off also failed DRC on five npc.2 markers, each at the
left edge of an ``and2_0`` or ``a21boi_0`` abutting an ``o21ai_0``:

.. code-block:: text

   fail rule/npc.2: 5 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
   at (443.98, 763.22) in kcp_lane, (346.46, 687.06) in kcp_lane, (136.70, 47.34) in kcp_lane and 2 more

Those three masters now keep one free site on both sides at every
legalization, as conb_1 did already. The padding moved the placement and
the clock tree with it (lane clock tree record). The second whole run's GDS
had been streamed with the cell LEF's relative path, which the stream reader
takes from the DEF's folder, so every cell was empty and DRC and LVS failed
on it. The GDS step now passes full paths and stops when a placed cell has
no layout. ``--only drc,lvs`` on the new GDS then passed both.

4. Results
==========

The following table gives the lane's figures from the flow's reports and
from sign-off. Area counts every cell but fillers, taps included.

===============================  ===================  ===================
Figure                           First sign-off       Final
===============================  ===================  ===================
Setup at ss (flow, func)         +0.744 ns            +0.675 ns
Setup at ss (sign-off)           +0.854 ns            +0.764 ns
Hold at ff (flow, func)          +0.066 ns            +0.072 ns
Hold (sign-off)                  +0.062 ns            +0.078 ns
Clock insertion, skew at ss      2.454 ns, 0.283 ns   2.441 ns, 0.255 ns
Global-route overflow            0 edges short        0 edges short
Router violations                0                    0
Antenna (router, sign-off)       0, 3 nets            0, 0
DRC markers (sign-off)           5 (npc.2)            0
Cell area, utilization           392,757 um², 67%     390,796 um², 67%
Wire length                      1.408 m              1.377 m
===============================  ===================  ===================

The verdict lines of the runs were as follows. The second run's DRC and LVS
failures were those of the empty-cell GDS. The third run is the whole
sign-off of the final layout and GDS. Its DRC and LVS passed every rule and
comparison, and failed only because the pending list still held rows for
them when it started. Those rows are gone, so the same layout now leaves
only the listed mutant and record rows open.

.. code-block:: text

   SIGNOFF FAIL kcp_lane (not signed off): 24 passed; failed: mutants, antenna, drc, record
   SIGNOFF FAIL kcp_lane (not signed off): 24 passed; failed: mutants, drc, lvs, record
   SIGNOFF PARTIAL kcp_lane (not signed off): 2 passed (drc, lvs on the final GDS)
   SIGNOFF FAIL kcp_lane (not signed off): 24 passed; failed: drc, lvs; open: mutants, record
           fail pending/*: nothing fails under the pending row kcp_lane:drc: remove the row
           fail pending/*: nothing fails under the pending row kcp_lane:lvs: remove the row

The whole run took 11 minutes at four jobs, and ``--only slack,electrical``
a minute and a half.

5. Not checked
==============

Two misses remain and stand in the pending list. The mutant score is 83.3%
(25 of 30 caught) against a bar of 85%, with survivors in the multiply-add,
the lane's busy status and the clock-gate enables, which needs better tests
of the bench. The record check has no row for the lane in the run table,
which only a run with ``--record`` writes. No whole sign-off run has been
made since the pending rows for DRC and LVS were removed, and metal density
was not checked.

6. Run L4
=========

Run L4 signed off the same layout on commit 70c9841, whose ``small`` run
adds a rounding and overflow case to the testbench. The mutant check then
caught 28 of 30 drawn mutants (93.3%) and 17 of 20 in control logic. The
survivors change no result at the ports: the sign of an exact zero sum whose
operands cancel, the reset terms of two clock-gate enables whose registers
have no reset, and the lane's busy status, which the step end also waits for
through its tile counts. A first run with ``--record`` wrote the lane's row of
``runs/signoff.csv``, and a second run without it gave:

.. code-block:: text

   SIGNOFF PASS kcp_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The whole run took 8 minutes at six jobs. Metal density was not checked.
