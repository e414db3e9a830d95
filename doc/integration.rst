.. ---------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. ---------------------------------------------------------------------------

================================
Azores-KCP integration notes
================================

Azores-KCP is delivered as one hard block, ``kcp_top``, of 3,169.4 x
2,184.16 um. It holds four placed copies of the hardened lane ``kcp_lane``
and eight SRAM banks, and it has one clock and two modes, ``func`` at 10 ns
and ``shift`` at 40 ns. These notes state what the SoC must provide at the
block's boundary and what the hand-off set holds.

Figures are those of release 1.0, whose top is run T6 (layout inputs of
commit 9fcd75b) and whose lane is run L5 (the layout of run L4, inputs of
commit d06312a), unless a section or table names another source. Both
levels of release 1.0 sign off in runs L5 and T6. Release 1.1 takes the
diagonal floor into the RTL and adds clock gating and operand isolation
(specification, section 8.3), and runs L8 and T9 sign both levels off.
Release 1.2 changes the documents and the benches and not the layouts, and
runs L9 and T10 sign the same layouts off again. The clock table of section
1 gives figures of release 1.1. The port slacks (sections 2.1 and 2.2) and
the check of the stand-alone constraints (section 2.3) give figures of the
set that ``make handoff`` writes on the layouts of release 1.7, which are
release 1.5's, with the parasitics of its sign-off runs L23 and T24 (run
HV9). The clock arrival at the port registers (section 1.1), the hand-off
set (section 6) and the open items on the hand-off give figures of the set
on the layouts of release 1.4 with the parasitics of runs L15 and T15 (run
HV4), unless they name run HV3 on the layouts of release 1.2. Release 1.4
narrows the multiply-add of both levels and places the north bank writes of
the top anew (runs L15 and T15). Section 9 gives the erratum of release
1.1.

1. Clock
========

``clk`` enters on the west edge on met3, 20 um above the south-west corner.
It is the only clock. The block's own tree reaches every register and SRAM
clock pin, and it drives each lane's clock pin early by the lane's own
insertion, so that lane and top registers see one edge. The specification
caps insertion at 6.8 ns and skew at 0.8 ns over both levels at ss.

Two skew figures are reported, and they count different sinks. The
project's flat clock check (``make flat-timing``) times both levels flat and
takes the spread of the midway arrivals, between early and late, over every
flop, latch and macro clock pin of both levels (41,943 sinks in run T6). The
sign-off command's ``clock_skew_ns`` of a level counts that level's own
sinks alone. At the top these are its 6,335 registers and its 16 scan
lockup latches, without the lanes' registers and the banks' clock pins.
In run T6 the earliest of them is a lockup latch (``scan_lockup_14``, at
4.956 ns at ss) and the latest a register at 5.760 ns, which gives
0.804 ns. Without the latches the same sinks give 0.571 ns.

The specification's limit binds the flat figure, because it is a limit on
skew across both levels at the sinks that exchange data. The top-only
figure leaves out the lanes' registers, which exchange data with the top
through every lane port. The lockup latches carry only scan data, in shift
at 25 MHz, where each is open while the clock is low. The following table
gives the figures at ss.

=======================  ==============  ===========  ===============  ==================
Build                    Flat insertion  Flat skew    Sign-off skew,   Sign-off skew, top
                         (late)          (midway)     top              without latches
=======================  ==============  ===========  ===============  ==================
Release 1.0 (L5, T6)     6.088 ns        0.452 ns     0.804 ns         0.571 ns
Release 1.1 (L8, T9)     6.566 ns        0.572 ns     0.779 ns         not read
Release 1.4 (L15, T15)   6.277 ns        0.506 ns     0.791 ns         not read
=======================  ==============  ===========  ===============  ==================

The flat figures are those of the flat check on the layouts of runs L5 and
T6, of L8 and T9, and of L15 and T15. The sign-off figures are
``clock_skew_ns`` of runs T6, T9 and T15, and the figure without latches is taken from the clock arrivals at
ss that T6 lists for each sink (it was not read for T9). The lane's own
sign-off figure was 0.245 ns in runs L5 and L8, within the plan's share of
0.3 ns for a lane, and 0.302 ns in run L15, 2 ps over that share. The
specification limits the flat figure over both levels, 0.506 ns in L15 and
T15, and the lane's sign-off holds its port registers within 0.3 ns of
their mean arrival (0.149 ns at ss in L15).

1.1 Clock arrival at the port registers
---------------------------------------

The input and output delays of the ports are budgets counted from the mean
clock arrival at the top's own registers, not from the ``clk`` pin. This
mean is the budget origin. Sign-off's procedure for the port budgets takes
it over the 6,338 registers and the 16 scan lockup latches of the top,
without clock gates, lanes and banks. The SoC must clock the sensor DMA and
the CPU's DMA so that their stream registers see the same edge as the
origin, within the skew that the SoC's tree allows, since both the maximum
and the minimum delays count from it. If the DMA clocks arrive at the pin's
time instead, the output paths lose the block's insertion delay and the
budgets do not hold. The top's timing views (section 6) state the same
windows against the ``clk`` pin.

The following table gives the origin and the arrival at the port registers,
midway between early and late, in ns from the clock edge at the ``clk`` pin.
``make port-arrival`` measures it on the routed top with the parasitics of
the top's sign-off run and writes it to ``reports/port_arrival.rpt`` of the
set, with the build and its commit. The figures are those of run HV4 (the
layout of run T15). The registers of a group are those that its inputs
reach or that drive its outputs.

=========================  ================  ================  ================
Registers                  ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
=========================  ================  ================  ================
Budget origin              5.736             3.154             2.063
Command stream in (158)    5.613 to 5.920    3.100 to 3.282    2.033 to 2.163
Command ready out (2)      5.636 to 5.877    3.113 to 3.260    2.042 to 2.146
Response ready in (140)    5.627 to 5.828    3.096 to 3.231    2.025 to 2.130
Response stream out (35)   5.704 to 5.877    3.137 to 3.260    2.065 to 2.146
Interrupt out (1)          5.623             3.096             2.027
Scan out (16)              5.584 to 5.912    3.057 to 3.267    1.990 to 2.143
=========================  ================  ================  ================

The stream registers lie between 0.123 ns before and 0.184 ns after the
origin at ss. The origin equals the clock arrival figure of sign-off's own
report of run T15 at every corner and mode to 1 fs (section 2.3), and
sign-off's port skew check finds its 315 port registers within 0.185 ns of
it at ss, against its limit of 0.5 ns. The flow's own extraction put the
origin 107 ps later at ss, and it was the source of this table until run
HV3 (run record of the hand-off views).

2. Ports and budgets
====================

2.1 Top
-------

Every signal port of the top is on the west edge on met3. The following
table gives where each group lies, counted up from the south-west corner.

====================================  =====  ===================
Ports                                 Pins   Place (um)
====================================  =====  ===================
clk                                   1      20.06
rst_n                                 1      54.06
scan_en                               1      65.62
scan_in[15:0]                         16     77.18 to 250.58
scan_out[15:0]                        16     262.14 to 435.54
s_axis_tdata, tvalid, tlast, tready   35     491.98 to 607.58
m_axis_tdata, tvalid, tlast, tready   35     610.98 to 726.58
irq                                   1      729.98
====================================  =====  ===================

The following table gives the port budgets that the top is signed off
against, counted from the budget origin. In the constraints a
``sky130_fd_sc_hd__buf_4`` drives every input, a ``sky130_fd_sc_hd__clkbuf_8``
drives ``clk``, and every output carries 15 fF.

================================  ============  ============  ==========================================
Ports                             Input delay   Output delay  Reason
                                  (ns)          (ns)
================================  ============  ============  ==========================================
s_axis_tdata, tvalid, tlast       0 to 4.0                    the sensor DMA is adjacent
s_axis_tready                                   0 to 4.0      the sensor DMA is adjacent
m_axis_tready                     0 to 5.0                    the CPU's DMA is across the die
m_axis_tdata, tvalid, tlast, irq                0 to 5.0      the CPU's DMA is across the die
scan_en, scan_in                  0 to 4.0                    sized for the functional period, so the
                                                              same figures hold in shift
scan_out                                        0 to 4.0      as for the scan inputs
rst_n                             at most 5.0                 asynchronous, so a bound from the pin with
                                  from the pin                no hold check, since the synchronizer
                                                              resamples its release
================================  ============  ============  ==========================================

A minimum of 0 ns lets the SoC's input data change at the origin edge and
no sooner, and asks the SoC's capture registers for no hold time beyond that
edge. Every stream port is registered inside the block, and no path runs
from an input port to an output port. The following table gives the worst
port slack in each mode on the routed top with the set's stand-alone
constraints and sign-off parasitics, as ``make handoff`` times it and
``make handoff-port-slacks`` prints it (``reports/port_slacks.rpt`` of the
set, run HV9 on the layout and parasitics of run T24). "None" stands where
no timed path starts or ends at the ports.

================================  ==========  ==========  ==========  ==========
Ports                             func        func        shift       shift
                                  setup, ss   hold, ff    setup, ss   hold, ff
                                  (ns)        (ns)        (ns)        (ns)
================================  ==========  ==========  ==========  ==========
s_axis_tdata, tvalid, tlast       0.668       0.069       30.668      0.069
s_axis_tready                     1.048       0.564       31.048      0.564
m_axis_tready                     0.522       0.135       30.522      0.135
m_axis_tdata, tvalid, tlast       2.076       0.430       32.076      0.430
irq                               1.681       0.640       31.681      0.640
scan_en                           none        none        24.975      0.165
scan_in                           0.630       0.345       30.630      0.345
scan_out                          0.531       0.555       30.531      0.555
rst_n                             4.679       none        4.679       none
================================  ==========  ==========  ==========  ==========

``scan_en`` is held low in ``func`` mode, so no path of that mode starts at
it. In ``shift`` mode it reaches every scan flop and clock gate of the top
and the ``scan_en`` pin of each lane, whose own figures stand in section
2.2. ``rst_n`` has a bound and no hold check (section 3.1). These figures
agree with the sign-off run's reports on every row that they share, within
0.470 ps (section 2.3).

2.2 Lane
--------

The lane's ports lie on its south edge, except the north operand and result
halves (``opd_n_*``, ``res_n_*``), which lie on its north edge, all on
met2. ``clk`` is on the south edge, 359.03 um from the lane's west edge. Of
a lane port path the specification gives 7.0 ns to the lane and 3.0 ns to
the top (section 8.5), and every lane port has a register of the top at the
pin and one of the lane just inside it. The following table gives the
lane's budgets, counted from the mean clock arrival at the lane's
registers. The inputs are ``rst_n``, ``slot``, ``cmd_valid``, ``cmd_code``,
``cmd_data``, ``opd_s_*``, ``opd_n_*``, ``scan_en`` and ``scan_in``, and the
outputs are ``cmd_ready``, ``sts_*``, ``res_s_*``, ``res_n_*`` and
``scan_out``. In the constraints a ``sky130_fd_sc_hd__buf_2`` drives every
input, a ``sky130_fd_sc_hd__clkbuf_8`` drives ``clk``, and every output
carries 15 fF, about 40 um of the top's wire and one register or buffer.

========  =============  ==============================================================
Ports     Delay (ns)     Reason
========  =============  ==============================================================
Inputs    −0.05 to 3.00  maximum: the top needs about 1.5 ns at ss (clock to output
                         0.7 ns, 40 um of wire and two buffers 0.6 ns, 0.2 ns of clock
                         difference between the abstract and the lane in place), and
                         the rest is room for detours; minimum: the top's launch
                         register changes no sooner than 0.158 ns after its clock at
                         ff, that clock may lead the lane's by 0.2 ns, and the
                         −0.042 ns left is rounded to −0.05 ns
Outputs   −0.20 to 3.00  maximum: the top needs about 1.0 ns at ss (wire and two
                         buffers 0.6 ns, setup 0.2 ns, clock difference 0.2 ns);
                         minimum: the top's capture register may be clocked 0.2 ns
                         after the lane's registers, and its hold time at ff is under
                         zero
========  =============  ==============================================================

Every lane output leaves a register and every input enters one, except
``res_s_valid`` and ``res_n_valid``, which also feed the top's port 0 grant
within the same 3.0 ns (specification, section 8.5). One abstract and one set
of budgets serve all four lane positions. The following table gives the
worst port slack of the lane in ``func`` mode on its own layout with the
set's stand-alone constraints and sign-off parasitics (``reports/port_slacks.rpt``
of the set, run HV9 on the layout and parasitics of run L23).

===================================  ==========  ==========  ==========  ==========
Ports                                func        func        shift       shift
                                     setup, ss   hold, ff    setup, ss   hold, ff
                                     (ns)        (ns)        (ns)        (ns)
===================================  ==========  ==========  ==========  ==========
slot, cmd_valid, cmd_code, cmd_data  4.060       0.110       34.060      0.110
opd_s_*                              4.157       0.106       34.157      0.106
opd_n_*                              3.776       0.064       33.776      0.064
scan_en                              none        none        31.172      0.552
scan_in                              4.810       0.072       34.810      0.072
rst_n                                5.072       0.111       35.072      0.111
cmd_ready                            4.726       0.322       34.726      0.322
sts_*                                4.851       0.117       34.851      0.117
res_s_*                              4.879       0.154       34.879      0.154
res_n_*                              3.270       0.307       33.270      0.307
scan_out                             4.643       0.155       34.643      0.155
===================================  ==========  ==========  ==========  ==========

The ``scan_en`` row covers the lane's enable tree from its pin to every
scan flop and clock gate of the lane.

2.3 Stand-alone constraints
---------------------------

The project's constraints find the register whose clock arrives nearest the
budget origin when they are read, through a procedure of the sign-off
installation, and count every port delay from that register as a reference
pin. The hand-off constraints name that register instead, so that they stand
alone. The register and the origin differ between corners. The timer also
credits each port path with the clock path that the reference register
shares with the port register (reconvergence pessimism removal), which
depends on where the named register sits in the tree. A register chosen once
for all three corners moved the top's scan output slacks by up to 0.49 ns at
ss against the lookup of that corner, on the database of run T5. The
hand-off therefore has one constraint file for each level, mode and corner.
Its header names the register and gives the origin measured on the build,
and the rest is the text of the source constraints with their reasons.

Thousands of registers lie within a picosecond of the origin, so a timer
whose delays differ by a picosecond finds another register. ``make handoff``
therefore resolves the lookup in OpenROAD, the timer that sign-off runs, on
the routed DEF with the sign-off parasitics, and it fails unless the
register is the one that the sign-off run's own constraints name for that
mode and corner. The router's timer, whose delays differ by up to 2.1 ps,
found another register at every corner, and that moved the top's output
slacks by up to 0.26 ns at ss (runs HV2a and HV2b).

``make handoff`` times every level, mode and corner with the stand-alone file
and with the source constraints. It fails if the worst setup or hold slack
of any port, the level's worst slacks or the mean clock arrival differ by
more than 1 ps, if the endpoint counts differ, or if a file sources anything
or looks the arrival up (``reports/sdc_check.rpt``). It then holds each
stand-alone session to its sign-off run's report (``reports/signoff_check.rpt``):
the worst setup and hold slack, the mean clock arrival, and every port path
that the report names as the worst of its check, within 0.1 ps plus half the
last digit that the report prints. The following table gives the result of
run HV9 on the layouts and parasitics of runs L23 and T24.

==========================  ===========  =======================================
Comparison                  Rows         Largest difference
==========================  ===========  =======================================
Stand-alone against source  12 files     0.000 ps
Set against sign-off        88 of 88     0.470 ps (the top's output setup at
                                         ``scan_out[10]`` in shift at tt)
Figures to 1 fs             36 of 36     0.001 ps
==========================  ===========  =======================================

The figures to 1 fs are the worst setup and hold slacks and the mean clock
arrival of each level, mode and corner. ``make handoff-bad`` shows these
checks failing on a file with one input delay 2 ps off, on the lane's source
constraints, which still source the lookup, on the lane timed at ss with its
ff parasitics (setup 111 ps and clock arrival 154 ps off), on the top timed at
ss with its typical parasitics (clock arrival 189 ps and setup 324 ps off in
a hand run of that session and comparison on the set of run HV3), on the
lane's SPEF read on the top, on a lane SPEF that lacks one loaded net and on
a lane session at ss given the register of the sign-off run at ff. The top
timed with the flow's own extraction was the bad input until the flow
extracted as sign-off does (run VP1), and it now gives sign-off's figures.

Note that the port slacks depend on how a timer reads an output delay with
a reference pin. Sign-off's timer takes the late clock arrival at the pin
and gives no reconvergence credit. The router's timer takes the early
arrival with credit, and on the same files its output slacks were 0.07 to
0.45 ns lower, with the worst at 0.477 ns of setup at the top's outputs and
0.076 ns of hold at the lane's outputs (``reports/view_timer_check.rpt``).
An SoC timer that reads the files as the router's does will see the lower
figures, which all stay positive.

3. Reset and scan
=================

3.1 Reset and start-up
----------------------

``rst_n`` is asynchronous and active low. It may be asserted at any time and
must stay low for at least 8 rising edges of ``clk`` with the clock running
(interface specification, section 3). A two-stage synchronizer in the top
asserts the internal reset at once and releases it on ``clk``, and
``s_axis_tready`` and ``m_axis_tvalid`` fall in the cycle in which
``rst_n`` falls. After it rises, the first packet that the host sends must
be a NOP (one word with TLAST), since the block discards input up to the
first TLAST after reset. The host then loads F, P, Q, H and R with zero
padding and starts steps.

3.2 Scan
--------

``scan_en`` high shifts all sixteen chains and opens every clock gate, and
it must be held low in functional mode. Shift runs at 25 MHz. Sign-off times
``scan_en`` in shift mode, from the port to every scan flop and clock gate of
the top and of each lane, against its budget of 0 to 4.0 ns, so that the
switch between shift and capture is timed at 40 ns (section 2.1). Chain i runs
from ``scan_in[i]`` through chain i mod 4 of lane i div 4 (``u_lane0`` for
chains 0 to 3), then through a lockup latch (``sky130_fd_sc_hd__dlxtn``) and
part of the top's registers, to ``scan_out[i]``. The following table gives
the scan flops of each chain, as the scan chain reports of runs L4 and T5
list them.

====================  ================  ================  ==================
Chains                Lane              Lane flops        Top flops
====================  ================  ================  ==================
0 to 3                u_lane0           2,223 or 2,224    395 or 396
4 to 7                u_lane1           2,223 or 2,224    395 or 396
8 to 11               u_lane2           2,223 or 2,224    395 or 396
12 to 15              u_lane3           2,223 or 2,224    396
====================  ================  ================  ==================

The longest chain holds 2,620 flops, so one load takes 2,620 shift cycles,
104.8 us at 25 MHz.

4. Power
========

The top's supply pins are VPWR and VGND on met5. Each is 39 straps, 5 um
wide, across the whole width of the block at a pitch of 55.82 um. The first
VPWR strap starts 12.38 um above the south edge, and each VGND strap lies
27.91 um above a VPWR strap. Each lane has 14 upright met4 straps of each
rail, 1.6 um wide at a 50 um pitch, which the top's met5 joins. The banks'
vccd1 and vssd1 are on VPWR and VGND.

The specification's static drop limit of 3% per rail is shared between the
levels (specification, section 8.5), since their drops add. The following
table gives each share and the drop measured by sign-off, at the power of
the testbench's workload at the typical corner with each bank counted as
5 mW. ``make ir-drop`` sums the two levels and fails above 3%.

==============  ======  ===========  ===========  ==========================
Level           Share   VPWR         VGND         Source
==============  ======  ===========  ===========  ==========================
kcp_lane        1%      0.0121%      0.0123%      sign-off, run L5
kcp_top         2%      0.0698%      0.0614%      sign-off, run T6
Both levels     3%      0.0819%      0.0738%      ``make ir-drop``, L5 and T6
==============  ======  ===========  ===========  ==========================

Sign-off feeds each rail over the block's pins on their highest layer, so
these figures hold when the SoC's grid holds the supply along every met5
strap. The SoC's own drop up to the straps comes on top and is outside the
3%.

5. Bank timing view
===================

The banks (``sky130_sram_2kbyte_1rw1r_32x512_8``) have a typical Liberty view
only, at 1.8 V and 25 C, which every corner reads. The constraints derate
the banks' own delays by 10% each way (0.90 early, 1.10 late) to stand for
the slow and fast corners, where the other cells get the 5% on-chip
variation. The view sets a 0.04 ns transition limit on the address and mask
pins that no cell of the kit meets, so the flow reads a copy without it, the
constraints hold those pins to 1.5 ns, and the sign-off configuration lists
them with that reason. Every figure of a path that starts or ends at a bank
rests on this model and is an estimate, the top's timing views included.
The banks give read data after the falling edge of their clock, so the bank
read register sits at the ``dout1`` pins (specification, section 7), and
their clock pins are not counted in the budget origin.

6. Hand-off set
===============

``make handoff`` writes the hand-off set of the signed-off design to
``build/handoff/release`` from ``build/kcp_lane`` and ``build/kcp_top``. The
set is copied from, or written on, the routed layouts as they stand, and it
never rebuilds a level. Its parasitics are the extraction of each level's
whole sign-off run, from ``build/signoff/kcp_lane`` and
``build/signoff/kcp_top``, and every timing session of the set reads them,
one corner a session. A missing build, view or sign-off run fails the set,
and every missing file is named. So does a sign-off run that left a check
out (a run with ``--only``, which also writes parasitics) or that judged
another DEF or GDS than the build now holds, and a SPEF that names another
level or leaves a loaded net without parasitics. An ECO build is written as
a set of its own by naming its builds and sign-off runs in the variables
``HANDOFF_BUILD_LEVEL`` and ``HANDOFF_SIGNOFF_LEVEL``. The following table
lists the files of each level (LEVEL is ``kcp_lane`` or ``kcp_top``).

=============================  ==============================================  ============================================
File                           Content                                         Made from
=============================  ==============================================  ============================================
LEVEL.gds                      layout, the top's with its four lanes and       the flow's final GDS
                               eight banks merged
LEVEL.lef                      abstract                                        lane: the lane flow's view; top: written
                                                                               from the final database
LEVEL.v                        routed netlist, with the lane as a macro at     the flow's final netlist
                               the top
LEVEL_pg.v                     routed netlist with supply connections          written from the final database
LEVEL_CORNER.lib               timing view of one corner                       written by the router from the final
                                                                               database with that corner's sign-off
                                                                               parasitics, one corner a session
LEVEL_CORNER.spef              parasitics, ss with the kit's maximum rules,    the extraction of the level's whole
                               ff with its minimum and tt with its nominal     sign-off run
LEVEL_MODE_CORNER.sdc          stand-alone constraints (section 2.3)           the sign-off constraints, resolved on the
                                                                               routed DEF in sign-off's timer
reports/sdc_check.rpt          stand-alone against source (section 2.3)        ``make handoff``
reports/signoff_check.rpt      set against sign-off (section 2.3)              ``make handoff``
reports/view_timer_check.rpt   the views' timer against sign-off               ``make handoff``
reports/port_slacks.rpt        tables of sections 2.1 and 2.2                  ``make handoff-port-slacks``
reports/port_arrival.rpt       table of section 1.1                            ``make port-arrival``
MANIFEST                       every file with its checksum, size and source   ``make handoff``
=============================  ==============================================  ============================================

The timing views are written from the stand-alone shift constraints of
their corner without input drivers, which would fold the driver of the clock
port into every arc. In shift mode ``scan_en`` is free, so the views hold its
setup and hold checks, and every other arc is as the functional constraints
give it. The router writes them, since its views keep an early
and a late clock-to-output arc at each output and the pulse-width and period
checks. They give each port's window against the ``clk`` pin, so the top's
insertion appears in them (at ss, ``s_axis_tlast`` has a setup of about
−3.03 ns and a hold of about 4.47 ns in the set of run HV4). Their area is the placed cell and
macro area, and the abstracts give the outline. The router's timer is held
to the sign-off reports on the same files too (``reports/view_timer_check.rpt``).
On the layouts of runs L15 and T15 its mean clock arrivals, its input port
paths and those worst slacks that no output path sets agree within 2.4 ps
(61 rows, run HV4),
and its output slacks stand apart for the reason given in section 2.3. No
view holds a port delay.

The lane's views of the set are written from the lane's sign-off parasitics.
The top's sign-off and its own views read the lane views of the lane flow
instead, so that the top's figures are those of its sign-off run. The lane
flow writes these with ``scan_en`` free, and a second set with ``scan_en``
held low for the top's flow, which times every path at the functional
period, where a lane's enable tree, about 3 ns at ss behind its pin, does
not fit.
The flow extracts each routed level in OpenROAD on its DEF with sign-off's
extractor and settings, so on the same layout its SPEF files have sign-off's
values on every net and its lane views equal the set's (run VP1). The top
of release 1.4 is laid out and signed off with such views. The lane views of
release 1.2, which the top of releases 1.2 and 1.3 was laid out and signed
off with, came from the router's own extraction and differ (section 8).

The MANIFEST also names the commit of each build's inputs. Every stage of the
flow records the content hash of its inputs, and the manifest gives the
commits whose files match them all, and any input under ``build/`` that has
changed since a stage read it. It gives the verdict of each level's sign-off
run. It checks that the top's GDS holds the lane with the outline and
instance count of the lane's own GDS and eight banks, and that each SPEF
names its level, with total capacitance in the order ff, tt, ss.
``make handoff-bad`` shows these checks failing on a set whose lane SPEF
files of ss and ff are swapped, on one whose lane GDS is the top's and on a
lane sign-off report that lists a check as not run. ``make handoff`` wrote
the set of run HV4 on the layouts of runs L15 and T15 in 3.9 minutes at 4
threads. It holds 37 files besides the MANIFEST, 597 MB, and its MANIFEST
records both verdicts as PASS.

7. Diagonal floor
=================

Each lane clamps the diagonal of the updated covariance to a floor, which
the host writes in one lane configuration packet. The floor adds no port,
pin or packet class and changes no beat timing. The following table gives
the floor packet.

================  =============================================================
Item              Value
================  =============================================================
Packet            LANE_CONFIG for lane configuration register 1 (FLOOR), header
                  0x70000001, one payload word
Payload           the floor, an IEEE 754 binary32 word
Lane command      code 9, with the payload as ``cmd_data[31:0]``, in all four
                  lanes
Reset value       0xFF800000, which clamps nothing
Clamping          only while FLOOR holds a finite number with sign bit 0
Point of effect   the first STEP_START that follows the packet in the input
                  stream
================  =============================================================

A reset returns FLOOR to 0xFF800000, so the host must send the floor again
after every reset, with CHECK. The interface specification, section 7.5,
defines the register. Release 1.0 delivered the floor as a separate ECO
build, whose figures stand in the run record of the ECO (runs E7 and ET1).

8. Open items
=============

Both levels sign off in release 1.0 (runs L5 and T6), in release 1.1
(runs L8 and T9), in release 1.2 (runs L9 and T10), in release 1.3 (runs
L12 and T12, on the layouts of release 1.2), in release 1.4 (runs L15 and
T15) and in the base of releases 1.5 to 1.7 (runs L20 and T21, L21 and
T22, L23 and T24, the last in the shift mode that times ``scan_en``). The
pending list (``signoff/pending``) holds the misses of the ECO top (run
TE4, section 10 and the specification, section 12.3) and nothing of the
base, which releases 1.6 and 1.7 keep byte for byte.
The following table lists the other open items with their figures.

================================  ==========================================================  =====================
Item                              Figure                                                      Source
================================  ==========================================================  =====================
Workload power                    the base draws 17.77 mW a lane, 198.41 mW for the block     specification 8.4,
                                  and 42.95 mW in the top's own cells, within the goals of    runs L20 and T21
                                  19.0, 205.0 and 45.0 mW
Global route overflow             the router's total of tracks above the adjusted capacity    run record of the
                                  at the top's last global route is 90,821 against release    spare cells,
                                  1.4's 79,559, with no gcell edge short of free tracks       section 4; run T18
Reference register credit         the port slacks include the reconvergence credit of the     section 2.3
                                  register that the lookup names, and another choice moved
                                  the scan output slacks by up to 0.49 ns at ss (run T5) and
                                  the top's output slacks by up to 0.26 ns (runs HV2a, HV2b)
Output delays with a reference    a timer that reads them from the early clock arrival with   section 2.3
pin                               credit, as the router's does, gives output slacks up to
                                  0.45 ns lower than sign-off's, at worst 0.477 ns of setup
                                  and 0.076 ns of hold (run HV3, on release 1.2's layouts)
================================  ==========================================================  =====================

The lane views that the top of releases 1.2 and 1.3 read came from the
router's extraction and differed from the set's by up to 0.10 ns (run VP2).
The top of release 1.4 is laid out and signed off with lane views written
from the extraction in OpenROAD, which equal the set's (run VP1).

9. Erratum of release 1.1
=========================

Release 1.1's interface document (section 5) says that a pivot error ends
the step at once. The block of release 1.1 does not do this. It ends such a
step as release 1.2's interface document (section 2.5) states, once the
jobs that the lanes hold have drained, and release 1.2 changes the
documents and not the design. The following table gives what a host sees
on release 1.1, from the testbench run ``pivot_end`` of release 1.2 on the
RTL and on the routed netlist of release 1.1 (run record of release 1.2).

===================================  ========================================================
Event                                Seen at the ports of release 1.1
===================================  ========================================================
From the pivot error to the step     STATUS shows the step running and the error flags as
end                                  before the error; ``irq`` rose 208 cycles after the
                                     error in the power bench's step with n = 8, m = 8
                                     and a failing pivot 7
Step end                             ``irq`` rises, and STATUS shows the end event, PIVOT and
                                     the cycle word together
STEP_START, TILE_LOAD of P,          held with ``s_axis_tready`` low until the step end; a
READBACK or LANE_CONFIG sent behind  STEP_START sent right behind the failing one was held
the failing step                     for 976 cycles, and the next step's P matched the model
                                     bit for bit at every offset tried
Clear of PIVOT sent in the drain     clears nothing, and PIVOT is set at the step end
NONFINITE with CHECK on              may be set by the drain, and stays set into a step
                                     started behind the failing one without a clear
===================================  ========================================================

The fault that release 1.1's text implies, a STEP_START behind a failing
step that starts at once and reads stale K, does not occur. A host that
uses CHECK must still avoid the last row. The workaround is to wait for
``irq`` after a step, read STATUS, and clear PIVOT and NONFINITE through the
ERROR register before the next STEP_START whenever PIVOT is set. The part
``pivot_wait`` of the run ``pivot_end`` passed with this practice on the RTL
and the routed netlist of release 1.1, with its next steps matching the
model bit for bit.

10. Overrun flag and spare cells
================================

Release 1.7 has two tops, as releases 1.5 and 1.6 had. The base top keeps
release 1.4's logic and holds the spare cells of the specification, section
11; it is release 1.5's layout, byte for byte. The ECO top adds the OVERRUN flag
to the base by metal alone (specification, sections 10.3 and 12), with
release 1.6's logic, which finds the flag in the cycle after its events.
Both have the ports, pins, outline and clock tree of the base. The
following table gives what a host sees of the flag in each (interface
specification, sections 2.4, 4 and 5.1).

======================================  =============================  ==============================
Item                                    Base top                       ECO top
======================================  =============================  ==============================
STATUS word bit [14]                    0                              OVERRUN, or 1 where the flag
                                                                       is found in the cycle in which
                                                                       the header is decoded
ERROR register (0x00), payload bit [6]  ignored                        a 1 clears OVERRUN
OVERRUN set                             never                          one edge after events that
                                                                       leave 256 or more events
                                                                       unhandled
``irq``, event count, flags 0 to 5      release 1.4                    release 1.4
======================================  =============================  ==============================

A host that writes 0x7F to the ERROR register clears every flag of either
top. A host that tests STATUS bit 14 sees 0 on the base top, so a driver
written for the ECO top runs on the base without a false overrun.

The set to integrate is the base of both levels (``make handoff``), which
signs off. The ECO top, release 1.6's layout rebuilt byte for byte, meets
setup and hold but does not sign off: three antenna ratios, two outputs
over the slew and load limits and met4 changes at two via3 positions stay
open (runs TE3 and TE4; specification, section 12.3). In release 1.6 ``make
handoff-eco`` stopped at the check of the router's timer against TE3, whose
design setup WNS the output ``scan_out[10]`` sets, though the set's figures
from sign-off's timer agreed on 87 of 87 rows (run HV8); it was not run for
release 1.7. The ECO top becomes the top to integrate, with the base lane,
once it signs off.

The spare cells stand in clusters on a grid, as the following maps show:
the lane's 36 clusters (full ones red, small ones blue, 1 um a pixel) and
the top's 162 (4 um a pixel), from the routed layouts of runs L17 and T18.
Every logic cell of either level lies within 100 um of a spare flop. Each
spare flop is clocked by the leaf of its nearest register, and its input is
tied, so a fix that takes it may need a free-clock flop (the ECO stage
picks only a flop whose clock matches the new register's). The full
clusters of the top stand at the west end of the south band, over the
packet interface; the spares that release 1.6's ECO top takes, its four
flops and three diodes included, are green in the third map (run TE3's
layout).

.. image:: ../runs/images/spares_kcp_lane.png
   :width: 360
   :alt: the lane's spare clusters on a 6 x 6 grid

.. image:: ../runs/images/spares_kcp_top.png
   :width: 600
   :alt: the top's spare clusters along the bands, strips, corridors and gaps

.. image:: ../runs/images/spares_kcp_top_eco.png
   :width: 600
   :alt: the ECO top, with the spares that the overrun flag took in green

``make LEVEL=kcp_lane spare-report`` (or ``kcp_top``) writes the spare
report of a level, with every spare's name and place in the insertion
record (``reports/3_2_spare_cells.rpt``), so that the next fix can choose
its spares from the hand-off set's DEF.
