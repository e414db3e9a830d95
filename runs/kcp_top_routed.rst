.. ---------------------------------------------------------------------------
.. kcp_top_routed.rst : run T3, the top's first route and slack run
.. ---------------------------------------------------------------------------

==============================================
Run T3: top crossings, clock tree and routing
==============================================

In run T3 the top was taken from synthesis through placement, its clock tree, global
and detailed routing on met1 to met5, filler cells, extraction and GDS, with
the routed lane's views, and its slack and electrical checks were run with
the installed command (``make LEVEL=kcp_top THREADS=8 routed-report``, then
``signoff run signoff/kcp_top.toml --only slack,electrical --out
build/signoff/kcp_top.slack``), on the RTL of commit e797b58 with the
routing scripts that then landed in d06312a. Every figure below comes from
those runs.
Paths that touch the banks rest on their typical-only view and are
estimates.

1. Crossings of the lane row
============================

At placement the north crossbar half gathered in the middle of the north
band, and 102 of the 178 nets that cross the lane row used channel 2. Each
lane's north launch, crossbar and capture registers now have a region in
front of the lane's north pins, its south launch, command and capture
registers one in front of its south pins, and the registers that drive a
crossing (north tags, north port 1 address stage) one at the south mouth of
their crossing. The north port 0 return register sits at the north mouth of
the west corridor. A density cap of 5% over the north band, outside those
regions, keeps south band logic (the Cholesky unit's register file) out of
it during global placement; it is removed afterwards.

The following table gives the nets that cross the middle of the lane row in
the global-route estimate at placement.

==============  ==============  ===========
Crossing        Before (T1)     Final
==============  ==============  ===========
West corridor   10              42
Channel 1       18              40
Channel 2       102             106
Channel 3       28              37
East corridor   19              20
==============  ==============  ===========

The other crossings took their share, but channel 2 did not get lighter.
It carries the port 0 request bus (data, address, bank selects and write,
about 75 nets with the north port 0 multiplexers that placement puts south)
and bank B5's port 1 address. The bus runs combinationally from the grant to
the north port 0 registers, so a detour through the west corridor, where the
specification places it, adds about 2.5 mm to the eastern banks' paths,
which had 0.36 to 0.49 ns of placed slack. Runs with nearly the same
settings gave channel 2 between 61 and 106 nets. It stays in the pending
list.

2. South band height
====================

With the regions, the clock tree stage left global routing unable to finish
(4,355 gcell edges short of free tracks, GRT-0116), because the south band,
220 um tall, holds most of the top's logic and all its east-west buses. The
band is now 280 um (282.08 after row snapping), which makes the die
3,169.40 x 2,184.16 um (6.922 mm², 1.45:1), still under the 7 mm² slot. The
specification's floorplan table and die size must follow.

The following table gives the global-route estimate at placement.

=====================================  ==============  ===========
Figure                                 Before (T1)     Final
=====================================  ==============  ===========
Worst area, share of what routes fill  136 to 157%     139%
Die above 100%                         6.3%            5.2%
Tracks over 115%                       5,009           838
Gcell edges short of free tracks       0               0
=====================================  ==============  ===========

The worst area is still the south mouth of channel 2.

3. Clock tree
=============

The stock tree builder gave 6.77 ns of insertion and 1.08 ns of skew, with
the lanes on the same tree as the top's registers. The tree is now built by
script: a root at the clock pin, a spine of clkbuf_16 along the south band
with one buffer below each crossing (about 0.77 mm apart), a branch up each
crossing to a tap in the north band, a south band tap at each spine buffer,
and one buffer in front of each lane's clock pin. Clock gates whose
registers lie under several taps are copied once for each further tap (55
copies). The trees behind the gates are built first, then those below the
taps, so gated and free registers of a tap arrive together. Delay cells in
front of each tap bring every tap to the latest one, and a lane tap to that
time less the lane's own insertion from its view (about 2.0 to 2.3 ns at ss).
The taps are balanced on placement estimates and again on the global routes.

The following table gives insertion and skew over both levels, with the
lane's minimum and maximum clock tree path added at its pins.

==========================  ==============  ==============  ==============
Figure                      Placement (ss)  Routed (ss)     Routed (ff)
==========================  ==============  ==============  ==============
Insertion, latest sink      5.70 ns         6.62 ns         2.30 ns
Skew, both levels           0.38 ns         0.46 ns         0.16 ns
Skew, top registers         0.34 ns         0.41 ns         0.16 ns
==========================  ==============  ==============  ==============

The routed figures are from a session on the final database with the
extracted parasitics, reading ``report_clock_levels`` of
``flow/top/clock_levels.tcl``. The first route, balanced on placement
estimates alone, gave 7.07 ns and 1.16 ns at ss, since the extracted spine is
about 0.6 ns slower at its east end than estimated. That led to the second
balance on global routes. The top's own skew is over the 0.3 ns that the
skew budget gives it, while the total stays within the specification's
0.8 ns.

4. Routing
==========

Global routing ends with no gcell edge short of free tracks; the tightest
area reads 151% near (1600.8, 841.8) um. Detailed routing ends with no
violation. Three scan links into the port 1 address registers of the bank
gaps broke the met5 side-area rule after routing, where a diode could not
be placed inside their region. Each gets a buf_8 in front of its flop,
inside the region, and the final check reads:

.. code-block:: text

   router violations               0
   antenna violations              0
   unrouted nets                   0

5. Timing and electrical checks
===============================

The following table gives the timing of the final database.

==============================  =============================  ==============
Figure                          Flow (extracted)               Sign-off
==============================  =============================  ==============
Setup, func, ss                 -0.131 ns (TNS -1.466 ns)      -0.117 ns
Hold, func, ff                  +0.055 ns                      +0.050 ns
Setup, shift, ss                +3.804 ns                      met
==============================  =============================  ==============

The one sign-off miss is the port 0 client write path:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.11747 ns (at least 0), u_bank_write.north_capture_valid[2]$_SDFF_PP0_/Q
   to u_bank_write.north_addr0[1]$_DFF_P_/D; 1 of 13476 endpoints miss, by 0.1175 ns in all
   fail slew/func/ss_100C_1v60: 6 pins over; worst _22504_/B2 1.6 ns (at most 1.5), _22349_/B2 1.599 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_packet.u_output.entry_data[1][24]$_DFFE_PP_/Q 108.9 fF (at most 102.5)

A north capture valid bit crosses the lane row to the grant, and the grant
selects the client's address and data, which cross back to the north port 0
registers. The path crosses twice in one cycle, and the clock's derates on
about 6 ns of insertion cost it about 0.3 ns more. Repair on global routes
with 0.1 ns of setup margin moved it between -0.15 and +0.12 ns in three
runs, and the slew misses (bank inputs and long nets) between 6 and 30 pins
with margins of 20 and 35%. A registered client stage in the bank write path
would take the path off the lane row crossing, and commit 60906f8 added it
(run T4).

6. Not run or not checked
=========================

The whole sign-off was not run: no DRC, LVS, power, IR drop or flat timing
with the lane's parasitics. The GDS was streamed with a corrected copy of the
stream script (bank layouts were taken from their LEF, not the kit's GDS),
which landed in d06312a. The equivalence proof of the routed netlist was
inconclusive unless the proof started from a reset of 8 cycles, since the
copied clock gates have no partner in the RTL; the proof's job takes that
reset since c2a665f.
