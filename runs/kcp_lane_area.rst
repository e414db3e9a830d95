.. ---------------------------------------------------------------------------
.. kcp_lane_area.rst : lane cell area by class and candidate savings
.. ---------------------------------------------------------------------------

==============================================
Lane cell area by class (runs L8, L9 and L11)
==============================================

The lane's cells after the scan swap fill 60.99% of its core (357,737 of
586,544 um²), against the specification's 60% to within half a row, and
signoff/pending lists the miss as ``lane_utilization``. At the present core
of 305 rows the outline check accepts a cell area from 351,349 to
352,503 um² (59.90% to 60.10%), so the cells after the scan swap must lose
5,234 to 6,388 um². This record splits the lane's area by class and ranks
the changes that could make that cut. Nothing in the RTL or the flow was
changed for it.

Every figure below was read from the build of run L9 (release 1.2), whose
routed lane DEF equals L8's byte for byte (record of release 1.2's
sign-off). Timing figures are sign-off's, at ss in mode ``func``.

1. Method
=========

``scripts/area_by_class.py`` reads the components of a lane DEF, the cell
sizes of the LEF files and the connectivity of the matching netlist, and
takes pin directions and cell kinds from the Liberty. It reads the DEF, its
rows and the cell classes with the outline check's own functions, so its
core, its total and its utilization are those that the outline check
reports, and it fails unless its classes add up to that total, in area
and in cells. The netlist must hold every logic cell of the DEF with the same
master. A scan flop of the DEF may stand for its plain flop, and a tie cell
may be missing. The scan-swap DEF is therefore read with the synthesis
netlist, since the swap changes only the flops' masters and adds the tie
``scan_tie``, and the routed DEF with the routed netlist.

The classes are made as follows:

- Every flop is a scan register and every ``sdlclkp`` a clock gate, except
  the gates of the operand isolation.
- Each register and gate falls into a group by its name (table below). A
  combinational cell is counted with the groups whose registers hold it in
  the fan-in of their D pins, or whose gates hold it in the fan-in of their
  GATE pins. The walk stops at flops, gates and ports.
- A cell in the cones of several classes is split evenly between them, and
  its share of a class evenly between that class's groups. At the scan swap
  269 cells (1,898 um²) are split.
- The floor's clamp lies in the cones of the result outputs, behind the
  column select, so a cell there that a floor register feeds is counted with
  the floor.
- Cells that layout adds are counted by the prefix of their name.
- A cell that no rule places is counted as anything else. At the scan swap
  these are the four buffers from a tie to ``scan_out``, which the chains
  replace later.

Operand isolation in the lane is built of clock gates alone: the command and
operand input gates, which their valid pins open, and the result output
gate, which opens only for result beats (specification, section 8.3). Its
class holds these four gates and their enables. The column pipeline gates
also hold the multiply-add operands still between issues, but they are
counted as clock gates.

The following table gives the groups and the class that each belongs to.
The operand registers at stage 0 of a column take the read selects of the
X, Y and I tiles and of the accumulator, so they are counted with the
operand tiles.

==============================  ====================================================  =====================================
Group                           Registers and gates                                   Class
==============================  ====================================================  =====================================
isolation gates                 ``u_command_gate``, ``u_south_gate``,                 operand isolation
                                ``u_north_gate``, ``u_result_gate``
multiply-add pipeline           ``g_column[*].u_column.u_fma.*``                      multiply-add columns and accumulators
accumulator tiles               ``g_column[*].u_column.u_accumulator.*``              multiply-add columns and accumulators
result tiles                    ``g_column[*].u_column.u_result.*``                   result tiles and drain
result outputs                  ``res_s_data``, ``res_n_data``, ``res_s_addr``,       result tiles and drain
                                ``res_n_addr``
floor                           ``floor_value``, ``diagonal_flag``, ``finish_floor``  diagonal floor
operand tiles                   ``u_x.*``, ``g_column[*].u_column.u_y.*``,            operand tiles and command decode
                                ``g_column[*].u_column.u_initial.*``
operand registers               ``a_operand``, ``b_operand``, ``c_operand``           operand tiles and command decode
input registers                 command, operand and slot registers at the pins,      operand tiles and command decode
                                the reset register
command decode and descriptors  ``queue_*``, ``job_*`` fields, ``finish_*``,          operand tiles and command decode
                                ``check_enable``, their four gates
column pipeline control         ``valid_line``, ``u_pipe_gate``                       lane control
lane control                    issue, drain and status registers, ``u_root_gate``    lane control
==============================  ====================================================  =====================================

The following table gives every name prefix of the routed DEF's logic
cells and its class. The script also knows ``split``, ``wire``,
``max_length``, ``max_cap``, ``clkinv_``, ``delaybuf_`` and ``clkload``,
which this DEF does not hold.

=====================  ======  ==========  ===================  ================================================
Prefix                 Cells   Area (um²)  Class                Masters
=====================  ======  ==========  ===================  ================================================
``hold``               134     516.7       hold buffers         clkbuf_1 (127), buf_2, clkbuf_2, clkdlybuf4s25_1
``rebuffer``           1,742   9,480.3     repair buffers       buf, clkbuf, inv and clkinv of drive 1 to 12,
                                                                bufbuf_8 (3)
``input``              126     1,177.4     repair buffers       clkdlybuf4s50_1 (105), buf_1, buf_2, buf_12,
                                                                dlygate4sd3_1 (3)
``output``             94      518.0       repair buffers       buf_1 (59), dlygate4sd2_1 (27), dlygate4sd1_1
                                                                (6), clkbuf_1 (2)
``load_slew``          15      108.9       repair buffers       buf and clkbuf of drive 1 to 12
``antbuf``             25      275.3       repair buffers       buf_6 (24), clkbuf_2
``antload``            1       3.8         repair buffers       buf_1
``scan_en_buf_``       313     2,534.9     scan enable buffers  buf_4 (287), buf_8 (25), buf_2
``clkbuf_leaf_``       662     14,127.3    clock tree buffers   clkbuf_16 (453), clkbuf_8 (192), clkinv_4 (17)
``clkbuf_``            108     2,043.2     clock tree buffers   clkbuf_16, clkbuf_8, clkinv_4, clkinv_8,
                                                                clkinv_16
``_N_`` (anonymous)    15,866  116,494.2   by cone              synthesis cells
register or gate name  9,197   240,979.9   by name              flops and clock gates
=====================  ======  ==========  ===================  ================================================

The scan-swap DEF holds no layout prefix but ``scan_tie`` (a tie cell). The
commands were the following, with ``TECH_LEF`` and ``SLOW_LIB`` of the
platform settings.

.. code-block:: text

   python3 scripts/area_by_class.py --def build/kcp_lane/2_2_scan_swap.def \
       --netlist build/kcp_lane/1_synth.v --lef $TECH_LEF --lef build/kit/sky130_fd_sc_hd.lef \
       --liberty $SLOW_LIB --groups --drive
   python3 scripts/area_by_class.py --def build/kcp_lane/6_final.def \
       --netlist build/kcp_lane/6_final.v --lef $TECH_LEF --lef build/kit/sky130_fd_sc_hd.lef \
       --liberty $SLOW_LIB --groups --drive

The cone figures of section 3 came from the same command on the scan-swap
DEF with ``--cone`` and ``--reach`` options naming the registers. Each run
takes about 3 s.

2. Before
=========

The following table gives the area by class after the scan swap, which the
outline check judges, and after routing. The script printed the same
utilization as the outline check's report of L9: 60.99% with 25,187 cells
at the scan swap, and 66.19% with 28,283 logic cells after routing.

=====================================  ==========  ==========  ========  ============  ============  ==========
Class                                  Swap cells  Swap (um²)  Swap (%)  Routed cells  Routed (um²)  Routed (%)
=====================================  ==========  ==========  ========  ============  ============  ==========
scan registers (all flops)                  8,950   235,321.9     40.12         8,950     235,417.0       40.14
clock gates                                   243     4,864.7      0.83           243       5,472.7        0.93
operand isolation                             9.4       113.4      0.02           8.9         117.8        0.02
multiply-add columns and accumulators     7,049.5    53,842.7      9.18       7,034.7      54,045.2        9.21
result tiles and drain                      643.4     5,074.4      0.87         626.5       5,039.8        0.86
diagonal floor                              555.4     3,602.8      0.61         555.0       3,620.5        0.62
operand tiles and command decode          7,471.7    53,212.2      9.07       7,388.4      52,087.0        8.88
lane control                                258.7     1,682.2      0.29         256.5       1,674.1        0.29
hold buffers                                    0         0.0      0.00           134         516.7        0.09
repair buffers                                  0         0.0      0.00         2,003      11,563.6        1.97
scan enable buffers                             0         0.0      0.00           313       2,534.9        0.43
clock tree buffers                              0         0.0      0.00           770      16,170.5        2.76
tie cells                                       2         7.5      0.00             0           0.0        0.00
anything else                                   4        15.0      0.00             0           0.0        0.00
total                                      25,187   357,736.8     60.99        28,283     388,259.9       66.19
=====================================  ==========  ==========  ========  ============  ============  ==========

Percentages are of the core. Cell counts with a fraction hold split cells.
The following table gives the groups at the scan swap, with the flops, the
clock gates and the logic of their cones.

==============================  =====  =========  =====  =======  =======  ========  ===========
Group                           Flops        um²  Gates      um²    Logic       um²  Total (um²)
==============================  =====  =========  =====  =======  =======  ========  ===========
isolation gates                     0        0.0      4     80.1      5.4      33.3        113.4
multiply-add pipeline           1,248   32,806.5      0      0.0    7,002  53,612.7     86,419.1
accumulator tiles               1,024   26,905.8     32    640.6     47.5     230.0     27,776.4
result tiles                    1,024   26,905.8     34    680.7     73.7     360.5     27,947.0
result outputs                     82    2,154.6      0      0.0    569.7   4,713.9      6,868.5
floor                              37      972.2      0      0.0    555.4   3,602.8      4,575.0
operand tiles                   5,120  134,529.0    170  3,403.3  3,204.0  20,235.6    158,167.9
operand registers                 192    5,188.7      0      0.0  4,186.6  32,417.4     37,606.2
input registers                   121    3,179.3      0      0.0      6.2      39.9      3,219.1
command decode and descriptors     42    1,103.6      4     80.1     75.0     519.4      1,703.0
column pipeline control            14      367.9      2     40.0     19.7     115.1        523.0
lane control                       46    1,208.7      1     20.0    239.0   1,567.1      2,795.8
in no register's cone               0        0.0      0      0.0        4      15.0         15.0
tie cells                           0        0.0      0      0.0        2       7.5          7.5
==============================  =====  =========  =====  =======  =======  ========  ===========

Flops are two thirds of the cells after the scan swap, and the five operand
buffers (X, and Y and I of each column) alone hold 5,120 of the 8,950 flops
and 134,529 um². Layout adds 30,523 um² after the swap in all. The clock
tree takes 16,171 um², repair buffers 11,564 um², the scan enable tree
2,535 um² and hold buffers 517 um², and the removal and resizing of cells
of the scan-swap layout give back 263 um² (section 3.1).

3. Area beyond need
===================

3.1 Sizing by synthesis
-----------------------

Synthesis saw the lane miss by 1.19 ns with ideal clocks and wires by
fan-out, while the routed lane meets setup by 0.979 ns. The following table
gives the area by drive strength after the scan swap. Over weakest is the
area above the same functions at drive 0 or 1. The four classes that
layout adds are empty at the scan swap and left out.

=====================================  ============  =======  =======  ========  ============  =======  =======
Class                                  Drive 0 or 1  Drive 2  Drive 4  Drive 6+  Over weakest  Buffers      um²
=====================================  ============  =======  =======  ========  ============  =======  =======
scan registers (all flops)                233,297.5  1,183.6    840.8       0.0         158.9        0      0.0
clock gates                                     0.0  4,864.7      0.0       0.0         304.0        0      0.0
operand isolation                              24.4     80.1      0.0       8.9          10.7      1.4     10.8
multiply-add columns and accumulators      52,442.6  1,036.0    219.0     145.1         266.5    802.3  3,089.2
result tiles and drain                      4,892.6     74.4     97.0      10.4          40.3     38.2    149.9
diagonal floor                              3,504.2     59.6     30.0       8.9          19.2     45.0    177.2
operand tiles and command decode           49,231.8    508.8  1,191.1   2,280.5       1,964.2    376.4  2,973.6
lane control                                1,547.7     30.2     88.2      16.0          41.3     26.7    110.5
tie cells and anything else                    22.5      0.0      0.0       0.0           0.0        4     15.0
total                                     344,963.3  7,837.5  2,466.1   2,469.9       2,805.2    1,294  6,526.3
=====================================  ============  =======  =======  ========  ============  =======  =======

Only 2,805 um² lies above drive 1, and little of it serves timing. The
multiply-add, where the missed paths were, has 266.5 um² above drive 1, and
synthesis' worst path (``stage5_fraction[1]`` to ``out_result[7]``, the
rounding carry) is built of drive 1 cells but one inv_2. Most of
the excess is in the operand tiles class: inverters of drive 4 to 12 and
and2_4, or2_4 and nand2_8 cells that drive the tiles' read and write
selects, with fan-outs of 32 to 80 (135 of the 140 inv_8 lie there). The
clock gate wrapper instantiates ``sdlclkp_2`` (304 um² over
``sdlclkp_1``), and 71 flops are ``sdfxtp_2`` or ``sdfxtp_4`` (158.9 um²
over drive 1). 63 of them are a and b operand registers, which feed the
partial products with a fan-out of 13 to 26, and 8 are ``stage1_align_shift``.

The synthesis netlist holds 1,294 buffers and inverters of 6,526 um²
(inv_1 895, inv_2 117, inv_4 65, inv_6 50, inv_8 140, inv_12 11, clkinv_4
11, clkinv_8 1, buf_1 4). Layout kept most of that sizing and added to it.
Between the scan swap and the routed layout it removed 124 cells of the
scan-swap layout (705.7 um², all of them inverters or buffers but the two
ties) and downsized 288 (by 1,307.5 um², 238 of them in the operand tiles
class by 1,132.3 um²). It upsized 580 (by 1,750.5 um², among them all 247
clock gates to ``sdlclkp_4`` and 44 more flops to drive 2 or 4) and added
1,742 rebuffers of 9,480.3 um². Synthesis' fan-out buffering would therefore be redone by
repair if it were left out. That would lower the figure at the scan swap by
up to about 2,000 um² without lowering the routed area, and it is listed
below as such.

3.2 Hold buffers
----------------

Hold buffers exist only after routing. The routed netlist holds 134 of them
(516.7 um²) in 131 chains, 128 of one cell and 3 of two. 121 end at the
scan data pin of a flop. Each of the 120 among them that start at a flop
joins two flops behind different clock gates, most often an I or Y word
gate and the column's pipeline gate (68), a Y word gate and another Y word
gate (15) or a result word gate and the result output gate (17). Examples:

- ``g_column[1].u_column.u_y.g_set[0].g_word[7].word[7]`` Q, ``hold2853``
  (clkbuf_2), SCD of ``g_column[1].u_column.b_operand[1]``
- ``g_column[1].u_column.u_initial.g_set[0].g_word[13].word[26]`` Q,
  ``hold2855`` (clkbuf_2), SCD of ``g_column[1].u_column.c_operand[26]``
- ``sts_free`` Q, ``hold2515`` (buf_2) and ``hold2862`` (clkbuf_1), the port
  buffer ``output2188``
- ``_33239_`` (and2_0), ``hold2889``, D of ``south_last``, the only hold
  buffer on a functional D pin

Of the ten chains that do not end at a scan data pin, nine lead to port
buffers and one to a D pin. The port buffers themselves also
carry hold delay: 108 of the 126 input buffers are delay cells
(clkdlybuf4s50_1 and dlygate4sd3_1, 1,081 um²), and 33 of the 94 output
buffers (dlygate4sd1_1 and dlygate4sd2_1, 289 um²). None of this is in the
judged figure.

3.3 RTL
-------

The following table gives the cones that the candidates below rest on, for
both columns together. Own logic is the part that no other register or gate
reads.

===================================  =========  ========  =====  ========  =========  ========
Cone                                 Registers       um²  Logic       um²  Own logic       um²
===================================  =========  ========  =====  ========  =========  ========
X read (a operands)                         64   1,712.9    733   5,496.5        703   5,332.6
Y read (b operands)                         64   1,794.2  1,394  10,734.0      1,371  10,610.2
I and accumulator read (c operands)         64   1,681.6  2,115  16,478.3      2,076  16,268.1
X write data                             1,024  26,905.8    662   4,415.5        525   3,266.9
Y write data                             2,048  53,811.6  1,205   7,873.8      1,042   6,506.2
I write data                             2,048  53,811.6  1,228   8,191.6      1,038   6,483.7
stage 1 rows                               360   9,459.1  2,542  22,851.9      2,522  22,735.6
stage 3 magnitude                          148   3,888.7  1,332   7,742.4        901   5,632.9
stage 4 coarse 73:42                        64   1,681.6    454   3,134.3        186   1,386.3
stage 4 coarse 41:0                         84   2,207.1    351   2,218.4         86     483.0
stage 5 round_up                             2      52.6    290   1,759.2        232   1,320.0
stage 5 fraction                            46   1,208.7    191   1,574.0        133   1,134.8
floor flags                                  4     105.1    395   2,607.5        363   2,487.4
floor register                              32     840.8     85     515.5         50     344.1
job fields                                  13     341.6     32     245.2         13     130.1
finish fields                               12     315.3     27     205.2         15     126.4
queue fields                                16     420.4     39     240.2         24     150.1
result data                                 64   1,681.6    773   6,039.5        558   4,435.5
===================================  =========  ========  =====  ========  =========  ========

Multiply-add widths. Stage 4 registers the whole 74-bit coarse shift,
although stage 5 takes its fraction and guard from bits 73 to 42 alone and
reads bits 41 to 0 only through the sticky OR, for every fine shift from 0
to 7. These 42 bits are 84 flops (2,207.1 um²), and the logic that they
reach in stage 5 is 221 cells (1,246.2 um²). The rest of the multiply-add
is as wide as its use: the 74-bit window is the usual three significands
and two bits, stage 1 stores only the live bits of its six rows, and stage 2
needs the full sum and carry for the add. Stage 3 forms both the sum and the
sum plus one over all 74 bits and selects between them (5,632.9 um² of own
logic).

Floor compare. The four diagonal words of column 0 are compared with FLOOR
by four 31-bit comparisons side by side, and the flags are loaded in every
cycle. Their own logic is 2,487.4 um², about 620 um² a comparison. The four
words are written one at a time through column 0's ``out_result``, and
FLOOR changes only between steps, so one comparison at the write gives the
same flags. The clamp itself, 98 cells of 584 um² at the result outputs, is
needed.

Command decode. The decode of the command code and of the operand
destinations takes a few cells, and the group of the descriptors holds
519 um² of logic in all. The job and finish registers keep a hold mux on
every bit although their gates open only when they load. The queue fields
and FLOOR need theirs, since the queue's gate also opens on a job start for
``queue_valid`` and the configuration gate also opens for CHECK, but each
would lose it behind a gate of its own. The four sets of registers hold
751 um² of own logic for 73 flops.

Operand tiles. Each of the five operand buffers selects, for every word,
between the south and the north half (``write_north[w] ? north_data :
south_data``), 512 two-way selects a buffer, about 3,250 um² each and
16,257 um² in all. The top's crossbar takes both halves' destination from
one read tag and sends rows of different parity, so it never writes one
position of two buffers in a beat. The interface specification (section
7.3) lets beats of a k step come in any order, though, so the lane must
accept such a beat, and each buffer keeps its own select.
The read selects (32 to 1 for X, Y and I, 16 to 1 for the accumulator)
follow from the double buffers and are not wider than their use.

3.4 Candidates
--------------

The following table ranks the candidates. Estimates are the measured areas
of section 3.3 less the logic that each change adds, and rest on no
synthesis of the changed RTL. The first three change no port behaviour and
no interface rule.

====  ===============================================  ==============  ============================================
Rank  Change                                           Estimate (um²)  Evidence and conditions
====  ===============================================  ==============  ============================================
1     Register 32 bits of the coarse shift and one     3,000 to 3,600  84 flops (2,207) become 2, and 483 of own
      sticky bit in stage 4, and form the sticky of                    stage 4 logic go. The stage 5 logic that the
      bits 48 to 42 in stage 5                                         84 reach (1,246) becomes about 130, and the
                                                                       new sticky OR costs about 300. Slack at
                                                                       ``stage4_coarse`` is +2.224 ns and at
                                                                       ``stage5_round_up`` +1.734 ns.
2     Compare column 0's ``out_result`` with FLOOR     1,600 to 1,850  Three of four comparisons go (2,487 of own
      once, as words 0, 5, 10 and 15 are written, and                  logic, about 620 each). Four flag loads and
      load each flag at its word's write                               their strobes cost about 70.
                                                                       ``diagonal_flag`` has +2.492 ns today.
                                                                       Section 10.1 of the specification and two
                                                                       lane assertions describe the present
                                                                       compare.
3     Drop the hold muxes of registers whose gate      200 to 400      Job, finish and queue fields and FLOOR hold
      opens only when they load: job and finish                        751 of own logic for 73 flops, about 10 a
      fields as they are, queue fields and FLOOR                       bit. The reset AND of about 5 a bit stays,
      behind gates of their own                                        and two gates are added.
4     Form stage 3's sum and sum plus one in one       unknown,        5,633 of own logic holds two 74-bit carry
      compound adder                                   likely under    chains and a four-way select. Slack at
                                                       800             ``stage3_magnitude`` is +1.098 ns. Needs a
                                                                       synthesis trial.
5     Share one south and north select between the     about 3,250 a   Half of the I buffers' 6,484 of own write
      two I buffers (or the two Y buffers)             pair            data logic. Needs an interface rule that
                                                                       both halves of a beat carry one destination,
                                                                       which the top already keeps. Shared by all
                                                                       five buffers it would save about 13,000,
                                                                       beyond the band.
6     Leave fan-out buffering to layout                up to 2,000 at  Repair removed or downsized 2,013 of
                                                       the swap only   synthesis sizing and added 9,480 of its own
                                                                       buffers. Lowers the judged figure, not the
                                                                       routed area.
7     ``sdlclkp_1`` in the clock gate wrapper, drive   304 and 159 at  Layout upsized every gate to ``sdlclkp_4``
      1 flops                                          the swap only   and 44 more flops, so this moves area past
                                                                       the scan swap.
====  ===============================================  ==============  ============================================

Candidates 1 to 3 together are estimated at 4,800 to 5,850 um², about
5,500 um², against the cut of 5,234 to 6,388 um². They reach the band only
near the middle of their estimate, so a synthesis of the changed RTL and
this script must confirm them, and candidate 4 or 5 gives the margin.
Candidates 1 and 5 together (about 6,700 um²) would overshoot the band.

The following changes were set aside:

- A single set for the initial tile I would save about 33,000 um² (1,024
  flops, 32 word gates and about half of the I read selects), more than
  five times the cut, so it would need a smaller lane outline and with it a
  new top floorplan.
- One register for ``res_s_addr`` and ``res_n_addr`` would save 9 flops
  (236.5 um²), but the two ports lie on the south and north edges, 840 um
  apart.
- An accumulator read as a shift register would drop its 16-to-1 select
  (about 2,600 um² a column) but clock all 16 words in every cycle of a k
  step, against the lane's power goal of 19.0 mW (18.665 mW in L9).
- A Booth multiplier would rework stage 1 (22,736 um² of own logic), which
  holds the lane's worst path (+0.979 ns), for a gain that no measurement
  here gives.

4. Bad inputs
=============

The script was run on three bad inputs and failed with exit status 1 on
each, with the following lines (the first two lines of each netlist
difference, and the build's paths as in section 1):

.. code-block:: text

   area_by_class: FAIL build/area/bad/no_end.def has no END DESIGN line: the file is incomplete
   area_by_class: FAIL build/kcp_lane/6_final.v does not match build/kcp_lane/2_2_scan_swap.def: 4626 differences, first:
     _17332_ (sky130_fd_sc_hd__inv_8) is not in the netlist
     _17342_ is a sky130_fd_sc_hd__inv_1 in the DEF and a sky130_fd_sc_hd__clkinv_1 in the netlist
   area_by_class: FAIL build/area/bad/one_cell_less.v does not match build/kcp_lane/2_2_scan_swap.def: 1 differences, first:
     _17333_ (sky130_fd_sc_hd__nand2_1) is not in the netlist

The first is the scan-swap DEF without its END DESIGN line, the second the
scan-swap DEF with the routed netlist, and the third the synthesis netlist
without the enable cell of the result output gate.

5. Not run or not checked in sections 2 to 4
============================================

No synthesis, layout or simulation was run for sections 2 to 4, and no
change of section 3.4 was written there, so every estimate there is
unconfirmed; section 6 gives the trials that followed. The attribution goes
by the registers that a cell feeds, except for the clamp, so the
accumulator's read select counts with the operand tiles and not with the
accumulator, and the even split of shared cells is a rule, not a
measurement. The operand isolation class counts only the four gates named
in section 1. The hold chains were read in the routed netlist and not
traced in timing, and their clock branches were found by walking each
flop's clock net back to its first gate. The cut assumes the present core
of 305 rows.

6. Trials and fixes
===================

Each trial was synthesized from the named RTL and settings with the lane's
constraints, and the following table gives its cell area, with the area
after the scan swap where the trial went through it. The scan swap adds
6.256 um² a register and a tie cell, so the two columns differ by that
alone. The band is 351,349 to 352,503 um² (59.90% to 60.10%).

=========================================================  =========  =========  ==========  ============
Trial                                                      Registers  Synthesis  Scan swap   Utilization
=========================================================  =========  =========  ==========  ============
release 1.2 RTL, medium effort (L9)                            8,950    301,742     357,737        60.99%
release 1.2 RTL, goal area                                     8,950    301,742
release 1.2 RTL, high effort                                   8,950    299,249
release 1.2 RTL, maximum effort                                8,950    299,221     355,216        60.56%
release 1.2 RTL, high effort, 8 tries                          8,950    298,957
release 1.2 RTL, clock of 12 or 13 ns for synthesis           8,950    301,074,
                                                                        300,463
release 1.2 RTL, no cells of drive 8 and above                 8,950    302,394
stage 3 sum plus one from the sum, maximum effort              8,950    297,348     353,343        60.24%
stage 4 narrowed, medium effort                                8,866    298,406
stage 4 narrowed, high effort (chosen)                         8,866    296,354     351,824        59.98%
stage 4 narrowed, maximum effort                               8,866    296,121     351,591        59.94%
stage 4 narrowed and stage 3 sum plus one, high effort         8,866    294,993
=========================================================  =========  =========  ==========  ============

Three attempts were made, each at a cause found in sections 3.1 and 3.3:

1. Synthesis effort. The lane met its clock with 1 ns to spare after
   routing, yet synthesis sized it to a tighter estimate of its own.
   Relaxing the clock for synthesis alone gained under 0.4%, so timing was
   not what held the area, but a wider search did: high effort took 2,493
   um² off at the same clock (0.8%). Alone it leaves the lane at 60.56%.
2. Stage 3 of the multiply-add forms the sum and the sum plus one with two
   74-bit adders. Taking the second from the first saved 1,873 um², but it
   puts an incrementer behind the adder on the lane's latest path, and with
   the effort it leaves 60.24%.
3. Stage 4 of the multiply-add registered all 74 bits of the coarse shift,
   though stage 5 reads bits 41:0 only through the sticky OR (candidate 1).
   Registering 32 bits and one sticky bit took 84 registers off and, with
   high effort, 5,913 um² in all: 59.98%, in the band.

The third, with the first, was taken through layout and the lane's
sign-off. Adding the second as well would put the lane at about 59.75%,
under the band. The change keeps the function:
the miter of the multiply-add against release 1.2's proves it by
k-induction (``make fma-proof``), its review gave rows R7-1 to R7-4 of the
review table, and the lane's vectors gained roundings that only the lost
addend bits and bits 41:0 decide (row R7-2).

The top's Cholesky unit holds the same multiply-add, so the top lost 42
registers too (6,296 from 6,338). With the narrower stage the lane's clock
insertion at ss rose from 2.563 to 2.848 ns by sign-off, and the top's tree,
which balances its registers to the lanes', came out 0.5 ns later. Two
fixes followed, each at its cause:

- In the lane, a set or tile gate drives only word gates, whose clock pins
  have no slew target, so those 12 nets are now left unbuffered. The
  deepest branch loses a stage, and the insertion is 2.653 ns (run L11).
  Looser slew aims on the whole tree gave 2.57 ns but broke the clock pin
  slew limit at tt (161 ps on 62 pins), and eleven other settings of the
  builder stayed between 2.68 and 2.88 ns.
- At the top, the early-copy balance put two delay cells in front of a bank
  strip's clock gate, and only the second joined the strip's region, so
  legalization moved the first 610 um away and made those registers 1.2 ns
  late. Regions are now joined in passes until none joins.

7. After
========

The following table gives the area by class after the scan swap and after
routing, before (run L9) and after (run L11), as the script printed them.

=====================================  ===========  ===========  ============  ============
Class                                  Swap, L9     Swap, L11    Routed, L9    Routed, L11
=====================================  ===========  ===========  ============  ============
scan registers (all flops)               235,321.9    233,121.1     235,417.0     233,282.5
clock gates                                4,864.7      4,864.7       5,472.7       5,466.5
operand isolation                            113.4        114.5         117.8         121.1
multiply-add columns and accumulators     53,842.7     51,722.7      54,045.2      51,986.5
result tiles and drain                     5,074.4      4,815.2       5,039.8       4,783.3
diagonal floor                             3,602.8      3,194.1       3,620.5       3,224.9
operand tiles and command decode          53,212.2     52,328.7      52,087.0      51,236.6
lane control                               1,682.2      1,640.3       1,674.1       1,602.3
hold buffers                                   0.0          0.0         516.7         889.6
repair buffers                                 0.0          0.0      11,563.6      10,336.2
scan enable buffers                            0.0          0.0       2,534.9       2,537.4
clock tree buffers                             0.0          0.0      16,170.5      15,183.3
tie cells and anything else                   22.5         22.5           0.0           0.0
total                                    357,736.8    351,823.7     388,259.9     380,650.1
utilization                                 60.99%       59.98%        66.19%        64.90%
=====================================  ===========  ===========  ============  ============

The outline check judges the scan-swap column: 59.98% lies in its band,
and the lane of run L11 gave ``SIGNOFF PASS`` (28 checks; setup +1.211 ns,
hold +0.058 ns, 17.661 mW, insertion 2.653 ns, clock pin slew 137.5 ps at
tt). It did not land, as section 8 explains, and ``lane_utilization``
stays on the pending list with the lane of release 1.2. The floor and drain
classes moved although their RTL did not, since synthesis maps the whole
lane anew and splits shared cells by cone. Hold buffers rose from 134 to
208 cells, and the routed area still fell by 7,610 um².

8. The top with the new lane
============================

The top was laid out again with the lane of run L11 and did not close, so
the change was taken back and the lane and top of release 1.2 stay. The
following table gives the top's runs. Each used the lane's views of its
time; T11 to T11d the narrowed multiply-add in the Cholesky unit too, and
T11e, T11f and T11g release 1.2's there. Figures are the flow's, at global route,
at ss.

=====  ==========================================  =========  ==========  =========  ==========  =============================================
Run    Change against release 1.2's top            WNS (ns)   TNS (ns)    Insertion  Skew (ns)   End
=====  ==========================================  =========  ==========  =========  ==========  =============================================
T10    none (release 1.2)                          -0.452     -2.3        6.608      0.589       closed, SIGNOFF PASS
T11    L10 lane, narrowed unit                     -3.6       n/a         7.118      1.105       stopped in the timing ECO, not converging
T11b   L11 lane, narrowed unit                     n/a        n/a         7.567      1.677       stopped at global route
T11c   T11b and regions joined in passes           n/a        n/a         6.593      0.750       (global route only)
T11d   as T11c, whole flow                         -3.633     -70.6       6.593      0.750       timing ECO stopped: GRT-0232, congestion
T11e   as T11d, release 1.2's unit                 -1.605     -180.6      6.343      0.531       timing ECO diverged: -1.05, then -1.70,
                                                                                                 -2.73, -2.54, -4.00 after each reroute
T11f   as T11e, delay cells join the region        -1.283     -46.4       6.347      0.529       (global route only)
       of their tap, not joins in passes
T11g   as T11f, rotation registers in a            -2.112     -79.7       6.380      0.417       whole flow not finished in the session
       north region
=====  ==========================================  =========  ==========  =========  ==========  =============================================

Two faults were found and fixed on the way. The lane's insertion rose with
the narrowed stage (2.563 to 2.848 ns) and the top's tree balances its
registers to it; leaving the gate-to-gate nets unbuffered brought it to
2.653 ns. The early-copy balance put a delay cell 610 um from its clock
gate, which made a bank strip 1.2 ns late (T11b), and a delay cell that
joins its tap's region mended that (T11f). Both fixes left with the change,
since the lane and top of release 1.2 do not meet either fault.

What stayed is the failing paths at global route: the north bank writes,
from the rotation counter and the north captures through the select of
four lanes' data into the north strips (u_bank_write.north_write), and the
command data from the packet interface to lane 3. In release 1.2 those
paths met the clock after the timing ECO, from -0.45 ns at global route.
Any change of the lane's views moves the top's synthesis and placement, and
in these runs the select logic of the north writes landed away from the
north strips, on wires through the crowded mouths of the lane row's
channels (above 150% of the routing that detailed routing can fill near
x = 1,600 um, against 142% in T10). The top's placement has no guide for
that logic, since only registers have regions, and the timing ECO's buffers
added to the congestion that caused the misses. A guide for the select
logic, or a wider channel that the die's area goal does not allow, is the
fix that this points to, and it was not tried.

9. Release 1.4
==============

Release 1.4 brings the change back, with the north bank write select of
the top held in the north band (run record of the north bank writes), and
the top closed with the narrowed lane. One multiply-add module serves the
lane and the Cholesky unit, and its proof against release 1.2's takes the
reference from ``tests/formal/fma_reference.sv``. What L11 and T11f needed
came back as it was: the narrowed stage 4 with ``make fma-proof``, high
synthesis effort for the lane, the lane's unbuffered gate-to-gate clock
nets, and the top's delay cell that joins its tap's region (in place of
T11c's joins in passes).

The lane rebuilt on 339410c (run L14) equals L11: 24,666 cells and
351,823.7 um² after the scan swap (59.98%), and 208 hold buffers of
889.6 um² after routing. Its sign-off passed every check but ``record``,
whose figures were those of release 1.3 (setup +1.211 ns, hold +0.058 ns,
17.661 mW, 28 checks passed). Only the lane's views changed after L11: the
flow now extracts in OpenROAD with sign-off's settings (run record of the
lane view parasitics), so the views that the top reads equal the hand-off
set's. The top of run T14e met every north write path at global route by
1.030 ns or more, with a worst slack of −0.270 ns against T10's −0.452 ns.
Two faults of the top's flow were found on the way to sign-off and fixed
at their cause: the timing ECO kept the routed layout, 0.167 ns short,
over rounds that met setup with a slew miss (run T14f), and a lone return
data register in the strip level hung 436 um from its clock leaf and broke
the clock pin slew limit at tt with 155.29 ps (T14f's sign-off).
