.. ---------------------------------------------------------------------------
.. kcp_eco_metal.rst : runs EM1 to EM8, the metal-only ECO stage
.. ---------------------------------------------------------------------------

===================================================
Runs EM1 to EM8: the metal-only ECO stage on spares
===================================================

The overrun flag (interface specification, sections 2.4 and 5) is the first
change made as a metal-only ECO of the top (specification, section 10.3).
Runs EM1 to EM8 built and tried the stage. EM1 ran on a scratch copy of the
release 1.4 top (run T15), EM2 on a private rebuild of that top with spare
clusters on a 12 by 16 grid, EM3 to EM7 on the first top with spare cells
of the spare design's own flow, and EM8 on its trial T17f, whose spare flops
take the clock of their nearest register, all with the overrun patch of the
RTL.
None of these bases is signed off, and none landed. Timing is on the flow's
extraction of the ECO layout; paths that touch the banks rest on their
typical-only view and are estimates.

1. Held wires
=============

The router moves neighbours to make way, so the routing session first
turned every net other than the changed ones into a special net, its wires
and vias copied as special shapes, and routed the changed nets on met1 to
met3. On the 1.4 top (EM1), 20 gate inputs moved to nets 20 to 80 um away
gave 40 changed nets, which routed clean in 2.8 s with no met4; the whole
session with the DEF read, the hold of 37,441 nets and the splice took
about 8 s, and the DEF round trip of the top is byte for byte. Twenty
moved inputs inside one 120 um window, chained, left one met3 short that
neither 94 more rounds nor met4 cleared: the held wires left one free slot
for two changed nets.

With the overrun patch on a base with spares (EM2, EM3), the same session
left 75 to 1,861 violations, and the router stopped after 0 or 1 rounds in
the packet interface, where the taps of the patch lie. Two further
findings came from there. A spare's output has no net in the base, so other
nets run over it on met1 (855 of 934 spare outputs in EM2), and a net that
keeps only its pins' old access points can be walled in once its own wire
is routed anew.

2. Cone and cut points
======================

The cone of the first plan (EM3) mapped onto the spare kinds as 83 cells.
The four response entries' bit 14 each had a cone of their own, although
they share the data word in the layout (net ``_01650_``). The plan now
looks for such cut points: a layout net that reaches changed endpoints
alone, where a net of the patched synthesis proves right in its place for
every one of them (EM4). That left 40 copied cells and 60 spare cells.
Built for 2.0 ns between its ports, the cone of ``error_flags[6]`` went from
13 levels of spare cells to 9, for 4 more cells (EM6).

3. Trials
=========

The following table gives each trial of the stage with the change that led
to the next. Held layers counts the nets whose met4, via4 or met5 shapes
changed.

=====  ==========================================  =====  ==========  ========  ===========  ============
Run    Stage                                       Cells  Router      Antenna   Held layers  Setup at ss
=====  ==========================================  =====  ==========  ========  ===========  ============
EM1    1.4 top, 20 moved inputs, all held           0       0          0         0           n/a
EM2    trial grid, all held                         80     75 to 190   n/a       n/a          -14.9 ns
EM3    spare base, all held                         85     1,558       10        63           -17.5 ns
EM4    as EM3, cut point                            62     1,185       10        47           n/a
EM5    as EM4, only met4 and met5 nets held         62     5           5         13           -17.52 ns
EM6    as EM5, timed cone, weighted assignment      66     9           4         13           -15.35 ns
EM7    as EM6, branches from equal nets             66     7 to 9      4 to 5    15 to 17     -12.47 ns
EM8    T17f base, held tap nets, fit, met3 top      76     0           2         1            -19.03 ns
=====  ==========================================  =====  ==========  ========  ===========  ============

Cells counts the patch cells on spares, spare flops included. EM2 and EM3
give the placed estimate of the session for setup. Hold at ff met in every
routed trial (+0.83 ns in EM7).

Holding the met4 and met5 nets alone (EM5) let the router move 1,100 to
1,400 nets of met1 to met3 aside and left 5 to 9 violations, all between
patch nets at the spare clusters s010 and s011. The router still took a
few of the moved nets and kept tap wires onto met4, which the frozen check
of the ECO's sign-off configuration fails (EM3: layer/met4 63 changes,
via4 3, met5 3; EM7: met4 17, via4 and met5 none; base_layers, clock_tree,
ports, pins, pin_order and outline passed, and equiv passed).

EM8 holds every changed net whose wire reaches met4 or met5 as well, and
joins its new pins by tap nets that end on its met1 to met3 wire (14 nets,
22 taps), routes with the router's top layer at met3, writes five of the
cone's xnor2 cells as nand2 and o21ai where twelve were free (a second
synthesis without xnor2 had given 123 cells), and left out one spare whose
pins the router could not reach, assigning again. The route then closed
with no violation; the frozen check passed but for one met4 via of the one
net that got met4 in the last try (``_02298_``), equiv passed, and the
project's equivalence proof was equivalent. The stage took 93 s. The
antenna check still finds 2 violations.

4. Timing
=========

The worst path of EM7 runs from ``u_sequencer.step_end`` through nine spare
cells to the spare flop of ``error_flags[6]``. The base's twelve full
clusters hold one cell of each kind, 133 um apart, so the 64 cells of the
cone spread over 20 clusters, up to 1,000 um apart, and the nets between
them carry 0.1 to 0.2 pF with slews of 1.5 to 4.6 ns. The taps load old
nets too: in EM5 the step_end register drove 0.46 pF (5.3 ns). Taking each
branch from the nearest buffered copy gained 2.9 ns (EM7), and the timed
cone with the weighted assignment 2.2 ns (EM6). One run of EM7 left a patch
net unrouted after the met4 try, whose route was held to a time; the last
route of the session now has no limit, and a net left without wire gets one
more.

5. What is open
===============

- Setup through the patch misses by 12.5 ns (EM7) and 19.0 ns (EM8) at ss,
  and EM8 leaves 2 antenna violations and one net with a new met4 via. The
  base needs more spare cells of the cone's kinds within some 150 um of the
  packet interface, and the taps on weak gates of the old logic need their
  branches kept short (EM8's worst path has a ``nand3_1`` of the old logic
  driving 0.21 pF, 3.8 ns).
- The detailed routes of EM5 to EM7 took 1 to 7 minutes a call; the stage
  now holds the first two calls to 60 s each.
- The whole stage was not run on a base built from a clean checkout, and the
  sign-off command's frozen and equiv checks ran on EM3 only.

6. Runs EM10 to EM15: the patch for the base's timing
======================================================

Release 1.6 makes the flag again on the unchanged base of release 1.5
(runs L20 and T21), with logic and an assignment built for the base's
timing. Each run below is a full ECO stage on that base in the main build,
timed on the flow's extraction of the ECO layout.

6.1 Arrival times
-----------------

The following table gives the arrival at ss of the base nets that the
overrun logic may read, from the signed-off top's final layout and its
sign-off parasitics (``make LEVEL=kcp_top eco-base-arrivals``). The
registers' clock pins are at 5.88 to 5.90 ns and the capture edge about
15.3 ns.

=====================================  =================  ============  ==========
Net                                    Driver             Arrival (ns)  Slack (ns)
=====================================  =================  ============  ==========
event_count[7:0] (register outputs)    sdfxtp_1 and _2    6.77 to 7.10  5.6 to 7.3
handled[7:0] (register outputs)        sdfxtp_1 and _2    6.75 to 7.05  5.3 to 6.7
head_data[7:0] (input queue entry 0)   sdfxtp_1 and _2    6.79 to 7.28  1.6 to 4.8
irq_q (net94)                          sdfxtp_1           6.88          1.24
IRQ_CLEAR decode (_02295_)             and2_1             9.75          2.33
IRQ_CLEAR decode, inverse (_02296_)    inv_4, fan-out 15  10.02         2.33
packet event sum (net11047, net11048)  nand2_2, inv_1     12.44, 12.41  0.48, 0.62
step_end (u_sequencer.step_end)        sdfxtp_1           6.99          2.53
STATUS bit 14 data (_01639_)           a2bb2oi_1          11.08         2.40
irq_q D                                pin                14.23         0.48
=====================================  =================  ============  ==========

The packet event is late and lies on the irq comparison, whose D has 0.48 ns
to spare, so the patch reads no such net. Its inputs are register outputs,
a reset copy, the ERROR-write and STATUS decodes and the old STATUS bit 14
data net.

6.2 Trials
----------

The following table gives each trial with the change that led to it. Cells
counts the patch's spares, flops and repeaters included; slack is the worst
through the patch, routed and extracted, at ss (setup) and ff (hold).

====  ========================================================================================  =====  ==============  ==============  ======
Run   Change                                                                                    Cells  Setup (ns)      Hold (ns)       Router
====  ========================================================================================  =====  ==============  ==============  ======
EM10  registers of the last cycle's events; spares from the whole top                           64     −5.14 (placed)  +0.34 (placed)  2
EM11  the count's two low bits copied; spares within 290 um; timed assignment, buf_4 repeaters  79     −2.364          +0.504          2
EM12  timed cone constraints, balanced goal; branch loads summed; annealing                     79     −2.394          +0.643          2
EM13  bit 14 gated after its old net; buffered copy data; start by forces; eight starts         80     −0.793          +0.608          2
EM14  inverter pairs beside distant flops; worst endpoint weighted                              88     +0.519          +0.572          2
EM15  tapped registers' loads against their limits; spares at violations left out               92     +0.269          +0.584          0
====  ========================================================================================  =====  ==============  ==============  ======

EM10 took its spare flops from the whole top, as far as 900 um away, and
tapped the packet event's inv_1 (0.62 ns of slack). Taking the event count
from registers (EM11) and the spares within 290 um of the patch cut the
miss to 2.4 ns. The worst paths of EM11 and EM12 began at the tapped
registers, which drove 0.10 to 0.33 pF once the patch hung on them (1.7 and
4.1 ns), and crossed six clusters on drive-1 cells at 0.7 to 1.4 ns a hop.
Gating the bit 14 data net after its old driver (EM13) took that endpoint
from −0.90 to +0.56 ns, and the copies' buffered data and the starts by
forces took the worst to −0.79 ns. In EM13 the distant copy flop's output
drove 382 um to the nearest buf_4 (1.74 ns); an inverter beside it (EM14)
and the weight on the worst endpoint met setup. EM14 kept one met1 short and
one spacing violation at the pins of cluster s010, where the event count's
registers crowd the spares, and its sign-off (run TE3a) failed antenna and
drc and left the electrical limits open; EM15 left those two spares out
in a second round, which routed clean. The release call rebuilt EM15's
layout byte for byte as its ECO top and signed it off (run TE3, SIGNOFF
OPEN on antenna, electrical and frozen; run record of release 1.6).

6.3 What limits the patch
-------------------------

Only one free-clock spare flop, ``spare_s009_flop``, lies within 430 um of
the packet interface; the others near it run on clock gates of the Cholesky
registers and the input queue. The other three registers therefore stand
432 to 535 um away, in clusters of the south band's west end (s000) and of
the gaps (g001, g002), and their wires are the patch's longest. The
comparison of the count with the handled number plus one needs some 40
cells, and the full clusters hold one xnor2 and three nand2 each, so its
chains cross four to six clusters 133 to 320 um apart.

TE3 shows what limits the patch now that timing meets:

- Antenna: the copy flop of cluster g001 takes its D on 552 um of met2 and
  met3 from the event count's buffer in cluster s011, and g001 holds no
  diode, so the met2 ratio at the D pin reaches 1,576 against 400. The
  other two nets carry a diode and are 5% and 6% over on met3.
- Slew and load: the xnor2 of clusters s003 and s010 drive 317 and 184 um
  to xnor2 inputs in clusters s001 and s011 with no repeater, since all
  twelve buf_4 within reach serve other nets.
- met4: the tap on ``_01576_`` left violations on met1 to met3 after two
  routes and was then routed on met1 to met4, and ``_01639_``, whose
  signed-off wire used met4, is routed again whole on met1 to met3 to reach
  the gate that now follows it.

A further try could give the two xnor2 nets inverter pairs from the 10
inv_2 and 3 inv_4 still free within reach, take the copy flop in a cluster
with a diode or split its wire on met3, and keep ``_01576_``'s tap on met1
to met3. None of these was tried in this release.
