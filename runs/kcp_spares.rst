.. ---------------------------------------------------------------------------
.. kcp_spares.rst : runs L17a to L17 and T17a to T17e, spare cells
.. ---------------------------------------------------------------------------

=========================================================
Runs L17a to L17 and T17a to T17e: spare cells, trials
=========================================================

Release 1.5 places clusters of spare cells in the base layers of both
levels (the specification's section on spare cells). These runs built both
levels with them, each level to GDS in a build folder of its own, and signed
off each layout with ``signoff run signoff/NAME.toml``, one run at a time.
The lane signs off (run L17). The top does not yet: its last build stopped
in the electrical ECO stage, and its last whole sign-off run is that of the
first trial (T17a).

1. Clock of the spare flops
===========================

In L17a and T17a every spare flop's clock pin was on the free clock, and the
tree builder gave each of them a branch of its own. The lane's clock power
rose from 3.20 to 4.28 mW, and the top's from 19.09 to 23.82 mW, of which
the clock cells that drive spare flops alone drew 0.63 and 0.64 mW. The
rest went into larger leaves and trunk cells. Sign-off gave these lines.

.. code-block:: text

   L17a  power_mw=18.928 (goal 19.0), clock 4.277 mW
   T17a  goals power_mw 205.06 (at most 205), own cells 44.985 mW (goal 45.0)

From L17b on, a spare flop takes the clock net of the register nearest to
it at insertion, free or gated, and the tree builder treats it as one more
sink of that register's leaf. The lane's power came back to 17.73 mW
(L17b), and the spare flops of L17 draw 0.034 mW of its 17.77 mW.

2. Lane clock slew
==================

L17b failed the clock check with 151.11 ps of slew at tt on 12 register
pins, over the 150 ps limit. The tree builder had placed a leaf of the root
gate 350 um from its 12 registers, beside its parent. The clock tree stage
now moves such a leaf to the middle of its registers. Moved alone (L17c),
the leaf's registers came 0.09 ns late, and the lane's skew at ss in its
views rose from 0.283 to 0.367 ns. The top built on those views did not
finish global routing, with or without spares (T17c and X17c: 1,826 and
1,845 nets across the edge of the south band between x 1380 and 2139 um,
against 1,228 and 1,230 tracks). With the leaf's lone parent given the
leaf's cell as well (L17), the views read 2.644 ns of insertion and 0.300 ns
of skew at ss, against 2.668 and 0.301 ns in release 1.4, and the clock
slew at tt 136 ps.

3. Figures
==========

The following table gives the sign-off figures of the lane against release
1.4 (run L15) and those of the top's first and last trials.

=================================  ==============  ==============  ==========================
Figure                             L15 (1.4)       L17             Top, T17a / T17f
=================================  ==============  ==============  ==========================
Verdict                            PASS            PASS            FAIL / PARTIAL, 4 passed
Setup at ss (ns)                   +1.211          +1.269          +0.137 / +0.174
Hold at ff (ns)                    +0.058          +0.064          +0.050 / +0.072
Clock latency at ss (ns)           2.653           2.615           5.809 / 5.830
Clock skew, sign-off (ns)          0.302           0.301           0.971 / 0.716
Clock slew at tt (ps)              138             136             136 / 131
Workload power (mW)                17.66           17.77           205.06 / 200.14, block
Static drop (%)                    0.013           0.015           0.070 / not run
Placed cells                       27,669          27,937          38,558 / not run
=================================  ==============  ==============  ==========================

T17d is the top of commit 39b771a, on the views of L17.
Its timing ECO kept round 5 (+0.233 ns of setup, +0.068 ns of hold, 5 slew
and 2 load misses). The electrical ECO cleared those misses in four rounds,
which left setup at −0.077 ns, and then stopped with one register clock pin
at 0.2001 ns of slew at ss, over the stage's 0.20 ns bound, after its leaf
was sized to clkbuf_16. That register stands 320 um from its leaf. A
trial that moved it to the nearest other leaf below the same tap (T17e)
read 0.234 ns and was not kept.

To read the top's figures on the final grid, the stage was run once more
with its final clock pin check left out by hand (T17f, not a deliverable
and not committed), and sign-off ran its slack, power, clocks and
electrical checks on that layout (``--only``, so the verdict is PARTIAL).
All four passed.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        48 of 48 items passed, 114 s
   PASS  clocks       10 of 10 items passed, 173 s
   figures: power_mw=200.14 period_ns=10 setup_slack_ns=0.17399 hold_slack_ns=0.07178

Setup is +0.174 ns at ss and hold +0.072 ns at ff, on a data path
(``north_select[1]`` to ``north_launch[1]``), against +0.035 ns on a scan
input in release 1.4. The clock reads 5.830 ns of latency, 0.716 ns of skew
and 131 ps of slew at tt. The block draws 200.14 mW of its 205.0 mW goal,
and the top's own cells 44.68 mW of their 45.0 mW goal (clock 23.52,
sequential 9.33 and combinational 11.84 mW), against 39.12 mW in release
1.4. The spares themselves draw 0.30 mW. Where the other 5.3 mW comes from
was not measured: no top without spares on the lane views of L17 was
signed off.

4. Global route overflow
========================

The router's overflow total at the last global route of T17d is 95,200
tracks (1,764 gcell edges short), against 79,559 (2,743 short) in release
1.4. The same top without spares on the same lane views (X17) gave 90,496
tracks. The spares add about 5% and the new lane views about 14%, since the
top is synthesized against the lane's timing view and its placement moved
with it (global placement HPWL 3.554 m against 3.467 m in 1.4, and 3.583 m
with the views of L17c). In the congestion report the largest increases
that the spares bring lie in the middle of the north band (x 1200 to 1800
um), where both rows of north band clusters stand, and make up a third of
their share.

5. Open
=======

The items below were open at the end of these trials. The top with the
richer full clusters of the specification, section 11.1, closed its flow
and passed every check of a whole sign-off but the record (run T18), and
release 1.5 was built and signed off from that commit's successor (run
record of release 1.5).

- The top is not signed off. The electrical ECO stops on one clock pin
  (0.2001 ns at ss against its 0.20 ns bound) and leaves the flow's setup
  at −0.077 ns, and no whole sign-off ran on a top with the final grid.
- The top's own cells draw 44.68 mW of 45.0 mW in T17f, 5.6 mW over release
  1.4, with the cause of 5.3 mW of it not found.
- The project's own checks that read both levels (flat timing, summed
  drop, scan shift, four-state, latency) were not run on a pair of final
  layouts. The outline check passed with the lane of L17.
