.. ---------------------------------------------------------------------------
.. kcp_top_power_flow.rst : runs P1 and P2, the top's clock gate copies
.. ---------------------------------------------------------------------------

=========================================
Runs P1 and P2: clock power of the top
=========================================

Run T6 drew 56.5 mW in the top's own cells at tt_025C_1v80 on the workload
(clock 22.5, sequential 16.3, combinational 17.6 mW). Runs P1 and P2 took
the top from the placement of T6's scripts through the tree and routing with
only the clock gate copies changed (``make LEVEL=kcp_top THREADS=4
ROUTE_THREADS=8 route``). Power was read with the sign-off power check alone
on the routed layout. Paths that touch the banks rest on their typical-only
view and are estimates.

1. Cause
========

The following table splits T6's clock power by part of the tree, from the
sign-off power check's figures for each instance.

================================================  =========  ==========
Part                                              Cells      Power
================================================  =========  ==========
Leaf trees below the taps (free registers)        356        11.2 mW
Trees from the gate taps to the gate copies       164        5.4 mW
Gate copies                                       729        2.5 mW
Trees below the gate copies                       739        1.4 mW
Trunk, taps and balance delays                    88         2.0 mW
================================================  =========  ==========

The gate copies and the trees that feed them run on every cycle, whatever
their enables. With copies for clusters of at most 24 registers within
150 um, 729 copies of 47 gates and their feed trees drew 7.9 mW, a third of
the clock power, while the trees below the copies, which stop with their
gate, drew 1.4 mW.

2. Fix
======

Larger clusters move the distribution below the copies. The tree step was
tried on T6's placement with clusters of 64, 96, 128 and 256 registers and
with one copy for each gate and tap. The tree step's own power estimate
(default activity) fell from 36.9 mW to between 31.5 and 34.2 mW, and was
lowest for the largest clusters. Trees with only clkbuf_4 and clkbuf_8 built
more buffers for the same slew and read 38.0 to 40.2 mW, so the cell list
stays as it was.

P1 uses clusters of at most 128 registers within 400 um (244 copies). P2
gives each gate one copy for each tap that serves its registers (97 copies),
which also keeps the copy count bounded when the gate count grows, since it
follows the gates and not their registers.

3. Results
==========

The following table gives the figures of each run. Power is the sign-off
power check's, slack and clock figures are the flow's own at ss (clock
levels report of the stage), and the repair count holds every rebuffer,
load_slew, wire and max_cap cell.

==========================================  ============  ============  ============
Figure                                      T6            P1            P2
==========================================  ============  ============  ============
Gate copies                                 729           244           97
Clock power                                 22.50 mW      18.58 mW      not run
Sequential power                            16.35 mW      16.32 mW      not run
Combinational power                         17.61 mW      17.25 mW      not run
Top's own power                             56.46 mW      52.15 mW      not run
Repair buffers                              8,172         7,718         not run
Setup at global route                       -0.854 ns     -0.429 ns     -0.807 ns
Setup after timing ECO                      +0.102 ns     +0.105 ns     not run
Hold after timing ECO (ff)                  +0.110 ns     +0.111 ns     not run
Insertion, routed (ss)                      6.086 ns      6.084 ns      not run
Skew, both levels, routed (ss)              0.451 ns      0.489 ns      not run
Worst clock pin slew, routed (ss)           0.185 ns      0.199 ns      not run
Gcell edges short at global route           2,284         679           741
Tracks over 115% at global route            6,929         4,928         6,178
Router violations, antenna, unrouted        0, 0, 0       0, 0, 0       not run
Setup, ss (sign-off)                        +0.132 ns     +0.156 ns     not run
Hold, ff (sign-off)                         +0.106 ns     +0.103 ns     not run
Clock pin slew at tt, worst (sign-off)      122 ps        123 ps        not run
Port skew (sign-off)                        0.204 ns      0.259 ns      not run
==========================================  ============  ============  ============

In P1 the trees below the copies drew 1.7 mW, the gate taps' trees 3.0 mW
and the copies 0.9 mW, so the feed side fell by 4.0 mW. The leaf trees of
the free registers did not change (11.0 mW).

4. Not run or not checked
=========================

P2 was stopped in detailed routing and has no routed figures. For P1 the
sign-off slack, electrical and clocks checks passed, but the project's flat
clock check was not run, so the flat insertion and skew over both levels of
either run are unchecked. The goal of 45.0 mW for the top's own cells
(specification, section 8.4) is not met by the layout changes alone: the
free registers' leaf trees, about 11 mW, are still built to the tree
builder's own slew aim of 182 ps at ss, and the repair buffers on the long
crossbar and bank write nets were left as they were.

Placement by data flow was not changed. In the placed database the last
multiplexer stage of every bank write register bit sits with those of the
other banks near x = 1,740 um in the south band, and that of every south
crossbar select bit with those of the other lanes near x = 1,780 um. For
one bit, four lanes feed four banks through a rotation. Multiplexers at
their registers would need each capture bit to span all four banks (about
9.2 mm of wire a bit), against about 6 mm with the multiplexers together,
and the capture side toggles four times as often as the register side on
the workload. Moving them would raise the switched capacitance, so they
were left to the placer.
