.. ---------------------------------------------------------------------------
.. kcp_power_closure.rst : runs L6 to T8, the power of release 1.1
.. ---------------------------------------------------------------------------

=============================================
Runs L6, L7, T7 and T8: release 1.1 power
=============================================

Release 1.0 drew 22.23 mW in the lane with the floor (run E7) and 56.5 mW
in the top's own cells (run T6) on the workload, against the goals of
19.0 mW and 45.0 mW (specification, section 8.4). The causes are given in
the power budget record of release 1.0. This record gives the trials that
led to the layouts of release 1.1 and the figures before and after. Power
is the sign-off power check's at tt_025C_1v80 on the whole workload run.
Trial figures of slack, insertion and skew are the flow's own, at ss, from
the clock levels report of the stage named. Paths that touch the banks rest
on their typical-only view and are estimates.

1. Lane
=======

Most of the lane's clock power was spent where nothing changed: the tree
to the 226 word gates' clock pins, the free-running control registers and
the result outputs, which followed the rotating slot at 0.19 of the clock's
toggle rate. Trial L6a put a root gate over every lane register but the pin
registers and a set or tile gate above the word gates, and held the result
outputs between beats. It gave 19.85 mW, but the deepest branch then ran
through three gates (root, set and word) and the lane's insertion rose from
2.44 to 3.41 ns. With the top's operands held between beats (L6b, same
layout) it read 19.48 mW.

L6c hung the set, tile and pipeline gates from the free clock, since their
own enables are low whenever the root would be shut, kept the root over the
control and status registers alone, gave the command and operand data
registers at the pins gates that their valid pins open, and dropped the
accumulator's tile gate, which a k step opens in every cycle. Its die was
sized at 60% as before and came out 854.08 um tall. L6 held the outline at
the 305 rows of release 1.0, which the die area goal and the top's
floorplan rest on (signoff/pending, lane_utilization).

The following table gives the lane trials and runs.

=====  ============  ==========  ===============  ==========  =========  ========
Run    Power (mW)    Setup (ns)  Insertion (ns)   Skew (ns)   Hold (ns)  Die (um)
=====  ============  ==========  ===============  ==========  =========  ========
E7     22.232        +0.765      2.44             0.255       +0.081     840.48
L6a    19.846        +0.833      3.409            0.208       +0.044     854.08
L6b    19.478        +0.833      3.409            0.208       +0.044     854.08
L6c    18.651        +1.015      2.570            0.264       +0.062     854.08
L6     18.665        +0.979      2.620            0.245       +0.061     840.48
=====  ============  ==========  ===============  ==========  =========  ========

E7's and L6's setup and hold are sign-off's, the trials' the flow's routed
figures. L6 and L7 are whole sign-off runs, and L7 repeats L6 on the same
layout after the lane testbench gained its last cases.

2. Top
======

The top's RTL gates its registers by their own events, and holds the lanes'
operands and results still between beats. With the lanes' held results,
the top's capture registers and the long nets behind them stopped toggling.
The layout needed three changes before it closed.

Reset. With the new gate enables the placer pulled the reset synchronizer
into the middle of the south band (x = 1,831 um), and trial T7a missed setup
by 1.19 ns on its paths to ``m_axis_tvalid`` and ``s_axis_tready`` on the
west edge. A region at the west end (T7b) moved the whole reset tree there
and the top missed by 3.19 ns at the tree stage. The RTL then gave the
units a reset register of their own, cleared by the synchronizer, which
keeps the region beside the stream pins, while the register keeps one in the
middle of the band.

Routability. With the reset register, global routing at the stock density
of 0.70 left 46 to 8,910 gcell edges short of free tracks over four trials
with different gate copy clusters and regions (T7c to T7g), all in the
south band between B1 and B2. At a placement density of 0.65 it left none
(T7h on). The timing ECO then met a second limit: each round rerouted only
the nets that it changed, and over the lane row, where the top has only
met5 between its straps, those reroutes ended with met5 shorts that the
router did not clear in 35 minutes (T7h, T7p). The ECO now routes every
signal wire anew on its guide in each round, which closed in three minutes a
round, and keeps the best clean round (T7q). Hold is repaired only where it
fails, since any margin made the router's repair pad 255 endpoints that met
hold by 0.106 ns.

Skew. A copy of a gate whose registers lie spread along a bank drives them
through two buffer levels, where a copy of a compact group needs one. With
clusters of up to 128 registers within 400 um, the port 0 registers of the
banks spread 0.88 ns at ss (T7h). Copies within 150 um (T7p) and delay
cells in front of the copies that stay more than 0.25 ns early after the
taps are balanced on global routes brought the spread to 0.589 ns there.
Balancing every copy as a tap (T7j) or with the latest tap in the same set
(T7l) moved the taps themselves and raised it to 1.06 to 1.60 ns, and
clusters of 24 within 150 um (T7i) met 0.713 ns with 695 copies but put the
insertion at 6.882 ns.

The following table gives the top trials on the RTL of release 1.1. Figures
are the flow's own at ss: setup and skew at global route unless the stage
column says otherwise, and overflow is the gcell edges short of free tracks.

=====  ==================================  ==============  ========  ==========  ==========  =========
Run    Change                              Stage           Setup     Overflow    Skew (ns)   Insertion
=====  ==================================  ==============  ========  ==========  ==========  =========
T7a    clusters 128 within 400 um          routed          -1.195    0           0.838       6.636
T7b    synchronizer region                 clock tree      -3.193    not run     0.794       5.972
T7c    unit reset register, regions        global route    failed    46          n/a         n/a
T7d    no region                           global route    failed    8,810       0.735       6.226
T7e    clusters 64 within 250 um           global route    failed    8,582       n/a         n/a
T7f    clusters 24 within 150 um           global route    failed    8,910       n/a         n/a
T7h    density 0.65, 128 within 400 um     routed          -0.043    0           0.882       6.288
T7i    24 within 150 um                    routed          -0.545    0           0.713       6.882
T7j    every copy balanced as a tap        global route    -0.974    0           1.596       7.101
T7l    early copies with the latest tap    global route    -0.655    0           1.059       6.803
T7p    128 within 150 um, early copies     global route    -0.452    0           0.589       6.608
=====  ==================================  ==============  ========  ==========  ==========  =========

T7a ran before the unit reset register. T7h's ECO ended with 21 shorts after
its first round, and T7p's rounds with 5 shorts after 35 minutes; both
were stopped. T7i's setup is the global route's. Trials T7g (a met2
adjustment of 0.40), T7k (the reset register's region with 128 within
400 um), T7m and T7n (64 within 250 um and 48 within 200 um at density
0.65, 0.941 and 1.109 ns of skew) and T7o (early copies against the
latest tap's arrival, 0.802 ns and 6.812 ns) are left out of the table.

The last trial, T7q, is T7p with the ECO of this record: five rounds, each
a whole route, took setup from -0.245 ns to +0.241 ns at ss with 0 router
violations, and the stage kept round 5. Eight rounds (run aside from the
flow) ended with round 8 at +0.234 ns and kept round 5 as well. No round
ended without a slew or load miss in the flow's own count (3 to 33 a round),
and T7's sign-off reads 5 slew and 2 load misses at ss (signoff/pending).

Slew and load. T7's misses lie on two nets. ``net3531`` joins a buf_1 to
an a21oi_1 and its antenna diode over met4 and met5 (89.66 fF against
81.49 fF, 1.642 ns of slew), and ``net2269`` joins an inv_2 to an inv_8
730 um away on met5 (222.9 fF against 209.7 fF). A stage after the timing
ECO, ``5_4_electrical_eco``, now repairs slew and load alone on the
extracted wires, with the ECO's margin of 20%, and routes again only the
nets that the repair changed or moved. Trial T8a ran it on T7's layout.
The router closed the routes of 9 to 16 nets a round over the lane row,
where the timing ECO's rounds of 37 to 168 nets had ended with met5 shorts,
in 9, 3 and 5 minutes. The following table gives its rounds (flow figures
at ss and ff).

=========  ==========  =========  =====  =====  ============
Round      Setup (ns)  Hold (ns)  Slew   Load   Nets changed
=========  ==========  =========  =====  =====  ============
T7 (in)    +0.243      +0.100     3      1      n/a
1          -1.215      +0.100     7      3      16
2          +0.241      +0.101     9      3      11
3          +0.241      +0.101     0      0      9
=========  ==========  =========  =====  =====  ============

The three rounds added 13 buffers and resized 11 cells. Rounds 1 and 2
ended with more misses than their repair had found. The global route of
each round put antenna jumpers on 30 to 43 nets, more than the repair had
changed, and the antenna repair added diodes, but the new misses were not
traced to either. Round 1 also left one path 1.215 ns short, and it was
gone after round 2. The stage repairs neither setup nor hold, so a round that ended
with a timing miss and no electrical one would stand, to be caught by the
routed slack check and the sign-off. Trial T8b instead routed every wire
anew in each round, as the timing ECO does, at margins of 30% and then 40%.
Its first round ended at -0.333 ns with 23 slew and 9 load misses, and it
was stopped in its second. The stage takes 17 minutes, and the timing ECO's
result is unchanged by the move of the rounds' shared procedures to
``flow/top/eco_rounds.tcl``, byte for byte. Run T8 signed the layout off
(``SIGNOFF PASS kcp_top``, 30 checks), and run T9 repeated it from a clean
checkout (record of release 1.1's sign-off).

The following table gives the routed top of T7q, which run T7 signed off,
and that of T8a, which run T8 signed off, against T6 (flow figures at ss,
sign-off figures where named). T8's flat figures are those of the own
checks on T9's layout, which equals T8's.

=========================================  ============  ============  ============
Figure                                     T6            T7            T8
=========================================  ============  ============  ============
Gate copies                                729           621           621
Setup, ss (sign-off)                       +0.132 ns     +0.122 ns     +0.122 ns
Hold, ff (sign-off)                        +0.106 ns     +0.096 ns     +0.096 ns
Flat insertion at ss, late derate          6.088 ns      6.565 ns      6.566 ns
Flat skew at ss, midway                    0.452 ns      0.572 ns      0.572 ns
Clock pin slew at tt (sign-off)            122 ps        117 ps        117 ps
Repair buffers and inverters               6,864         8,146         8,159
Slew and load misses at ss (sign-off)      0             5 and 2       0 and 0
=========================================  ============  ============  ============

3. Power before and after
=========================

The following table gives the workload power by part (mW), from the
sign-off power reports of T6 and E7 and of T9 and L8. Each lane counts at
its own run's figure and each bank at its Liberty power plus 5.0 mW.

===========================================  ==========  ==========  ========
Part                                         1.0         1.1         Saving
===========================================  ==========  ==========  ========
Lane, one instance (E7, L8)                  22.23       18.66       3.57
Lane clock network                           5.38        3.63        1.75
Lane registers                               8.61        7.42        1.19
Lane logic                                   8.24        7.62        0.62
Four lanes                                   88.93       74.66       14.27
Eight banks                                  84.36       84.36       0
Top clock network                            22.50       20.27       2.23
Top registers                                16.35       9.00        7.35
Top logic                                    17.61       13.53       4.08
Top's own cells                              56.46       42.80       13.66
Block                                        229.75      201.82      27.93
===========================================  ==========  ==========  ========

The 1.0 block figure is ET1's, with the floor lanes. The electrical ECO
added 0.01 mW to the top against T7 (201.81 mW, own cells 42.79 mW). In the top the register
gates and the held data did most: the registers fell by 7.35 mW and the
logic by 4.08 mW, of which the repair buffers on the capture and crossbar
nets, which no longer toggle every cycle, gave most. The clock network fell
less than the gate copies' clusters alone gave on T6's placement (P1,
3.92 mW), since the new gates brought their own copies (621 against 244)
and 318 clkbuf_16 still draw 12.6 mW. The repair buffers (8,146 cells,
10.9 mW) were not placed by data flow: with each bank write multiplexer
beside its register every capture bit would span all four banks, about
9.2 mm of wire against 6 mm, on the nets that toggle most (run record of
P1 and P2).

4. Not run or not checked
=========================

``make signoff`` was called once end to end from a clean checkout of the
release commit, and its verdicts and time are in the record of release
1.1's sign-off. Before that, L7, T7 and T8 ran one at a time on the build of
the session. The lane trials L6a to L6c ran in a build folder of their own,
and their power came from ``--only power`` runs. T8a and T8b ran in build
folders of their own on copies of T7's build. Power is counted without
glitches, as the sign-off's note on its activity says.

A clean clone of commit 004b536 ran ``.ci/run`` with an empty HOME in 36.3
minutes and ended ``check: 16 passed, 0 failed``. Its routed DEF files of
both levels equal those of runs L7 and T7 byte for byte. The trial on the
release commit is in the record of release 1.1's sign-off.
