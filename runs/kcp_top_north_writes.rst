.. ---------------------------------------------------------------------------
.. kcp_top_north_writes.rst : north bank write paths at global route
.. ---------------------------------------------------------------------------

=============================================
Run record: north bank writes at global route
=============================================

1. Paths before the fix
=======================

Each north bank's write register (``u_bank_write.north_write[c]``, 43
inputs with ``north_csb0``, ``north_web0`` and the gate enable) sits in the
strip at the core's north edge. It takes the word of one of the four lanes'
north capture registers, chosen by the north copy of the rotation counter
and the capture valid bits, or the client stage word from the south band
(``aux_wdata``, ``aux_addr``). The capture registers have regions in front
of each lane's north pins, and the write registers in the strips, but the
select logic between them had none.

The figures below come from the north write report that the global route
stage now writes (``flow/top/north_writes.tcl``). For T10 (release 1.2's
top with the lane views of run L9) and T11f (the trial of release 1.3 with
the narrowed lane, its views from the lane flow, and release 1.2's
multiply-add in the Cholesky unit), the stage was run again from their
saved clock tree databases with the report added. Both gave their run
table figures again (−0.452 and −1.283 ns). The following table gives each
bank's worst write path at ss, its cell and wire delay, and the cells of
its select that serve that bank alone, with the number of them placed south
of the lane row.

=====  ==========  ==========  ==========  ==========  ==========  ==========
Bank   T10 slack   T10 cell,   T10 own     T11f slack  T11f cell,  T11f own
       (ns)        wire (ns)   cells,      (ns)        wire (ns)   cells,
                               south                               south
=====  ==========  ==========  ==========  ==========  ==========  ==========
B4     +1.092      7.65, 0.18  269, 13     −1.008      7.93, 1.71  250, 30
B5     +1.264      7.47, 0.30  237, 9      −0.178      7.10, 1.61  244, 22
B6     +1.152      7.54, 0.24  216, 9      −0.158      8.85, 0.20  245, 30
B7     +0.213      8.01, 0.49  283, 13     −1.283      7.77, 2.34  292, 29
=====  ==========  ==========  ==========  ==========  ==========  ==========

Every worst path starts at a capture valid bit or at the north rotation
counter, goes through the owner decode and the select of the 41 address and
data bits, and ends at a write register's D pin. In both layouts part of
the select (the terms that take the client word) sat in the south band at
the south mouth of channel 2, beside the client stage. In T11f the share in
the south doubled to 22 to 30 cells a bank, and the north rotation counter
itself was placed in the south band, so the T11f path of bank 7 crosses the
lane row three times (wire delay in the Delay column of each input pin;
places in um):

.. code-block:: text

   north_rotation[1]/Q (sdfxtp_2)          0.860    6.787    714,  734  south band
   load_slew7526/A (clkbuf_1)              0.019    7.507    817, 1597  north band
   rebuffer12991/Y (inv_8)                 0.264    9.543   1620, 1608  north band
   rebuffer13770/A (buf_2)                 1.622   11.165   1673,  726  south band
   _22136_/Y (a22oi_1)                     0.506   13.152   1849,  732  south band
   rebuffer10566/Y (inv_12)                0.325   13.727   1846,  729  south band
   _22137_/B1 (o21ai_0)                    0.532   14.260   1949, 1627  north band
   north_write[3].data[20]/D               0.032   16.030   2373, 2143  north strip
                                                   -1.283   slack (VIOLATED)

The release 1.2 top met these paths (+0.213 ns at worst) only because its
placement kept most of the select and the counter in the north band.

2. Congestion at the channel mouths
===================================

The wires of those select cells cross the lane row in channel 2. The stage
report put the tightest gcell of the final global route at the channel's
mouths: 141% of what detailed routing can fill at (1,600.8, 759.0) um in T10
and 164% at (1,600.8, 883.2) um in T11f. The picture below is T11f's
congestion (grey to red), with each north bank's own select cells in
colour (B4 blue, B5 green, B6 purple, B7 orange) and cells shared by
several banks in dark grey. It is drawn by ``scripts/congestion_map.py``
from the global route's congestion report and the cell list of the north
write report.

.. image:: images/north_writes_t11f.png
   :width: 640
   :alt: T11f congestion with select cells in the south band below channel 2

3. Fix
======

The logic cells that serve one north bank's write alone get a region in
the north band, 300 um wide, from the gap west of the bank, through which
the bank's write wires climb to its strip, to 240 um over the bank
(``flow/top/floorplan.tcl``, North write select). The cells are found by
their fan-in cone from the write register's inputs back to registers, so
the decode shared by several banks (rotation counter, capture valid bits)
stays free. The floorplan report lists 89 to 96 cells a bank. The north
band's density cap leaves the regions out. After the fix the south band
holds 0 to 7 of a bank's own cells, and channel 2 is clear.

The regions met the paths but raised the top's power (section 5): the
decode of the one north rotation counter fanned out to all four selects,
now about 3 mm apart, and toggled in every cycle. Each north bank therefore
keeps the lane that it takes in an owner register of its own, which counts
down with the rotation and stands in the bank's region, so each decode is
local (``rtl/kcp_bank_write.sv``). ``make bank-write-equiv`` proves the bank
write equal to release 1.3's by induction over every matched register and
wire, ``north_write_owner`` included, and fails on a copy whose owner
registers reset one lane late. The top's testbench, the pivot bench and the
queue check passed on the new RTL. With the owner registers each region
holds 143 to 150 cells of its own bank, and 100 cells stay shared.

.. image:: images/north_writes_t14e.png
   :width: 640
   :alt: T14e congestion with each bank's select cells in its region

4. Robustness at global route
=============================

The fix was judged at global route, before the timing ECO, with three sets
of lane views of two lanes: release 1.2's lane (run L9) and the narrowed
lane of run L11 rebuilt at this commit (L14), whose views were written once
from the lane flow's extraction (L14a, as T11 to T11g had them) and once
from the extraction that now matches sign-off's (L14b, run record of the
lane view parasitics). T14a and X1 are the same top without the regions.
Overflow is the router's total of tracks above the adjusted capacity, and
the edges short of free tracks are what fails global routing. The
following table gives the figures of the global route stage's reports.

======  ==============  =======  ===========  ==========  ===========  =============  ===========
Run     Lane views,     Regions  Worst north  WNS, TNS    Overflow     Edges short,   Hold
        top RTL                  write (ns)   (ns)        (tracks)     tightest       buffers
======  ==============  =======  ===========  ==========  ===========  =============  ===========
T10     L9, 1.2         no       +0.213       −0.452,     75,865       0, 141%        881
                                              −2.3
T11f    L14a, 1.2 unit  no       −1.283       −1.283,     75,138       0, 164%        776
                                              −46.4
X1      L9, 1.4         no       −3.140       −3.140,     73,959       0, 154%        1,181
                                              −15.95
T14b9   L9, 1.4         yes      +0.736       +0.096, 0   84,260       0, 134%        1,057
T14a    L14a, 1.4       no       −2.249 (a)   n/a         first route  192% in        n/a
                                                          failed       channel 2
T14b    L14a, 1.4       yes      +1.327 (b)   n/a         last route   2, at the gap  1,027
                                                          failed       of B0 and B1
T14e    L14b, 1.4       yes      +1.030       −0.270,     84,137       0, 137%        1,131
                                              −0.434
T14h9   L9, owners      yes      +0.946       −0.026,     98,215       0, 130%        749
                                              −0.031
T14ha   L14a, owners    yes      +1.059       +0.141, 0   83,614       0, 142%        1,266
T14h    L14b, owners    yes      +0.900       +0.223, 0   77,939       0, 124%        1,063
======  ==============  =======  ===========  ==========  ===========  =============  ===========

(a) global route made again on the clock tree database, with no repair;
(b) the stage with its last route's overflow accepted.

The rows "owners" are the top of this release, with the owner registers
of section 3 (commit f02ee57). With it every north write path meets setup
with each of the three sets of views, by at least 0.900 ns, the whole worst
slack at global route is better than T10's (−0.026, +0.141 and +0.223 ns
against −0.452 ns), and no gcell edge is short of free tracks, which is the
overflow of the run table, as in T10. The router's total of tracks above
the adjusted capacity is higher than T10's with every set of views, by
2.7% with the views that the top uses (T14h), 10% with L14a and 29% with
L9's, where the tightest gcell is lower in two of the three.

With the regions alone every north write path meets setup with each set of
views, by at least 0.736 ns. With the views that the top now uses (T14e)
and with release 1.2's (T14b9), the whole worst slack at global route is
better than T10's (−0.270 and +0.096 against −0.452 ns) and no edge is short.
The router's overflow total is 11% higher than T10's in both, although the
tightest gcell is lower (137% and 134% against 141%). The regions trade
the channel crossings for met1 demand in the north band (met1 overflow
55,780 in T14e, 47,960 in T10), and the top also carries 250 more hold
buffers than T10, most of them in the south band. With the L14a views the
regions mend the north writes (+1.327 ns), but the last
global route of T14b ended two gcell edges one track short at the west
edge of bank B1, so that combination does not route.

5. Power
========

The top's sign-off runs T14f and T14g, on the regions alone, passed every
check but the records and the power goal of the top's own cells, at 45.017
and 45.023 mW against 45.0 mW. T14f had also failed the clock pin slew
limit at tt on one pin (155.29 ps against 150 ps): a lone return data
register in the strip level between two bank strips hung 436 um from its
leaf buffer, which the electrical ECO now sizes up (T14g). The sign-off's
power by instance put the rise in the repair buffers that drive the north
write selects, 2.956 mW against 0.748 mW in T10, most of them on the
rotation decode. The following table gives the power of the top's own
cells by group (mW, sign-off power check at tt on the workload run).

======================  ==========  ==========  ==========
Group                   T10         T14g        T14h
======================  ==========  ==========  ==========
clock tree               18.066      18.893      16.851
repair buffers           11.304      12.259       8.633
north write select        0.748       2.956       0.491
(buffers in the band)
crossbar                  3.381       3.369       3.365
clock gates               2.206       2.289       2.243
unnamed logic             2.125       2.448       2.223
the other units           5.718       5.765       5.803
total                    42.800      45.023      39.118
======================  ==========  ==========  ==========

The row of the north write select is part of the repair buffers, counted
for the buffers in the north band whose fan-out reaches a north write
register. With the owner registers (T14h) the top's own cells draw
39.118 mW, 3.7 mW under release 1.2's.

6. Trials not kept
==================

- A fixed limit of 100 rounds for both global routes of the stage (T14c)
  changed nothing: the last route of T14b had not ended early, and ended
  on the same two edges.
- Placement density 0.55 in place of 0.65 (T14d, L14a views) made the first
  global route fail at 350% next to the north band.
- Regions 480 um wide (trial W480, L14b views) brought the overflow to
  76,420, near T10's, but the worst slack at global route fell to −0.497 ns
  (scan enable to the Cholesky unit's clock gates) and the worst north
  write to +0.093 ns. Regions over the whole width of each bank (trial
  WFULL) kept every other cell out of the band and the first global route
  failed at 307%.

7. Not run or not checked
=========================

The T10 and T11f rows come from their global route stage run again with
the report, which gave their run table figures again. No register was copied into the north band and the spare write
cycle was not used, since the regions alone met the paths.
