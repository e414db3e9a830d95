.. ---------------------------------------------------------------------------
.. spares_draft.rst : draft of the specification's section on spare cells
.. ---------------------------------------------------------------------------

11. Spare cells
===============

From release 1.5 both levels hold clusters of spare cells in their base
layers, so that a later fix can be made in the metal layers alone. Each
cluster stands at a point of a regular grid over the logic. It is placed on
legal sites after global placement and fixed there before the scan chains
are stitched, so that repair and detailed placement legalize every other
cell around it. The insertion writes a record of every spare, its cell,
place and orientation, which the spare report of section 11.5 compares with
the routed layout.

11.1 Clusters
-------------

A full cluster holds the cells that past and coming fixes needed: the
comparisons, the 32-bit select and the registered flags of release 1.0's
diagonal floor ECO, the control gates of release 1.2's step-end fix and,
for the overrun flag that comes next, an 8-bit comparison (eight xnor2 and
a reduction of nand2, nor2, a21oi and o21ai), a few gates and two flops.
inv_4 and buf_4 drive a rerouted long net, dlygate4sd3_1 pads hold on a new
short path and diode_2 protects a rerouted net from antenna charge. A small
cluster holds a flop and the gates that most fixes need. The lane's small
cluster also holds an xnor2, since both of the lane's fixes so far
compared values. The following table gives the mixes, as the levels'
settings list them.

==============  ===============  ====  ==========  =========
Kind            Cell             Full  Small,      Small,
                                       lane        top
==============  ===============  ====  ==========  =========
flop            sdfxtp_1         1     1           1
inv             inv_4, inv_2     1     1           1
buf             buf_4            1
nand2           nand2_1          1     1           1
nor2            nor2_1           1     1           1
xnor2           xnor2_1          1     1
a21oi           a21oi_1          1
o21ai           o21ai_1          1
mux2            mux2_1           1
delay           dlygate4sd3_1    1
diode           diode_2          1
tie             conb_1           1     1           1
==============  ===============  ====  ==========  =========

The full cluster's inverter is inv_4, the small cluster's inv_2. Every
input of a spare and the D input of the spare flop are held at the LO
output of the cluster's own conb_1, and every output but the flop's Q is
left open. The tie cell stands between the two kinds that follow the flop,
with one site free on each side, since conb_1 breaks the kit's npc.2 rule
beside several cells.

A fix finds the spares by name, as the following table gives. The names
are fixed from release 1.5 on.

=====================  =====================================================
Object                 Name
=====================  =====================================================
Spare                  ``spare_<cluster>_<kind>``, with the kinds above
                       (``spare_s012_nand2``, ``spare_s012_flop``)
Tie net                ``spare_<cluster>_tie_lo``
Cluster                region letter and three digits, numbered from the
                       south-west, row by row
Region letters         ``l`` lane core; top: ``s`` south band, ``n`` north
                       band, ``e`` edge strips, ``c`` end corridors and bank
                       row ends, ``g`` gaps between banks
=====================  =====================================================

11.2 Places
-----------

Every logic cell of a level lies within 100 um of a spare flop, measured
between cell centres. A grid point gets a cluster where placed logic lies
within 100 um of it, and every point of the top's strips, corridors, bank
row ends and gaps gets one, since repair puts its repeaters there only
after the spares are placed. A point that falls into a region of other
logic moves to the nearest free site outside it. The strip, gap and band
edge regions beside the banks hold the banks' own registers, whose cells
fill 12% of them or less (trial T17d). They are open to spares, and a spare
inside one joins it. Every other region is closed to them, the north write select regions
among them. No spare stands in a channel, over a macro or over a lane.

The lane has one grid, 6 x 6 points over its core of 707.0 x 829.6 um. Its
points lie 117.8 um apart across and 138.3 um apart upward, so no cell is
over half the diagonal, 90.8 um, from a point. Full and small clusters
alternate on it.

The top's grids follow its rows, and the following table lists them. Each
place is split evenly into the rows and columns given, with a point at the
middle of each part.

====================================  =========  =====  ==========================
Place                                 Points     Mix    Farthest cell, by geometry
====================================  =========  =====  ==========================
South band, west of the first         2 x 6      full   97 um
channel, over the packet interface
South band, east of it                2 x 18     small  96 um
North band, below the write select    1 x 19     small  97 um
regions, and above them               1 x 19
Edge strips, south and north          1 x 17     small  95 um
                                      each
End corridors of the lane row         6 x 1      small  81 um
                                      each
Ends of the bank rows                 3 x 1      small  91 um
                                      each
Gaps between banks                    3 x 1      small  76 um
                                      each
====================================  =========  =====  ==========================

The north band needs two rows, since the write select regions cover 77 of
its 124 um in four spans of 300 um. A single row below them would leave the
bank read registers at the band's north edge 98 um from the point straight
beneath them and over 100 um from every other point.

11.3 Clock and scan
-------------------

The spare flop takes its D from the tie, its scan enable from
``scan_en`` and its scan input and output from the chain. Since the chains
are stitched after the spares are placed, every spare flop is a member of a
chain like any other scan flop: the lane's four chains hold its 36 spare
flops and the top's sixteen its own. The floorplan check counts the spare
flops as chain members and scan enables, and the scan shift check shifts
through them.

The spare flop's clock pin takes the clock net of the register nearest to
it at insertion, free or gated, so that the tree builder takes the flop as
one more sink of that register's leaf. In the top that leaf is the gate
copy or tap tree that serves the register. A flop with no register within
300 um, in a corridor, takes the free clock. On the free clock every spare
flop got a branch of its own: the lane's clock power rose by 1.07 mW to
18.93 mW of the 19.0 mW goal, and the top's by 4.7 mW, which took the block
to 205.06 mW, over its 205.0 mW goal (runs L17a and T17a). A gated leaf
is open in shift, so the chains shift through every spare flop. A fix that
needs another clock for a spare flop moves its clock pin to a leaf within
reach, which is a metal change too.

The clock tree report counts the spare flops among the sinks: the lane has
8,902 register clock pins, 36 more than release 1.4. Every spare but the
flops is held from repair from its insertion on. The flops are held once
the tree is built, since the tree builder must connect their clock pins.
The top's antenna repair may buffer a spare flop's scan input, and leaves
the flop itself as it is.

11.4 Amount
-----------

The reach sets the number of clusters, since every cluster holds a flop.
The following table gives the amount of each level from the spare report,
on the signed-off lane (run L17) and on the routed top of trial T17d, which
is not signed off. The share counts the spare cells without their ties
against the level's other placed logic cells.

=======  ========  ===========  ====  ===========  ========  =====
Level    Clusters  Full, small  Ties  Spare cells  Logic     Share
=======  ========  ===========  ====  ===========  ========  =====
Lane     36        18, 18       36    288          27,590    1.04%
Top      162       12, 150      162   732          37,654    1.94%
=======  ========  ===========  ====  ===========  ========  =====

The lane's share is that of a usual spare budget, about 1%. The top's is
higher because its logic lies in thin bands, strips, corridors and gaps
between the macros, where the reach needs a point every 130 to 185 um along
each of them. With four cells a cluster, the top's small clusters alone
make up 1.6% of its logic. The full clusters over the packet interface add
the rest. The spares take 0.7% of the lane's cell area. Their inputs never
change, so they draw little power beyond the clock pins of the flops on the
leaves that they share.

11.5 Spare report
-----------------

``make LEVEL=kcp_lane spare-report`` (or ``kcp_top``) reads the routed
layout, the insertion record and the level's last whole sign-off run, and
writes ``reports/spares.rpt``: the count by kind and by region, the logic
cell farthest from a spare flop, the placed density of the rows with and
without the spares, and the workload power of the spares and of the clock
cells that drive spare flops alone. It fails where a logic cell lies over
100 um from a spare flop, where a spare's cell, place, orientation or
connections differ from insertion, where a cell stands within a site of a
spare tie, or where the sign-off run is missing, partial or made on another
layout. ``make own-checks`` runs it on both levels.
