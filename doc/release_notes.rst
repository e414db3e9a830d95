.. ---------------------------------------------------------------------------
.. release_notes.rst : releases, their commits and figures
.. ---------------------------------------------------------------------------

=========================
Azores-KCP release notes
=========================

Azores-KCP has had eight releases, from 1.0, the frozen design and its ECO
build, to 1.7. Each release is rebuilt from its commit with ``make
signoff``. The releases are given newest first, each with what it changed,
the runs that signed it off and what stayed open, and section 9 gives their
figures against the targets.

1. Release 1.7
==============

Release 1.7 is commit d77f1f3. It times ``scan_en`` at sign-off at both
levels and lets the top's timing ECO stage keep a round that repairs hold.
The RTL and the layouts are release 1.5's: the release call rebuilt each
level's DEF and GDS byte for byte, and the metal-only ECO top of release
1.6 on them. The base signs off at both levels in the new shift
mode; the ECO top stays open on release 1.6's three items. The release
runs are given in the run record of release 1.7.

Scan enable. Both sign-off modes held ``scan_en`` constant, at 0 in
``func`` and 1 in ``shift``, so no sign-off path started at it, and its
trees to every scan flop and clock gate were timed by the flow alone. The
shift mode now leaves it free at 40 ns with its port budget, 0 to 4.0 ns
at the top and −0.05 to 3.00 ns at the lane, so that setup and hold at ss
and ff cover it with the shift and capture paths. The lane writes two sets
of views: sign-off, the routed timing and the hand-off read views with
``scan_en`` free, which hold its checks at the lane's pin, and the top's
flow keeps views with it held low, since the flow times every path at the
functional period, where a lane's own enable tree of about 3 ns does not
fit (trial T24a, −2.722 ns). The hand-off views are written from the shift
constraints, so that an SoC timer has the checks at ``scan_en`` too, and
the port slack tables give ``scan_en`` a row of its own (review rows R11-1
to R11-3). In run HV9 ``scan_en`` has +24.975 ns of setup at ss and
+0.165 ns of hold at ff at the top, and +31.172 and +0.552 ns at the lane.

Timing ECO. The stage scored a round by setup alone, so a round that
repaired a hold miss could lose to the layout that kept it. A round that
misses hold now scores like one that misses setup (review row R11-4). On
the base every round meets hold, and the stage keeps the same round.

A new top with the OVERRUN patch in its RTL was tried first, so that the
metal-only ECO could leave the build; its global route failed with
congestion (trials T24a to T24c), and the base keeps release 1.5's RTL.

Base figures (sign-off runs L23 and T24 of the release call): setup lane
+1.269, top +0.212 ns at ss; hold lane +0.064, top +0.069 ns at ff; shift
setup lane +31.17, top +4.68 ns at ss, and hold as in ``func``; flat setup
+0.057 and hold +0.049 ns in both modes; flat insertion 6.530 ns and skew
0.698 ns, with sign-off's top skew 0.830 ns; power 17.77 mW a lane, 198.41
mW for the block and 42.95 mW in the top's own cells; mutants lane 29 of
30 and 20 of 20, top 27 of 30 and 19 of 20. The base passes the release
bars (runs L24 and T25), and ``make handoff`` writes the set to integrate
(run HV9).

ECO top (run TE4): the same DEF as run TE3 (SHA-256 327fed85d8d6cd99) and
the same figures, now with ``scan_en`` timed in shift: setup +0.206 ns and
hold +0.066 ns over the whole top, flat setup +0.140 ns and hold +0.046 ns,
0 cells added, removed, resized or moved. It stays open on the three items
of release 1.6 in ``signoff/pending``: three nets over their antenna
ratio, two xnor2 of drive 1 over the slew and load limits, and met4 changed
at two via3 positions.

The release call ran at 24a294f, and d77f1f3 changes only how the routed
timing report of the sign-off modes reads the lane's views, a report that
``make signoff`` does not make. At 24a294f that report passed the views to
every stage it depends on, so the test command rebuilt the top with them
and failed (run C17a); at d77f1f3 it passes 38 of 38 items, with the base
top byte for byte equal to the call's (run C17b).

Still open: the test command took 78 minutes beside the release call (run
C17b) and was not timed alone, against the 30 that release 1.6 asked and
the 42 that it took alone then (run C16b); ``make handoff-eco`` was not run
for this release.

2. Release 1.6
==============

Release 1.6 is commit 36fb373. Its base is release 1.5's: the RTL,
constraints, flow and settings of both levels are unchanged, and the
release call rebuilt each level's DEF and GDS byte for byte equal to
release 1.5's. It makes the OVERRUN flag of the interface specification,
section 5.1, again as a metal-only ECO of the top on that base, with new
logic and an assignment of spares driven by the base's timing. The base
signs off at both levels; the ECO top meets timing but does not sign off.
The release runs are given in the run record of release 1.6.

Logic. The interface specification, section 5.1, now finds OVERRUN in the
cycle after its events and sets it one edge later. The patch finds it from
registers alone: a copy of the event count's two low bits gives one or two
events of the cycle before, ``irq_q`` gives the count against the handled
number, and the count is compared with the handled number plus one. Every
input of the logic is a register output or a decode with 1.4 ns or more of
slack at ss, where release 1.5's patch built on the base's irq comparison,
6.6 ns after the clock (specification, section 12.1). Review rows R10-1 to
R10-14 give the plan's review against section 5.1.

Stage. The base's arrival, slew, slack and load at ss of every net that
the patch may tap are read from the signed-off layout; the cone is
synthesized on constraints made from them; STATUS bit 14 keeps its old data
net and takes the new term behind it; the spares are assigned by estimated
setup, slew and load, with buf_4 and inverter pairs as repeaters; and
spares at routed violations are left out in a second round (specification,
section 12.2; run record of the metal-only ECO, section 6).

ECO result (run TE3): 92 spares in 13 clusters and 3 spare diodes, 0 cells
added, removed, resized or moved, 0 router violations, setup +0.269 ns and
hold +0.584 ns through the patch, +0.206 ns and +0.066 ns over the whole
top, flat setup +0.140 ns and hold +0.046 ns over both levels. Equivalence
and the overrun bench at gate level pass, and the bench fails on the base
netlist. Three items stay open, and stand in ``signoff/pending``: three
nets over their antenna ratio, among them the 552 um wire to the free-clock
flop of cluster g001, which holds no diode; two xnor2 of drive 1 over the
slew and load limits on wires of 184 and 317 um with no buf_4 left; and
met4 changed at two via3 positions. After six trials (EM10 to EM15) the ECO
top stays listed with TE3 as its best run; no cell is added while it is
called metal-only.

Base figures (sign-off runs L21 and T22 of the release call), equal to
release 1.5's: setup lane +1.269, top +0.212 ns; hold lane +0.064, top
+0.069 ns; flat setup +0.057 and hold +0.049 ns; flat insertion 6.530 ns
and skew 0.698 ns, with sign-off's top skew 0.830 ns; power 17.77 mW a lane,
198.41 mW for the block and 42.95 mW in the top's own cells; mutants lane 29
of 30 and 20 of 20, top 27 of 30 and 19 of 20. The base passes the
release bars (runs L22 and T23), and ``make mutant-proofs`` passes (run
MP7).

Still open besides the ECO top's three items: the test command takes 42
minutes with nothing else running (run C16b) against the 30 that this
release asks, since the ECO stage's spare assignment runs twice; and ``make
handoff-eco`` stops at the check of the router's timer, whose design setup
WNS the output ``scan_out[10]`` sets, while the set's figures from
sign-off's timer agree with TE3 on 87 of 87 rows (run HV8). The set to
integrate stays the base's (``make handoff``).

3. Release 1.5
==============

Release 1.5 is commit 6be1581. It designs spare cells into the base of both
levels, so that a late fix can be made in metal alone, and makes the OVERRUN
flag of the interface specification, section 5.1, as a metal-only ECO of
the top on those spares. The base signs off at both levels; the ECO top
does not. The release runs are given in the run record of release 1.5.

Spares. Each level holds clusters on a grid over its placed logic, so that
every logic cell lies within 100 um of a spare flop: 36 clusters and 288
spare cells in the lane (1.04% of its logic cells) and 162 clusters and 816
spare cells in the top (2.22%), whose logic lies in thin bands, strips,
corridors and gaps. The top's twelve full clusters over the packet
interface hold three nand2 and nor2 and two a21oi, o21ai and inverters
each. Spare inputs are tied, outputs open, and each spare flop is on the
scan chains and on the clock leaf of its nearest register, which kept the
lane's clock power within 0.03 mW of release 1.4's where the free clock had
cost 1.07 mW a lane and 4.7 mW at the top (specification, section 11; run
record of the spare cells). The spare report checks places, connections,
tie sites and reach on every routed level.

ECO. The RTL change is ``eco/overrun.patch``. The stage maps the changed
cones onto the free spares by synthesis, assigns each patch cell to a spare
of its function, reconnects by metal alone and routes the changed nets on
met1 to met3 with every net on met4 or met5 held (specification, sections
10.3 and 12). No cell is added, removed, resized or moved, and the
equivalence proofs and the overrun bench at gate level pass on the ECO
netlist. Its routed patch misses setup at ss by 5.877 ns (run TE2): the reused irq
comparison arrives 6.6 ns after the clock and the patch crosses all twelve
full clusters on wires of up to 0.12 pF driven by cells of drive 1. It also
keeps one met1 short, which LVS also finds, and changes met4 at three via3
positions (runs EM1 to
EM9, TE1, TE2). These stand in ``signoff/pending``.

Base figures (sign-off runs L20 and T21 of the release call): setup lane
+1.269, top +0.212 ns; hold lane +0.064, top +0.069 ns; flat setup +0.057
and hold +0.049 ns; flat insertion 6.530 ns and skew 0.698 ns, with
sign-off's top skew 0.830 ns against the 0.8 ns that release 1.5 holds it to; power 17.77
mW a lane, 198.41 mW for the block and 42.95 mW in the top's own cells;
mutants lane 29 of 30 and 20 of 20, top 27 of 30 and 19 of 20.

4. Release 1.4
==============

Release 1.4 is commit 2dc3da1. It lands the lane's area change that release
1.3 took back, so the lane fills 59.98% of its held core and
``lane_utilization`` leaves the pending list, and it fixes at their cause
the top's north bank writes, which had kept the top from closing with that
lane. The release runs are given in the run record of release 1.4.

Lane. Stage 4 of the multiply-add keeps 32 bits and a sticky bit, proved
equal to release 1.2's by ``make fma-proof``, and the lane is synthesized at
high effort, which the tools notes give. One multiply-add module serves the
lane and the Cholesky unit. The lane's gate-to-gate clock nets are left
unbuffered, which keeps its insertion at 2.653 ns. The lane of run L15 has
24,665 cells after synthesis and 351,824 um² after the scan swap, 59.98% of
its core (run record of the lane area, sections 6, 7 and 9).

Top. Each north bank's write select has a region in the north band in
front of the gap west of the bank, and each north bank keeps its owner lane
in a register of its own there, in place of the decode of one rotation
counter; ``make bank-write-equiv`` proves the bank write equal to release
1.3's. The delay cell of a bank strip's clock joins its tap's region. At
global route every north write path meets setup by 0.900 ns or more with
the lane views of release 1.2 and of this release, and the whole worst
slack is −0.026 to +0.223 ns against release 1.2's −0.452 ns (run record of
the north bank writes). The timing ECO keeps the round that meets setup
with the fewest electrical misses, and the electrical ECO sizes up a clock
leaf whose register pins are over the clock pin slew bound.

Views and extraction. Each routed level is extracted in OpenROAD on its DEF
with sign-off's settings, so the lane views that the top reads equal the
hand-off set's (run record of the lane view parasitics, runs VP1 and VP2).

Checks. ``make check`` elaborates every miter in ``tests/formal`` and fails
on an empty multiply-add model (``make formal-elaborate``), runs the
Cholesky output queue check in both extra benches of the top with its bad
input (``make queue-bench``), and runs ``make fma-proof`` and ``make
bank-write-equiv``. The notes on the proofs of mutants state survivor 5's
assumption against the SRAM model (section 3.1). The README is short, and
this document holds the history of the releases.

Figures (sign-off runs L15 and T15 of the release call): setup lane
+1.211, top +0.361 ns; hold lane +0.058, top +0.035 ns; power 17.66 mW a
lane, 194.13 mW for the block and 39.12 mW in the top's own cells; mutants
lane 29 of 30 and 20 of 20, top 27 of 30 and 19 of 20 (section 9).

Open: the router's overflow total at global route is above release 1.2's
by 3% to 29% with the three sets of lane views, with no gcell edge short;
survivor 19's assumption is checked by simulation in the extra benches, not
proved.

5. Release 1.3
==============

Release 1.3 is commit 71766ed. It keeps the layouts of release 1.2: its RTL,
constraints and flow scripts are those of d33d3af, and the release run
rebuilt both levels to the same DEFs byte for byte. The release moves
release 1.2's tests into the main line, times the hand-off on the sign-off
parasitics, adds benches for review rows R6-3, R6-7 and R7-2, and proves the
top's mutant survivors 5 and 19. The lane's area change that the release was
for did not land, so ``lane_utilization`` stays open.

Lane area. The area by class was measured first (run record of the lane
area, sections 2 and 3), and three attempts followed, each at a cause:
synthesis effort, the duplicated adder of the multiply-add's stage 3, and
the 74-bit stage 4 register, of which stage 5 reads 42 bits only through the
sticky OR. The third, with high effort, put the lane at 59.98% of its core,
in the outline check's band, and that lane signed off (run L11, ``SIGNOFF
PASS``, setup +1.211 ns, hold +0.058 ns, 17.66 mW). The top did not close
with that lane's views. Its timing ECO stopped on congestion or diverged,
with the north bank writes 1.3 to 3.6 ns short at global route (runs T11 to
T11g), so the change was taken back. The following table gives the lane's
cell area by class after the scan swap, which the outline check judges, for
release 1.2 (run L9, also release 1.3) and for the trial lane of run L11
(um²).

=====================================  ===========  ============  ===========  ============
Class                                  L9, swap     L11, swap     L9, routed   L11, routed
=====================================  ===========  ============  ===========  ============
scan registers (all flops)               235,321.9     233,121.1    235,417.0     233,282.5
clock gates                                4,864.7       4,864.7      5,472.7       5,466.5
operand isolation                            113.4         114.5        117.8         121.1
multiply-add columns and accumulators     53,842.7      51,722.7     54,045.2      51,986.5
result tiles and drain                     5,074.4       4,815.2      5,039.8       4,783.3
diagonal floor                             3,602.8       3,194.1      3,620.5       3,224.9
operand tiles and command decode          53,212.2      52,328.7     52,087.0      51,236.6
lane control                               1,682.2       1,640.3      1,674.1       1,602.3
hold, repair, scan enable buffers              0.0           0.0     14,615.2      13,763.2
clock tree buffers                             0.0           0.0     16,170.5      15,183.3
tie cells and anything else                   22.5          22.5          0.0           0.0
total                                    357,736.8     351,823.7    388,259.9     380,650.1
utilization                                 60.99%        59.98%       66.19%        64.90%
=====================================  ===========  ============  ===========  ============

The release run, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
71766ed with an empty build folder and an empty HOME, took 61.2 minutes and
ended ``signoff: 0 failed``, with ``SIGNOFF PASS kcp_lane`` (run L12, 28
checks), ``SIGNOFF PASS kcp_top`` (run T12, 30 checks) and the own checks 7
of 7. Both DEFs equal release 1.2's, and the recorded figures did not
change. ``signoff run --release`` then gave ``SIGNOFF PASS kcp_lane`` (run
L13, 29 checks) and ``SIGNOFF PASS kcp_top`` (run T13, 31 checks, its
``levels`` and ``record`` bars among them). The pending list held one row,
``lane_utilization``, which the project's outline check reads and the
command does not. ``make handoff`` wrote the set ``release`` of that build
in 4.0 minutes, and its comparison agrees with the sign-off reports on 90 of
90 rows. The run record of release 1.3 gives the verdict lines.

Beside the layouts the release changes the following:

- Tests. The top's testbench with the run ``pivot_end``, its six case files,
  the cycle model's pivot step end and the power bench's third step are in
  the main line, and the lock compares them. The ECO top's sign-off
  configuration is retired with its two tool rows, and ``make check`` runs
  the ECO stage on the unchanged sources, where it must move no cell.
- Review rows R6-3 and R6-7. An extra bench of the top, the pivot bench,
  sends the STEP_START behind a failing step in every cycle from 8 before to
  8 after its ``irq``, and runs the drain with CHECK on (runs PB1 to PB4,
  run record of the pivot bench).
- Review row R7-2. The lane's vectors gained multiply-adds whose rounding
  only the addend bits below the window or bits 41:0 of the coarse magnitude
  decide, and ``make check`` runs the multiply-add vector test (``make
  fma-bench``); both fail on a multiply-add without ``c_lost`` in its sticky
  (runs FT1 to FT3, on the narrowed unit). On the release's unit ``make
  fma-bench`` passed and ``make fma-bench-bad`` failed both benches, as it
  must.
- Mutant survivors 5 and 19 of the top. ``make mutant-proofs`` proves both
  equivalent in the Cholesky miter, with register correspondence against
  tables of the program, under two stated assumptions (runs MP1 to MP3, the
  mutant record, section 9). The sign-off command's mutant check still
  counts them as survivors.
- Hand-off. The views, stand-alone constraints and port figures of the
  hand-off are timed on the sign-off runs' parasitics, the port figures in
  OpenROAD as sign-off times them, and 90 of 90 compared rows agree with the
  sign-off reports (run HV3, run record of the hand-off timing). The
  integration notes' port figures (sections 1.1, 2, 2.3 and 6) come from
  that set.

Open: ``lane_utilization`` (60.99%, with the trial's 59.98% and what held it
back in the lane area record, section 8); the top's flow and sign-off read
lane views from the lane flow's extraction, which differ from the hand-off's
lane views by up to 0.10 ns (the integration notes, section 8); survivors 5
and 19 rest on two assumptions that were not proved; review rows R7-1, R7-3
and R7-4 belong to the change that did not land. The test command passed 23
items in 27.9 minutes in a clean clone of 1824d8f with nothing else running.

6. Release 1.2
==============

Release 1.2 is commit d33d3af. Later commits change documents and add the
proofs of two mutant survivors (``make mutant-proofs``), which neither
``make check`` nor ``make signoff`` runs. The release answers review row
R5-2, the end of a step with a pivot error. Release 1.1's interface document
ended such a step at once, while the lanes' phase 6 jobs run on, so that a
STEP_START behind it would read stale K. Tests on the RTL and the routed
netlist of release 1.1 showed that the block already ends the step only once
those jobs have drained and holds any STEP_START until then, so the fault
was in the documents (run record of the step end). The step end is now
stated once, in the specification (section 4.4) and the interface document
(sections 2.5 and 5), and the integration notes give an erratum for release
1.1 (section 9).

The ECO build carries the change as the requirements ask of a late change.
The RTL, tests and scripts of release 1.1 stay as they are, and ``eco/``
holds patches of the cycle model and the benches, which make applies to a
copy. The top's testbench gains the run ``pivot_end`` (a STEP_START behind a
failing step at 15 offsets across its drain, a reset in the drain and the
host's wait for ``irq``), and the power bench a step with a pivot error and
the idle rows of review R5-6 and R5-7. The top's ECO stage ran on T9's
routed database. Its plan found no changed endpoint, it moved or resized 0
of 37,419 placed cells, and the ECO top's DEF equals T9's byte for byte. The
patches change no file of the lane, whose DEF equals L8's, so L8's sign-off
stands for all four instances and only the top has an ECO configuration.

``make signoff SIGNOFF_FLAGS=--record`` was called once in a clean clone of
d33d3af with an empty build folder and ended ``signoff: 0 failed`` after
99.1 minutes (run record of release 1.2). It rebuilt both levels from their
RTL and signed them off again (``SIGNOFF PASS kcp_lane``, run L9, and
``SIGNOFF PASS kcp_top``, run T10), with the own checks passing. It then
built the ECO top on T10's layout and signed it off with its own
configuration (run ET3), which gave ``SIGNOFF OPEN kcp_top_eco``: 29 checks
passed, and only the sign-off command's ``frozen`` check and the moved-cell
goal that reads it stay open. That check stops with "frozen.start is the
final layout itself", since an ECO that changes nothing gives its start
again, so both stand in the pending list as rows of the command (reasons
starting "tool:"). The project's move and pin check stands in for them, and
the own checks of the ECO build passed, 9 of 9. The ECO build is therefore
not signed off by the command, while every other check of it passed. ``make
handoff`` wrote the frozen and ECO sets from the same build.

Closed: R5-2 in the documents and its tests, R5-6 and R5-7, whose rows pass
on the RTL of release 1.1, and the review of the fix plan, whose findings
R6-1 to R6-8 stand in the review table with their tests. ``locked_cells``
left the pending list, since the locked cell bar is a ceiling at twice each
level's estimate and the size rows report the estimates. The test command
runs its independent items side by side and took 32.3 minutes on a clean
clone of d33d3af and 28.9 minutes on one of 0eed96d, against 45.7 minutes
for release 1.1 (run record of the step end, section 6).

Release 1.2 is rebuilt from commit d33d3af with ``make signoff``, which
there also builds and signs off its ECO build. Its open items were the ECO
top's ``frozen`` check and its moved-cell goal, which the command could not
measure on an ECO that changes nothing, the lane's utilization
(``lane_utilization``), the top's mutant survivors 5 and 19, review rows
R6-3 and R6-7 and the hand-off's timing views, which use the flow's
extraction (the integration notes, section 8).

Since release 1.2 the main line holds its tests: the top's testbench with
the run ``pivot_end`` and its six case files, the cycle model's pivot step
end and the power bench's third step, which the ECO build had applied as
patches. The ECO top's sign-off configuration is retired, since its ECO
changed nothing, and so are its two rows of the pending list. The ECO stage,
its move and pin check and their bad inputs stay, for the next late change,
and ``make check`` runs them on the unchanged sources, where the stage must
move no cell.

7. Release 1.1
==============

Release 1.1 is commit 80ea2d8, and it is rebuilt from that commit with
``make signoff``, which gave ``SIGNOFF PASS`` in runs L8 and T9 (run record
of release 1.1). Its RTL holds the diagonal floor and the clock gating and
operand isolation of the specification (sections 8.3 and 8.4), and its
second column in the tables of section 8 gives its figures. Its interface
document misstates the step end after a pivot error, which the integration
notes give as the erratum of release 1.1 (section 9), with the practice that
avoids its one effect at the ports.

8. Release 1.0
==============

Release 1.0 is the frozen design and its ECO build at commit 1a24c07, and it
is rebuilt from that commit with ``make signoff``, which there builds and
signs off both builds (``SIGNOFF PASS`` in runs L5, T6, E7 and ET1). Its run
records stay in ``runs/``, and the first column of the table of section 7
gives its figures.

9. Targets and results by release
=================================

The following table gives each target of the requirements against the
figures of release 1.0 (its ECO build, which carried the floor, where the
figure differs), of release 1.1, of release 1.2 (its ECO build), of
release 1.3 and of release 1.4. Paths that touch the banks rest on their typical-only timing
view and are estimates.

==================================  ========================  ================================  ================================  ================================  ================================  ================================
Target                              Limit                     Release 1.0 (E7, ET1)             Release 1.1 (L8, T9)              Release 1.2 (L9, ET3)             Release 1.3 (L12, T12)            Release 1.4 (L15, T15)
==================================  ========================  ================================  ================================  ================================  ================================  ================================
Setup, func, ss_100C_1v60, 5% OCV   slack >= 0 at 10 ns       lane +0.765, top +0.089 ns        lane +0.979, top +0.122 ns        lane +0.979, top +0.122 ns        lane +0.979, top +0.122 ns        lane +1.211, top +0.361 ns
Hold, ff_n40C_1v95                  slack >= 0                lane +0.081, top +0.106 ns        lane +0.061, top +0.096 ns        lane +0.061, top +0.096 ns        lane +0.061, top +0.096 ns        lane +0.058, top +0.035 ns
Flat setup, ss, and hold, ff        slack >= 0                +0.105, +0.094 ns                 +0.241, +0.091 ns                 +0.241, +0.091 ns                 +0.241, +0.091 ns                 +0.360, +0.035 ns
Scan shift at 25 MHz                slack >= 0 at 40 ns       lane +30.76, top +3.85 ns         lane +30.98, top +4.51 ns         lane +30.98, top +4.51 ns         lane +30.98, top +4.51 ns         lane +31.21, top +4.79 ns
Clock insertion, both levels, ss    at most 6.8 ns            6.152 ns, late derate             6.566 ns, late derate             6.566 ns, late derate             6.566 ns, late derate             6.277 ns, late derate
Clock skew, both levels, ss         at most 0.8 ns            0.514 ns                          0.572 ns                          0.572 ns                          0.572 ns                          0.506 ns
Clock pin slew at tt (sign-off)     at most 150 ps            lane 132, top 122 ps              lane 129, top 117 ps              lane 129, top 117 ps              lane 129, top 117 ps              lane 138, top 120 ps
Workload power, one lane            at most 19.0 mW           22.23 mW                          18.66 mW                          18.66 mW                          18.66 mW                          17.66 mW
Workload power, block               at most 205.0 mW          229.75 mW                         201.82 mW                         201.82 mW                         201.82 mW                         194.13 mW
Workload power, top's own cells     at most 45.0 mW           56.47 mW                          42.80 mW                          42.80 mW                          42.80 mW                          39.12 mW
Step of 24 states, 8 measurements   at most 5,500 cycles      5,091 cycles                      5,091 cycles                      5,091 cycles                      5,091 cycles                      5,091 cycles
Die                                 under 7 mm², about 3:2    3,169.4 x 2,184.16 um, 1.451:1    unchanged                         unchanged                         unchanged                         unchanged
Lane utilization                    60%                       60.07%, frozen placement          60.99% (listed)                   60.99% (listed)                   60.99% (listed; 59.98% in L11)    59.98%
Channels between lanes              at most 40 um             39.56 um, no cells                39.56 um, no cells                39.56 um, no cells                39.56 um, no cells                39.56 um, no cells
Bank read to lane operand           at most 4 cycles          4                                 4                                 4                                 4                                 4
Lane result to bank write           at most 4 cycles          3                                 3                                 3                                 3                                 3
Static IR drop, lane plus top       3% per rail               0.082% VPWR, 0.074% VGND          0.079% VPWR, 0.070% VGND          0.079% VPWR, 0.070% VGND          0.079% VPWR, 0.070% VGND          0.081% VPWR, 0.075% VGND
Lane size, after synthesis          about 21,000 cells        25,059                            25,186                            25,186                            25,186                            24,665
Top size, after synthesis           about 25,000 cells        25,432                            24,805                            24,805                            24,805                            24,731
Layers                              lane met1-4, top met1-5   as the limit                      as the limit                      as the limit                      as the limit                      as the limit
Line and branch coverage            90% each                  lane 100, 100%; top 99.8, 99.7%   lane 100, 97.3%; top 99.8, 99.5%  lane 100, 97.3%; top 99.8, 99.5%  lane 100, 97.3%; top 99.8, 99.5%  lane 100, 97.3%; top 99.8, 99.5%
Toggle coverage (own check)         85%                       98.3% (frozen design)             98.4%                             98.4%                             98.4%                             98.4%
Mutants caught                      26 of 30, 14 of 20        lane 28, 17; top 27, 20           lane 29, 20; top 27, 19           lane 29, 20; top 27, 19           lane 29, 20; top 27, 19           lane 29, 20; top 27, 19
==================================  ========================  ================================  ================================  ================================  ================================  ================================

Release 1.0's figures are those of runs E7 and ET1 and ``make
own-checks-eco`` (the frozen design's, L5 and T6, stand in the run table),
release 1.1's those of runs L8 and T9 and of the own checks of the same
``make signoff`` call, and release 1.2's those of runs L9 and ET3 and of the
own checks of the ECO build in the call that made them, and release 1.3's
those of runs L12 and T12 and of the own checks of the same ``make signoff``
call, and release 1.4's those of runs L15 and T15 and of the own checks of
the same call. Releases 1.2 and 1.3 keep the layouts of release 1.1 byte for byte, so
their figures are 1.1's. The mutant counts are those of each level's
testbenches together; by the top-level testbench alone the lane's are 27 of
30 and 15 of 20, and the top's 25 of 30 and 18 of 20 in release 1.1 and 26
of 30 and 18 of 20 in release 1.2.

The following table gives the same targets for the base of releases 1.5
and 1.6, which is one layout, and for the ECO top of each, from runs L21
and T22 (equal to release 1.5's L20 and T21), TE2 and TE3, and the own checks
of the same ``make signoff`` calls.

=================================  =======================  ================================  ================================  ================================
Target                             Limit                    Base, 1.5 and 1.6 (L21, T22)      1.5 ECO top (TE2)                 1.6 ECO top (TE3)
=================================  =======================  ================================  ================================  ================================
Setup, func, ss_100C_1v60, 5% OCV  slack >= 0 at 10 ns      lane +1.269, top +0.212 ns        top −5.877 ns (missed)            top +0.206 ns
Hold, ff_n40C_1v95                 slack >= 0               lane +0.064, top +0.069 ns        top +0.068 ns                     top +0.066 ns
Flat setup, ss, and hold, ff       slack >= 0               +0.057, +0.049 ns                 −5.877, +0.048 ns (missed)        +0.140, +0.046 ns
Scan shift at 25 MHz               slack >= 0 at 40 ns      lane +31.27, top +4.68 ns         top +4.68 ns                      top +4.68 ns
Clock insertion, both levels, ss   at most 6.8 ns           6.530 ns, late derate             6.533 ns, late derate             6.532 ns, late derate
Clock skew, both levels, ss        at most 0.8 ns           0.698 ns (top by sign-off 0.830)  0.698 ns (top by sign-off 0.831)  0.698 ns (top by sign-off 0.831)
Clock pin slew at tt (sign-off)    at most 150 ps           lane 136, top 111 ps              top 111 ps                        top 111 ps
Workload power, one lane           at most 19.0 mW          17.77 mW                          17.77 mW (base lane)              17.77 mW (base lane)
Workload power, block              at most 205.0 mW         198.41 mW                         198.43 mW                         198.44 mW
Workload power, top's own cells    at most 45.0 mW          42.95 mW                          42.97 mW                          42.98 mW
Step of 24 states, 8 measurements  at most 5,500 cycles     5,091 cycles                      5,091 cycles                      5,091 cycles
Die                                under 7 mm², about 3:2   3,169.4 x 2,184.16 um, 1.451:1    as the base                       as the base
Lane utilization                   60%                      59.98%                            as the base                       as the base
Channels between lanes             at most 40 um            39.56 um, no cells                as the base                       as the base
Bank read to lane operand          at most 4 cycles         4                                 4                                 4
Lane result to bank write          at most 4 cycles         3                                 3                                 3
Static IR drop, lane plus top      3% per rail              0.085% VPWR, 0.075% VGND          0.085% VPWR, 0.075% VGND          0.085% VPWR, 0.075% VGND
Lane size, after synthesis         about 21,000 cells       24,665                            24,665                            24,665
Top size, after synthesis          about 25,000 cells       24,743                            24,741                            24,802
Layers                             lane met1-4, top met1-5  as the limit                      met4 changed at 3 vias            met4 changed at 2 vias
Line and branch coverage           90% each                 lane 100, 97.3%; top 99.8, 99.5%  top 99.8, 99.5%                   top 99.8, 99.5%
Toggle coverage (own check)        85%                      98.4%                             98.3%                             98.4%
Mutants caught                     26 of 30, 14 of 20       lane 29, 20; top 27, 19           top 27, 19                        top 27, 19
Spare cells (release 1.5)          about 1% of logic cells  lane 1.04%, top 2.22%             61 taken (top)                    92 taken, 3 diodes (top)
Metal-only change (ECO)            0 cells changed          n/a                               0 added, removed, resized, moved  0 added, removed, resized, moved
=================================  =======================  ================================  ================================  ================================

The size rows give the requirements' cell figures, which are estimates,
against the project's own count after synthesis. The sign-off limits hold
each level's cells under a ceiling of twice its estimate, which guards
against runaway growth, since synthesis settings alone move the count by
about half.

The skew row is the project's flat clock check, which takes the midway
arrivals over every flop, latch and macro clock pin of both levels, as the
specification's limit on skew across both levels requires. The sign-off
command's own ``clock_skew_ns`` of the top (0.804 ns in T6, 0.779 ns in T9,
0.791 ns in T15)
counts only the top's own registers and its scan lockup latches, as the
integration notes explain in section 1.

The following table gives the workload power by part, at tt_025C_1v80 over
the whole workload run, from the sign-off power reports of runs T6 and E7,
of runs T9 and L8, of runs ET3 and L9, of runs T12 and L12 and of runs T15
and L15 (mW).

=========================================  ===============  ===============  ===============  ===============  ===============
Part                                       Release 1.0      Release 1.1      Release 1.2      Release 1.3      Release 1.4
=========================================  ===============  ===============  ===============  ===============  ===============
Eight banks, Liberty plus 5.0 mW each      84.4             84.4             84.4             84.4             84.4
Four lanes                                 88.9 (E7)        74.7             74.7             74.7             70.6
Top clock network                          22.5             20.3             20.3             20.3             19.1
Top registers                              16.3             9.0              9.0              9.0              9.0
Top logic                                  17.6             13.5             13.5             13.5             11.0
Block                                      229.8 (ET1)      201.82           201.82           201.82           194.13
=========================================  ===============  ===============  ===============  ===============  ===============

The saving of each fix is given in the run record of release 1.1 power.