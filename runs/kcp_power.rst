.. ---------------------------------------------------------------------------
.. kcp_power.rst : workload power of release 1.0 and the planned fixes
.. ---------------------------------------------------------------------------

=====================================
Workload power of runs L5, E7 and T6
=====================================

Release 1.0 draws 21.54 mW in the frozen lane (run L5), 22.23 mW in the lane
with the floor (run E7) and 227.0 mW in the block (run T6), of which the
top's own cells draw 56.5 mW. Release 1.1 must reach 19.0 mW, 205.0 mW and
45.0 mW on the same workload (``+test=workload``, mode func, tt_025C_1v80,
193,955 ns). No layout or simulation was rerun for this record. Every table
below was printed by ``scripts/power_budget.py`` from the power, activity,
layout and report outputs of the sign-off folders ``build/signoff/kcp_lane``
(L5), ``build/signoff/kcp_lane_eco`` (E7) and ``build/signoff/kcp_top`` (T6).

.. code-block:: text

   python3 scripts/power_budget.py --lane L5=build/signoff/kcp_lane \
       --lane-floor E7=build/signoff/kcp_lane_eco --top T6=build/signoff/kcp_top

The script sums its own classes back to the sign-off's four power groups and
stops where a sum is off by more than 0.5%. With one lane row dropped from
``instances.tsv`` it stopped with ``L5: sequential sums to 8.174 mW,
sign-off gives 8.388 mW``. The lane's fixes are estimated on E7, since
release 1.1 carries the floor.

1. Budget by level and group
============================

The following table gives each level's power by the sign-off's groups (mW).
The top's macro group holds the lane figure of L5 four times and each bank
at its Liberty power (5.545 mW) plus the 5.0 mW allowance.

===============  ======  ======  =======
Group            L5      E7      T6
===============  ======  ======  =======
Clock            5.037   5.377   22.500
Sequential       8.388   8.610   16.347
Combinational    8.117   8.245   17.608
Macro            0.000   0.000   170.528
Total            21.541  22.232  226.984
Top's own cells                  56.455
===============  ======  ======  =======

2. Always-clocked and gated power
=================================

A cell is always clocked where its clock input toggles at the full rate
(2e8 a second). A flop's clock pin power is the median internal power of the
always-clocked flops whose Q toggles less than 1e4 a second (3.97 uW for
``sdfxtp_1``), scaled by its CLK rate, and the rest of the flop is data. A
gate's clock pin power is the intercept of its internal power fitted against
its GCLK rate (2.77 uW for ``sdlclkp_2``, 2.74 uW for ``sdlclkp_4``). The
following table splits both levels (mW).

===============  =========  ========  =========  ========  =========  ========
Part             L5 always  L5 gated  E7 always  E7 gated  T6 always  T6 gated
===============  =========  ========  =========  ========  =========  ========
Clock buffers    1.894      2.459     2.229      2.464     18.585     1.378
Clock gates      0.684      0         0.685      0         2.538      0
Flop clock pins  1.112      3.976     1.347      4.143     12.802     1.308
Flop data        0.271      3.028     0.253      2.867     1.305      0.889
Sum              3.961      9.463     4.514      9.474     35.230     3.575
===============  =========  ========  =========  ========  =========  ========

In E7 the 226 gates' clock pins draw 0.627 mW, of which the 224 word gates
draw 0.621 mW, and the always-clocked tree spends 0.773 mW on the nets to
the gates, so the word gates cost 1.394 mW before any of them opens. The
rest of the always-clocked tree feeds lane control (0.687 mW), the pin
input registers (0.398 mW), the result outputs (0.332 mW) and column
control (0.040 mW). Of the gated tree, 2.226 mW lies in the 88 buffers
under the two pipeline gates and 0.238 mW under the word gates. The
following table gives E7's registers by group.

===================  =====  ======  ===============  =========  ======
Group                Flops  mW      Clock pins (mW)  CLK rate   Q rate
===================  =====  ======  ===============  =========  ======
FMA pipeline         1,248  5.082   3.428            0.696      0.129
Column control       206    1.027   0.506            0.716      0.101
Lane control         141    0.604   0.560            1.000      0.027
Result outputs       84     0.495   0.334            1.000      0.145
Pin input registers  100    0.446   0.397            1.000      0.046
Accumulator tiles    1,024  0.359   0.169            0.042      0.008
Y buffers            2,048  0.198   0.049            0.006      0.001
Result tiles         1,024  0.156   0.012            0.003      0.001
I buffers            2,048  0.145   0.009            0.001      0.000
X buffers            1,024  0.099   0.025            0.006      0.001
===================  =====  ======  ===============  =========  ======

Rates are shares of the clock's toggle rate. ``res_n_data`` and
``res_s_data`` toggle at 0.190 of it (0.38 transitions a bit a cycle),
because the slot rotates, and their duty near 0.48 is the share of time
high. In T6 the always-clocked tree is 337 ``clkbuf_16`` (14.292 mW), 163
``clkbuf_8`` (3.452 mW), 55 ``clkbuf_4`` (0.478 mW) and 55 smaller cells
(0.362 mW). The netlist holds 14 more ``clkbuf_16`` outside the tree (13
repair buffers and one scan enable buffer). The 728
``sdlclkp_4`` copies and one ``sdlclkp_1`` draw 2.538 mW, and the gated
tree below them is ``buf_16``, ``buf_12`` and ``buf_8`` (1.378 mW).

3. Top's own cells by unit
==========================

Named cells take the unit of their name. A repair or hold buffer takes the
unit of the register or macro pin that drives its tree, and other logic the
unit of the registers that it feeds. The following table gives T6 (mW).

============  =============  =====  ======  ======  =====  =====  ======
Unit          Clock buffers  Gates  Flops   Repair  Hold   Logic  Total
============  =============  =====  ======  ======  =====  =====  ======
u_bank_write  0              0      5.332   6.100   0.108  0.725  12.266
u_crossbar    1.106          0.854  3.774   7.325   0.056  1.239  14.354
u_sequencer   0              0      3.445   0.025   0      0.066  3.536
u_cholesky    0.271          1.684  0.792   0.310   0.004  0.377  3.438
u_packet      0              0      2.276   0.274   0.068  0.275  2.894
Top level     18.585         0      0.727   0.558   0      0.099  19.969
All           19.962         2.538  16.347  14.591  0.235  2.781  56.455
============  =============  =====  ======  ======  =====  =====  ======

The 8,172 repair buffers draw 14.591 mW. Each tree was traced back through
buffers to its driver and forward to its loads. Where the driver is logic
(a select multiplexer), the tree is named by the registers that it feeds.
The following table lists the largest trees in T6, with the mean toggle
rate at their inputs as a share of the clock's.

===============================  ===============================  =====  ======  =====
Driver                           Loads                            Cells  mW      Rate
===============================  ===============================  =====  ======  =====
u_bank_write.south_capture_data  logic                            224    1.835   0.192
logic                            u_crossbar.south_select_data     168    1.792   0.253
logic                            u_crossbar.north_select_data     235    1.777   0.223
u_bank_write.north_capture_data  logic                            274    1.763   0.178
logic                            logic                            2,467  1.299   0.013
u_crossbar.rotation              logic                            49     0.624   0.403
u_bank_write.north_rotation      logic                            40     0.573   0.487
u_crossbar.north_bank_data       logic                            253    0.472   0.057
u_crossbar.south_bank_data       logic                            254    0.469   0.057
logic                            u_bank_write.south_din0          254    0.454   0.045
logic                            u_bank_write.north_din0          247    0.374   0.046
logic                            u_crossbar.north_stage_addr      48     0.234   0.123
u_crossbar.north_rotation        logic                            21     0.221   0.357
u_crossbar.north_stage_addr      u_crossbar.north_addr1           50     0.217   0.121
Other trees (345 pairs)                                           3,588  2.490
===============================  ===============================  =====  ======  =====

The capture trees follow the lanes' rotating result outputs, and the select
trees toggle at over three times their registers' rate (0.073), because
the rotation counters change the selection on every cycle.

4. Clock gate duty
==================

The following table gives the enable duty of each group of gates, read from
the GATE pins, and the power of the group (mW).

=========================  =====  =====  ================  ======  ==========
Gates (run)                Cells  Duty   Duty range        Power   Clock pins
=========================  =====  =====  ================  ======  ==========
X words (E7)               32     0.006  0.0060            0.093   0.089
Y words (E7)               64     0.006  0.0060            0.187   0.177
I words (E7)               64     0.001  0.0006 to 0.0017  0.177   0.177
Accumulator words (E7)     32     0.042  0.0416            0.123   0.089
Result words (E7)          32     0.003  0.0029            0.090   0.089
Pipeline (E7)              2      0.696  0.6957            0.016   0.006
Crossbar north half (T6)   58     0.336  0.3363            0.347   0.159
Crossbar south half (T6)   84     0.336  0.3363            0.507   0.230
Cholesky unit (T6)         80     0.077  0.0774            0.283   0.219
Cholesky registers (T6)    437    0.002  0.0006 to 0.0034  1.207   1.196
Cholesky entries (T6)      38     0.002  0.0023            0.105   0.104
Cholesky seed (T6)         19     0.002  0.0017            0.052   0.052
Cholesky port (T6)         13     0.014  0.0135            0.037   0.036
=========================  =====  =====  ================  ======  ==========

L5's gates have the same duties. The top's counts are gate copies.

5. Idle time
============

The following table gives how long each lane and unit is idle over the
19,395 cycles of the workload.

==========================  ======  ===========  ==========
Signal (run)                Duty    Idle cycles  Idle share
==========================  ======  ===========  ==========
u_lane0 sts_busy (T6, E7)   0.7847  4,176        0.215
u_lane1 sts_busy (T6)       0.7833  4,203        0.217
u_lane2 sts_busy (T6)       0.7752  4,359        0.225
u_lane3 sts_busy (T6)       0.7738  4,386        0.226
Lane pipeline gate (E7)     0.6957  5,902        0.304
Crossbar halves (T6)        0.3363  12,873       0.664
Cholesky unit gate (T6)     0.0774  17,895       0.923
Cholesky port gate (T6)     0.0135  19,134       0.987
s_axis_tvalid (T6)          0.1895  15,719       0.810
m_axis_tvalid (T6)          0.0563  18,303       0.944
==========================  ======  ===========  ==========

The banks read on 0.250 of the cycles and write on 0.062, a lane's result
ports are valid on 0.032 (mean of eight), its operand ports on 0.250 and
its command port on 0.002.

6. Estimated saving of the planned fixes
========================================

Held data is taken to toggle half its bits once a beat. After the root gate
(a1) takes the idle share, the lane's other fixes act on the busy share
only. A set is taken to be written on 16 times its word duty, which is the
case where no two words of a set load in one cycle. Every new gate costs the
clock pins of one cell, and each 24 registers in the top get a copy. The
following table gives the saving of each fix (mW).

======================================  ===========================================  ======
Fix                                     Assumption                                   Saving
======================================  ===========================================  ======
a1 Lane root gate while idle            idle share 0.215, pin input registers left   0.733
a2 Set and tile gates                   set duty 16 times word duty                  0.852
a3 Held result outputs                  0.049 of today's toggles, gated on beats     0.582
a4 Configuration registers gated        80 registers, enable 0.0023                  0.249
b1 Held lane results in the top         capture data at 0.043 of today's toggles     4.154
b2 Per-lane and per-bank crossbar gate  own beats and bank reads 0.742 of the half   0.696
b2' Crossbar select held between beats  select trees follow their registers          2.832
b3 Gates on always-clocked registers    enables in the next table                    7.420
c  Clock tree sized to the limits       half the clkbuf_16 as clkbuf_8, half copies  2.659
d  Repair buffers by data flow          0.25 of the 5.658 mW left after b1, b2       1.415
======================================  ===========================================  ======

The following table gives the parts of fix b3 (mW), net of the new gates.

======================  =====  ==========  ======  ======
Registers               Flops  Clock pins  Enable  Saving
======================  =====  ==========  ======  ======
Bank write capture      340    1.351       0.0325  1.266
Bank write din0         328    1.303       0.0620  1.184
Read data               344    1.367       0.2497  0.985
Sequencer ready bits    256    1.017       0.0620  0.924
Fetch engines           428    1.701       0.3363  1.080
Packet input            253    1.005       0.1895  0.785
Packet output           177    0.703       0.0563  0.642
Lane command registers  144    0.572       0.0022  0.555
======================  =====  ==========  ======  ======

The following table sets the sums against the goals (mW).

========================================  ===========  ========  =======
Figure                                    Release 1.0  Estimate  Goal
========================================  ===========  ========  =======
Lane (E7)                                 22.232       19.816    19.000
Top's own cells (T6)                      56.455       37.280    45.000
Top's own cells without b2' and d         56.455       41.527    45.000
Block (E7 lanes, T6 top)                  229.747      200.907   205.000
========================================  ===========  ========  =======

The lane misses its goal by 0.82 mW. The largest part that no planned fix
reaches is the FMA pipeline, whose gate tree (2.226 mW) and register clock
pins (3.428 mW) run on 0.696 of the cycles. The block meets its goal only
through the top's margin, because a lane at 19.0 mW and a top at 45.0 mW
give 205.36 mW with the banks' 84.36 mW.

7. Weak points and what was not run
===================================

The estimates are weak in these places:

- Fix b2' needs the crossbar's select to hold between beats. Gates alone
  leave the select trees at 0.26 of the clock rate, since the rotation
  counters change the selection every cycle.
- Fix d rests on an assumed share (0.25, or 1.41 mW more at 0.50). No
  placement was tried.
- Fix c counts the buffers' internal power at unchanged loads. The slew,
  insertion and skew limits can keep more ``clkbuf_16``, and larger gate
  clusters raised skew in the trials of run T6.
- The activity gives a rate and a duty for each pin, not a waveform, so the
  set duties of fix a2 and the enables of fix b3 are bounds taken from the
  interface duties. If two words of a set load together, fix a2 gains about
  0.1 mW.
- In fix b3, the always-clocked tree keeps its power up to the new gates,
  which leaves out a possible further saving on the leaf nets.
- The lane figure is measured on ``u_lane0`` only, which is the busiest lane.

Nothing was run beyond the script. No sign-off run, simulation, synthesis or
layout trial of any fix was made, and the ECO top (run ET1) was not
analysed.
