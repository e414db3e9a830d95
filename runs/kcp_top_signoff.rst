.. ---------------------------------------------------------------------------
.. kcp_top_signoff.rst : runs T4 and T5, the top's first whole sign-offs
.. ---------------------------------------------------------------------------

==================================================
Runs T4 and T5: client stage, timing ECO, sign-off
==================================================

Run T4 took the top from synthesis to GDS on commit d06312a, with the
registered port 0 client stage of 60906f8, and ran the whole sign-off
(``signoff run signoff/kcp_top.toml --record``). Run T5 repeated it with the
cell padding of the next commit. Both used ``make LEVEL=kcp_top routed-report
gds`` with the default thread counts (4, and 8 for routing). Paths that touch
the banks rest on their typical-only view and are estimates.

1. Port 0 client path
=====================

Run T3 missed setup by 0.117 ns on the client write path, which crossed the
lane row twice in one cycle. With the client stage the grant reads the lane
results at the lane pins and the granted access is registered beside the
clients, so each cycle crosses the row once. The path left the list of the
worst endpoints in T4. The testbench passed all 13 items with 5,091 cycles a
step (was 5,089).

2. Timing ECO on the routed wires
=================================

Global routes read the long south-north nets up to 0.6 ns worse than their
extraction and some local nets better, and T4's routed top missed setup by
0.187 ns at ss. The new stage ``5_3_timing_eco`` extracts the routed wires at
ss and ff, repairs setup, hold, slew and load on them, and routes again only
the nets whose pins or cells the repair changed. A round that leaves a miss
is followed by another, up to three. The following lines are from its report
in T5.

.. code-block:: text

   routed   setup   -0.233 ns (TNS   -2.086)  hold    0.091 ns  slew    6  capacitance    2
   round 1  setup   -0.235 ns (TNS   -0.235)  hold    0.123 ns  slew   16  capacitance    7  nets rerouted 867
   round 2  setup   -0.492 ns (TNS   -0.492)  hold    0.123 ns  slew    4  capacitance    1  nets rerouted 223
   round 3  setup    0.054 ns (TNS    0.000)  hold    0.123 ns  slew    0  capacitance    0  nets rerouted 16

The rounds do not improve steadily, since each repair is judged on global
route estimates of the nets it changes. T5 converged in its last round.

3. Sign-off of T4
=================

T4 passed 27 checks. DRC failed on seven npc.2 markers, each at the left edge
of an ``and2_0`` that abuts an ``o21ai_0``, ``o21ai_1`` or ``buf_1``:

.. code-block:: text

   fail rule/npc.2: 7 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
   at (2340.10, 700.20) in kcp_top, (418.22, 596.78) in kcp_top, (873.00, 722.03) in kcp_top and 4 more
   error inside/kcp_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give
   its gds and sign that off first

LVS and the levels check failed because the lane's last whole run was older
than the RTL change. The lane's whole run L4 then signed off
(``SIGNOFF PASS kcp_lane``, 28 checks), and the top now pads the same masters
as the lane.

4. Sign-off of T5
=================

T5 passed 29 checks, DRC and LVS among them. The clocks check failed on the
clock pin slew at the typical corner:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 340.43 ps (at most 150), u_bank_write.south_return_data[3]$_DFF_P_/CLK;
   46 of 6351 pins over
   SIGNOFF FAIL kcp_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

The register named there was placed in the port 0 strip south of bank B0 and
was moved 427 um north, past the bank, by the legalization that follows the
tree's delay cells and hold repair, away from the leaf buffer that the tree
had given it. Most of the other pins hang on the leaves of the north band's
channel 2 tap, with long wires. Two cures were tried on the same placement
and dropped. Replacing every leaf buffer that drives a slow clock pin by a
``clkbuf_16`` inside the timing ECO fixed the slew, but the ECO then ended
at -0.135 ns after six rounds. Doing it on the global routes ended at
+0.067 ns, but the flat clock check then read 1.50 ns of skew, against 0.80.
The pin slew miss stays in the pending list.

The project's flat clock check (``make flat-timing``) reads the latest clock
arrival at ss, with the 5% late derate, as 7.200 ns at ``u_bank1.u_macro/clk0``,
against the specification's 6.8 ns (6.857 ns midway between early and late).
The tap below channel 3 in the south band sets the latest arrival: its
crossbar and Cholesky gate copies sit at the leaf level of the tap's tree, and
the trees behind them add four more levels, so every other tap is delayed to
it. Leaf clusters of 32 registers, as in the lane, took the placed insertion
from 6.45 to 5.90 ns, but that layout's detailed routes did not converge in
its timing ECO, and it was not taken further. Feeding the west corridor's
spine buffer from the root, so that the channel 1 buffer's net no longer runs
back west, took the flat insertion to 6.977 ns (6.645 ns midway) with routed
setup +0.048 ns, but its timing ECO ended with four slew misses after its
three rounds, and it did not land either. Both trials ran in a build folder of
their own, on the scripts of T5 with that one change.

5. Results
==========

The following table gives the figures of both runs from sign-off, with the
flat checks of the project for T5.

=======================================  ==================  ==================
Figure                                   T4                  T5
=======================================  ==================  ==================
Setup, func, ss (sign-off)               +0.103 ns           +0.117 ns
Hold, func, ff (sign-off)                +0.115 ns           +0.116 ns
Flat setup at ss, hold at ff             +0.090, +0.087 ns   +0.050, +0.094 ns
Router violations, antenna, unrouted     0, 0, 0             0, 0, 0
DRC                                      7 (npc.2)           0
Clock pin slew at tt, worst              147 ps              340 ps (46 pins)
Flat clock insertion at ss, late         6.591 ns            7.200 ns
Flat clock skew at ss                    0.656 ns            0.619 ns
Static drop, worst rail                  0.070%              0.070%
Cell area                                383,430 um²         390,410 um²
Power (workload, typical)                221.4 mW            223.2 mW
=======================================  ==================  ==================

The flat hold figure is +0.094 ns at ff (+0.488 ns at ss). With the lane's
0.012%, the summed static drop of T5 is 0.082% on VPWR and 0.074% on VGND
(``make ir-drop``). The flat checks of T4 were run on the database of that
run before T5 replaced it. Metal density was not checked by the whole runs.
