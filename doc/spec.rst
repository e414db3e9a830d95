.. ---------------------------------------------------------------------------
.. spec.rst : Azores-KCP specification
.. ---------------------------------------------------------------------------

==========================
Azores-KCP specification
==========================

Azores-KCP propagates the covariance of an error-state Kalman filter in IEEE
754 binary32 (FP32), for up to 24 states and 8 measurements. One step is a
predict, P' = F·P·Fᵀ + Q, and an update, S = H·P'·Hᵀ + R,
K = P'·Hᵀ·S⁻¹ and P = P' − K·H·P'. Every matrix is held as 4x4 tiles in
eight SRAM banks. Four identical lanes compute tile products; the top
sequences them, moves their operands and results, inverts S and talks to the
host over two AXI4-Stream ports (see the interface document). The block runs
on one clock, ``clk``, at 100 MHz, in sky130hd with the kit's 512x32
dual-port SRAM (``sky130_sram_2kbyte_1rw1r_32x512_8``).

Symmetric matrices (P, P', Q, R, S and S⁻¹) are stored and computed as upper
tiles only; a lower tile is read as the transpose of its upper partner. Since
H·P' = (P'·Hᵀ)ᵀ, the update forms U = P'·Hᵀ once and uses Uᵀ in place of
H·P'.

1. Levels and units
===================

The design has two levels. The lane is hardened once and placed four times.
The following table lists the units with their level and planned size.

=====================================================================  ========  =============
Unit                                                                   Level     Planned cells
=====================================================================  ========  =============
Lane: FMA columns, operand, accumulator and result tiles               kcp_lane  21,000 each
Tile sequencer and operand fetch                                       kcp_top   7,000
Read crossbar with transposer, bank read, write and address registers  kcp_top   5,000
Cholesky and reciprocal unit                                           kcp_top   8,500
Packet interface                                                       kcp_top   4,000
Reset synchronizer, clock gate and SRAM wrappers                       kcp_top   500
Eight banks, ``sky130_sram_2kbyte_1rw1r_32x512_8``                     kcp_top   macros
=====================================================================  ========  =============

The sizing parameter is ``COLUMNS``, the FMA columns per lane, from 1 to 3.
It is 2. It is the lane's parameter, whose default the top does not
override, and the tile sequencer holds a constant of its own for the tiles
of a job, which must equal it. The top has no parameter, so the two are set
together.

Each lane clamps the diagonal of the updated covariance to a floor that the
host sets (sections 2.2 and 10). The floor is part of the RTL, and both
levels are built from it. Release 1.0 had added it as an ECO on the layouts
of a design whose RTL was frozen at commit 60906f8 (section 10.3).

The RTL of release 1.1 is frozen at commit 57a88ca, whose last change gave
the top's units a reset register of their own for the timing of the stream
handshakes (section 8.1). A later change of the RTL needs a reason from a
report, a review or a failing test.

2. Numerics
===========

2.1 Multiply-add
----------------

Every arithmetic operation of the design is a fused multiply-add,
fma(a, b, c) = a·b + c, with one rounding. The same rules hold in the lanes
and in the Cholesky unit.

- Rounding is to nearest, ties to even, of the exact value a·b + c.
- A subnormal input is taken as zero of the same sign.
- A result whose magnitude, after rounding to 24 significant bits with an
  unbounded exponent range, is below 2⁻¹²⁶ is flushed to zero with the sign
  of the exact result. No subnormal is ever produced.
- Overflow after rounding gives infinity of the result's sign.
- A NaN input, infinity times zero, and the sum of infinities of opposite sign
  give the NaN 0x7FC00000, which is the only NaN that the design writes.
- An exact zero result is −0 only when the product is zero, c is zero, and
  both the product's sign and c's sign are negative. Otherwise it is +0.
- Negation inverts the sign bit of an operand before the multiply-add.

The multiply-add has a latency of 6 cycles and accepts one operation every
cycle.

2.2 Diagonal floor
------------------

The lane has one operation that is not a multiply-add. It compares the
diagonal elements of the final P with a floor F and selects one of the two,
so it never rounds. The floor word is held with the subnormal rule of
section 2.1 applied at the write, so a subnormal floor is held as zero of
its sign. F is enabled when its sign bit is 0 and its exponent field is
below 255, which makes it +0 or a positive normal number. For an enabled F,
the element x is replaced by F when x is not NaN (exponent field 255 with a
nonzero fraction) and one of the following holds:

- x has sign bit 1 and x[30:0] is nonzero
- x[30:0] < F[30:0] as unsigned integers

Because an enabled F is finite and not negative, these two tests are exactly
x < F in IEEE 754 order with −0 equal to +0. +infinity is never replaced,
since its magnitude is above every finite F, and −0 is replaced only by an F
above zero. The replacement writes the held F unchanged. The interface
document gives the outcome for each kind of element (section 8.4) and the
results that the floor applies to (section 8.3).

3. Tile storage
===============

3.1 Striping
------------

The eight banks hold 4,096 words, which is 256 tile slots of 16 words. Banks
B0 to B3 form the south row and B4 to B7 the north row, and bank pair c is
{Bc, Bc+4}. Element (r, c) of the tile in slot t lies in bank pair c, in the
south bank for even r and the north bank for odd r, at word 2t + ⌊r/2⌋.

3.2 Memory map
--------------

The following table gives the regions of the memory map. Tile (i, j) of a
region lies at the region's base slot plus the index given. At n = 24 and
m = 8 every region is in use, which is 252 of the 256 slots.

==========  =====  ======  ==================  ===================================
Region      Base   Slots   Tile index          Content
==========  =====  ======  ==================  ===================================
P, copy 0   0      21      upper 6x6           covariance (current or P', P)
P, copy 1   21     21      upper 6x6           covariance
F, buf 0    42     36      6i + j              state transition
F, buf 1    78     36      6i + j
Q, buf 0    114    21      upper 6x6           process noise
Q, buf 1    135    21      upper 6x6
H, buf 0    156    12      6i + j              measurement matrix (2 x 6 tiles)
H, buf 1    168    12      6i + j
R, buf 0    180    3       upper 2x2           measurement noise
R, buf 1    183    3       upper 2x2
A           186    36      6i + j              F·P
U           222    12      2i + j              P'·Hᵀ (6 x 2 tiles)
S           234    3       upper 2x2           H·U + R
S⁻¹         237    3       upper 2x2           inverse of S
K           240    12      2i + j              U·S⁻¹
==========  =====  ======  ==================  ===================================

The upper 6x6 index of tile (i, j), i <= j, is 6i − i(i−1)/2 + (j − i), so
row 0 holds indices 0 to 5, row 1 holds 6 to 10, and row 5 holds 20. The
upper 2x2 index is 0 for (0, 0), 1 for (0, 1) and 2 for (1, 1).

The step reads the current P and writes P' into the other copy. The last
phase of the update overwrites P' with P tile by tile, in place. At the end
of a step without a pivot error the other copy becomes current (interface
document, section 2.3).

3.3 Bank rotation and port use
------------------------------

A two-bit rotation counter k advances every cycle. Operand reads use port 1
alone: in cycle k, lane L owns bank pair (L + k) mod 4 and reads one word
from each bank of the pair, at the same word address. The four lanes never
meet on a bank, and each lane receives two words in every cycle, so a tile
arrives in eight cycles. Result writes use port 0 in the same rotation. Host
loads, readback and the Cholesky unit use port 0 in cycles where no lane
writes that bank, with the Cholesky unit ahead of the packet interface.

A write and a read of the same word never fall in one cycle. Loads of F, Q, H
and R go to the buffer that the running step does not use, loads and
readback of P wait for the step's end, and every tile that a step reads from
its own results is read only after its ready bit is set (section 4.3). The
one exception is the drain after a pivot error, in which the fetch engines no
longer wait for ready bits (section 4.4). A read can then meet a write of
the same word and return any value, which reaches only K and the copy of P
that is not current.

4. Step computation
===================

4.1 Phases
----------

A step with n states and m measurements works on N = ⌈n/4⌉ tile rows of
states and M = ⌈m/4⌉ tile rows of measurements. It runs the phases of the
following table in order. A job computes up to ``COLUMNS`` adjacent result
tiles (i, j), (i, j+1), ... of one tile row, which share the left operand
X(i, k). The right operand of column c is Y(k, j+c). Xᵀ marks a tile read
transposed.

=====  ====================  =========================  =======================  =======  =========  ======
Phase  Result                X(i, k)                    Y(k, j+c)                k steps  Init       Negate
=====  ====================  =========================  =======================  =======  =========  ======
1      A = F·P, all tiles    F(i, k)                    P(k, j+c), upper or Pᵀ   N        none       no
2      P' = A·Fᵀ + Q, upper  A(i, k)                    F(j+c, k)ᵀ               N        Q(i,j+c)   no
3      U = P'·Hᵀ             P'(i, k), upper or P'ᵀ     H(j+c, k)ᵀ               N        none       no
4      S = H·U + R, upper    H(i, k)                    U(k, j+c)                N        R(i,j+c)   no
5      S⁻¹                   Cholesky unit (section 6)
6      K = U·S⁻¹             U(i, k)                    S⁻¹(k, j+c), upper or ᵀ  M        none       no
7      P = P' − K·Uᵀ, upper  K(i, k)                    U(j+c, k)ᵀ               M        P'(i,j+c)  yes
=====  ====================  =========================  =======================  =======  =========  ======

For an upper result, row i starts at tile (i, i), whose job marks column 0 as
diagonal, and runs to tile (i, N−1) (M−1 for S). Jobs of a row take
``COLUMNS`` tiles at a time from the left, and the last job of a row takes
what remains. A full result (A, U, K) runs each row from j = 0. Rows run
from i = 0 upward. Phase 7 writes each tile into the slot of P'(i, j).

At N = 6, M = 2 and ``COLUMNS`` = 2 the phases have 18, 12, 6, 2, 6 and 12
jobs, 56 in all.

4.2 Product order
-----------------

Each result element is a chain of multiply-adds in a fixed order, so the
reference model and the design agree bit for bit. For result element (r, col)
of a tile with K k steps:

  acc = initial element, or +0 without one;
  for k = 0 .. K−1 and t = 0 .. 3: acc = fma(s·X_k(r, t), Y_k(t, col), acc)

with s = −1 in phase 7 and +1 otherwise. For a diagonal tile of a symmetric
result, element (r, col) with r > col is written with the value of element
(col, r), so stored symmetric matrices stay exactly symmetric.

4.3 Ready bits
--------------

Each tile slot has a ready bit. All bits clear when a step starts. A bit is
set in the cycle in which the SRAM write edge of the last word of a result
tile occurs (the lane's last result beat of the tile, or the Cholesky unit's
last word of an S⁻¹ tile), never at a job's done status. A k step reads a
tile of A, P', U, S, S⁻¹ or K only once its bit is set. Tiles of F, Q, H, R
and the step's input P are always ready.

4.4 Dispatch
------------

The tile sequencer holds the step as the fixed list of jobs of section 4.1 and
issues them in order, at most one per cycle, each to the lowest-numbered lane
that can accept it. A lane holds its computing job and one queued job, and
accepts a new job once its queued job has started computing. The next job's
first operand tiles therefore load while the current job computes its last
k step and drains. In-order issue cannot deadlock, because every job's inputs
come from jobs earlier in the list.

For each lane the top has an operand fetch engine that keeps copies of the
lane's jobs. For each k step it fetches X, then Y for each column in order,
then, in a job's first k step with an initial tile, I for each column in
order. Each tile takes eight consecutive read cycles. Before fetching a tile
it waits for the tile's ready bit where section 4.3 requires one. It fetches a
k step only while the lane has a free operand buffer (interface document,
section 7.3).

The Cholesky unit starts when the ready bits of the S tiles (i, j), i <= j <
M, are set. Phase 6 jobs are issued without waiting for it; their fetch
waits for the S⁻¹ ready bits. The inverse is therefore the only barrier of a
step.

A step is complete in the first cycle in which all of the following hold:

- every job of the list has been issued, or a pivot error has been found;
- every result tile issued to a lane has had its last word written to its
  bank;
- no job is on its way to a lane, and every lane and every fetch engine is
  idle;
- the Cholesky unit is idle.

The sequencer registers the write of a tile's last word one cycle after it,
finds the step complete in the next cycle and raises the step-end event in
the cycle after that. The event therefore falls three cycles after the cycle
in which the step's last result word is written, or later while a lane, a
fetch engine or the Cholesky unit is still busy, and ``irq`` is high from the
next cycle. This holds with or without a pivot error.

After a pivot error no further job is issued, and the fetch engines stop
waiting for ready bits, so the jobs that the lanes already hold (at most two
a lane) run to their end. Their results are written to the step's K region
and to the copy of P that is not current, so the current P is unchanged. The
interface document (sections 2.5 and 5) gives what the host sees.

5. Cycle budget
===============

The following table gives the lane work of one step at n = 24, m = 8 and
``COLUMNS`` = 2, with 64 cycles for each k step of a job.

=====  ============  ====  =======  ===========
Phase  Result tiles  Jobs  k steps  Lane cycles
=====  ============  ====  =======  ===========
1      36            18    6        6,912
2      21            12    6        4,608
3      12            6     6        2,304
4      3             2     6        768
6      12            6     2        768
7      21            12    2        1,536
=====  ============  ====  =======  ===========

The four lanes need 14,592 / 4 = 3,648 cycles before the inverse and
2,304 / 4 = 576 after it. The inverse is allowed 700 cycles from the last S
word written to the last S⁻¹ word written. The specification bounds a step
at 5,500 cycles, from its STEP_START header, accepted while no step runs, to
the raised ``irq``. A STEP_START accepted while a step runs waits for that
step's end, and its cycle word of STATUS counts the wait too.
The reference model schedules the whole step with the dispatch rule of
section 4.4 and the Cholesky unit's fixed order. Its count is 5,063 cycles
at ``COLUMNS`` = 2 (8,711 at 1 and 4,239 at 3), with 493 cycles for the
inverse, from the cycle model run recorded in the run records. The
testbench's workload run measures the design itself.

6. Cholesky and reciprocal unit
===============================

6.1 Factor and inverse
----------------------

The unit always works on an 8x8 matrix. It reads all 36 stored upper
elements of S through port 0, whatever m, and forms s(a, b) for
0 <= a <= b <= 7 as the stored element where a < m and b < m, and otherwise
as 1.0 on the diagonal and +0 off it. The padded block of S is
therefore the identity whatever the stored tiles hold. It then computes the
following, where every operation is one fma of section 2 and loops run in
ascending order.

1. Factor, for j = 0 .. 7:

   - d_j = s(j, j); for k < j: d_j = fma(−l(j, k), l(j, k), d_j).
   - The pivot d_j must be a positive, finite, normal number (sign 0, exponent
     field 1 to 254). Otherwise the step ends with the PIVOT error.
   - r_j = rsqrt(d_j) (section 6.2).
   - For i > j: x = s(j, i); for k < j: x = fma(−l(i, k), l(j, k), x);
     l(i, j) = fma(x, r_j, +0).

2. Inverse of the factor: v(j, j) = r_j, and for i > j:
   x = +0; for k = j .. i−1: x = fma(l(i, k), v(k, j), x);
   v(i, j) = fma(−x, r_i, +0).

3. S⁻¹(a, b) for a <= b: x = +0; for k = b .. 7: x = fma(v(k, a), v(k, b), x).

This is 112 operations for the factor, 112 for the inverse, 120 for S⁻¹ and
56 for the eight reciprocal square roots, 400 in all. The unit writes the
three upper tiles of S⁻¹, with the lower elements of its diagonal tiles
mirrored, 48 words. Since the subnormal rule of section 2 flushes every
result, a subnormal pivot cannot arise; the check still covers it.

For rows and columns at or beyond m the padding makes l zero off the
diagonal, so the columns of K at or beyond m are zero.

6.2 Reciprocal square root
--------------------------

For a pivot d with exponent field e and fraction f, let q = e mod 2 and
i = 32q + f[22:18]. A 64-entry table gives

  T[i] = ⌊512 / √w + 1/2⌋ − 256,  w = (2 − q)·(1 + (f[22:18] + 1/2) / 32),

and with K = (e − 127)/2 for odd e and (e − 128)/2 for even e, the seed y0 has
sign 0, exponent field 126 − K and fraction T[i]·2¹⁵. h0 is y0 with exponent
field 125 − K. Two Newton steps follow:

  t = fma(d, y0, +0);  u = fma(−t, y0, 1.0);  y1 = fma(h0, u, y0)
  h1 = fma(y1, 0.5, +0);  t = fma(d, y1, +0);  u = fma(−t, y1, 1.0);
  r = fma(h1, u, y1)

6.3 Issue order
---------------

The order of the 400 operations does not depend on the data, so the unit
issues them from a fixed program in list-scheduled order, one per cycle, as
soon as their operands are complete. The program, its register allocation and
its schedule are generated by the reference model's scheduler, which checks
that executing the program gives the same bits as section 6.1.

7. Latency
==========

Every lane port is registered on both sides. The following table gives the
stages of the operand read path, counted from the edge at which a bank
samples its port 1 address.

====  ==================================================  ===================================
Edge  Register                                            Place
====  ==================================================  ===================================
0     the SRAM samples the address                        bank
1     bank read register                                  at the bank's dout1 pins
2     crossbar register, after the 4:1 rotation select    band, in front of the lane
3     launch register, with destination and position      band, at the lane's pins
4     operand register                                    lane, at its pins
====  ==================================================  ===================================

Bank read to lane operand register therefore takes four cycles. The write
path uses the lane's result register (edge 0), a capture register at the
lane's pins (edge 1), a bank write register at the bank (edge 2) and the
SRAM's write at edge 3, which is within the four-cycle limit. Address stages
come before edge 0 and are outside the count. Port 0 clients (the packet
interface and the Cholesky unit) are outside the limit: a granted access is
registered in a client stage beside them, so a client write reaches the
SRAM at the end of the second cycle after its grant and read data returns in
the fifth. The grant looks at the lane results at the lane pins, one cycle
ahead of the bank write register, so that no path crosses the lane row
twice in one cycle. The SRAM drives dout1 after the
falling edge, so the bank read register sits at the pins.

8. Clock, reset and test
========================

8.1 Clock and reset
-------------------

The block has one clock, ``clk``, and two modes: ``func`` at 10 ns, with
``scan_en`` low, and ``shift`` at 40 ns, in which ``scan_en`` is timed from
its port to every scan flop and clock gate, since it switches between shift
and capture there. ``rst_n`` is asynchronous
and active low. A two-stage synchronizer in the top asserts the internal
reset at once and releases it on ``clk``. Every other register resets
synchronously. The packet interface takes the synchronizer output, every
other unit of the top takes a reset register that the synchronizer clears at
once and that releases one edge after it, and each lane receives the reset
through a register of the top of its own. The minimum reset length is 8
cycles with the clock running (interface document, section 3).

8.2 Scan
--------

Scan is full, with muxed-D scan flops swapped in after the floorplan and
chains stitched by placement. Each lane has four chains. The top threads each
lane chain and part of its own registers into one of sixteen chains, with a
lockup latch where a chain crosses a level.

8.3 Clock gating and operand isolation
--------------------------------------

Registers that hold their value for long stretches are clock gated, and
wide data that no register loads is held still, so that the workload meets
the power goals of section 8.4. Every clock gate is an instance of the clock-gate wrapper,
which holds one ``sky130_fd_sc_hd__sdlclkp`` cell with its test enable on
``scan_en``. A gate's enable is high in every cycle in which the reset of its
unit is asserted, so that the registers behind a closed gate are reset too.
Enables are driven by registers or by logic of registers, and they are timed
like any other path.

The lane's gates stand in two levels below the lane's clock pin. The
following table lists them.

=========================================  ==========  ==========================================
Gate                                       Below       Drives
=========================================  ==========  ==========================================
Ungated                                    clock pin   the lane's reset register, the command,
                                                       operand and slot valid registers at the
                                                       pins and the root gate's hold register
Root                                       clock pin   the lane's control and status registers
Command and operand input gates            clock pin   the command and operand data registers at
                                                       the pins, opened by their valid pins
Set gate, one per operand buffer set       clock pin   the word gates of that set
Tile gate, one per result tile             clock pin   the word gates of that tile
Word gates of the accumulator tiles        clock pin   one accumulator word each
Pipeline gate, one per column              clock pin   the column's multiply-add pipeline
Result output gate                         root        ``res_s_data``, ``res_s_addr``,
                                                       ``res_n_data``, ``res_n_addr``
Configuration gate                         root        CHECK and FLOOR
Descriptor gates                           root        the queued, running and finishing job's
                                                       descriptor registers
=========================================  ==========  ==========================================

Every reset term of a lane gate's enable comes from the lane's reset
register. The root gate is open while a command or operand beat is at the input
registers, a k step is issuing or ready to start, a column pipeline is busy,
results drain or a status pulse is out, and for three cycles after each
such cycle and after reset. The accumulator has no tile gate, since it is
written in every cycle of a k step.

The result output gate opens only for result beats, and the configuration
gate only on a configuration command.

The following table lists the top's gates. Each enable is also high while
the reset of its unit is asserted. The registers of the synchronizer, the
top's unit reset register, the lanes' reset registers, the rotation
counters, the read tags, the port 1 address stages and the head entry of the
packet input queue, which takes the first word that arrives after a quiet
stretch, run on the free clock.

=========================================  ======================================================
Gate                                       Opens in a cycle with
=========================================  ======================================================
Bank read register at ``dout1``, a bank    a read of that bank at the last SRAM edge
Crossbar and launch registers, a lane      a valid read tag of that lane at that stage
Capture registers, a lane and half         ``res_s_valid`` or ``res_n_valid`` of that lane
Bank write registers, a bank               a lane write or a client access of that bank
Read registers at ``dout0``, a bank        a client read of that bank at the SRAM edge
Ready bits                                 a step start, or a tile's last word written
Fetch engine, a lane                       a queued or running fetch of that lane
Packet input queue, entries 1 to 3         a word held in the queue
Packet output queue                        a word pushed or held
Lane command registers, a lane             a JOB for that lane or a lane configuration
Cholesky unit and its registers            its own enables, as in release 1.0
=========================================  ======================================================

Each level has an idle stretch, in which the enable of every clock gate of
that level is low. The following table gives the conditions, which must hold
in the idle cycle itself and must have held for the stated number of cycles
before it. The input gates of the lane open in the cycle in which their valid
pin is high, so that cycle is never idle.

=====  ======  ===================================================================
Level  Cycles  Conditions
=====  ======  ===================================================================
Lane   16      ``sts_busy`` low at the lane's output, ``cmd_valid``,
               ``opd_s_valid`` and ``opd_n_valid`` low at its input pins, and
               ``rst_n`` high
Top    64      no step running (a step runs from its accepted STEP_START to its
               step-end event), ``s_axis_tvalid`` and ``m_axis_tvalid`` low,
               and the block's reset not asserted
=====  ======  ===================================================================

The top's rule covers every clock gate of the top outside the lanes. In an
idle cycle of the top every lane is also idle by the lane's rule.

Operand isolation holds the lane's result outputs and the operands that the
top sends to each lane still between beats (interface document, sections
7.3 and 7.4). Inside the top, a bank read register at ``dout1`` loads only
after an edge at which its bank was read.

8.4 Power
---------

The following table gives the power goals. Each is the average over the
whole of the testbench's workload run, on the routed netlist with extracted
parasitics, at tt_025C_1v80 in mode ``func``. The block's figure counts each
lane at the power of its own workload run and each bank at its Liberty power
plus 5.0 mW.

=============================================  ================  =====================
Figure                                         Goal              Release 1.0 (L5, T6)
=============================================  ================  =====================
Lane, one instance                             at most 19.0 mW   21.54 mW
Block, four lanes and eight banks included     at most 205.0 mW  226.98 mW
Top's own cells (clock, sequential and         at most 45.0 mW   56.46 mW
combinational power, without lanes and banks)
=============================================  ================  =====================

8.5 Shares between the levels
-----------------------------

The limits that span both levels are shared out as the following table
gives. Each level is signed off against its share, and the project's flat
timing, clock and summed drop checks judge the whole.

===========================  ==============  ========  ==============
Figure                       Lane            Top       Whole block
===========================  ==============  ========  ==============
Static drop per rail         1%              2%        3%
Clock insertion at ss        at most 3.0 ns  the rest  at most 6.8 ns
Clock skew at ss             at most 0.3 ns  the rest  at most 0.8 ns
Lane port paths, in and out  7.0 ns          3.0 ns    10 ns
===========================  ==============  ========  ==============

The lane's insertion share allows for the set or tile gate that stands
above the word gates of most of the lane's registers. The top drives each lane's clock pin early by the lane's own
insertion from its timing view, so that lane and top registers see one edge.
A path through a lane port gives 3.0 ns to the top, which the lane's
constraints state as its input and output delays, counted from the mean
clock arrival at the lane's port registers. Every lane output leaves a
register, and every lane input enters one, except ``res_s_valid`` and
``res_n_valid``, which also feed the port 0 grant of the top (section 7)
within the same 3.0 ns output budget.

9. Floorplan
============

The die is a rectangle of 3,169.4 x 2,184.16 um (6.92 mm², 1.45:1), under
the 7 mm² slot. It is built from the lane's outline and the row heights
below. The lane's width is set so that four lanes, three 40 um channels and
two end corridors of 80 um fill the bank rows' width:
(3,150 − 2 x 80 − 3 x 40) / 4 = 717.5 um. Its height follows from its area at
60% utilization: the placed lane (24,497 cells, 352,320 um² of cells after
the scan swap) needs a core of 707.0 x 829.6 um, so the lane is
717.5 x 840.5 um. That outline is held, since the die is within 523 um² of
its area goal and the channels within 0.44 um of their limit. From release
1.4 the lane's cells after the scan swap take 351,824 um², 59.98% of its
core of 586,544 um² (run L15). The plan's
3,150 x 2,100 um die held a lane 700 um tall, which would have had to be
896 um wide. The south band was first 220 um
tall, but global routing of the clocked top could not finish in it (run T3),
since it holds most of the top's logic and every east-west bus, so it is
280 um. The die is a stack of five rows, listed here from south to north.

============  ===================================================================  ===========
Row           Content                                                              Height (um)
============  ===================================================================  ===========
South banks   B0 to B3, R0, 60 um apart, 40 um from the core edge                   416.5
South band    packet interface at the west end, sequencer, fetch, Cholesky          280
              unit, south crossbar half, bank and port registers
Lanes         L0 to L3, R0, plain channels of at most 40 um                         840.5
North band    north crossbar half, north bank and port registers                    120
North banks   B4 to B7, MX, 60 um apart, 40 um from the core edge                   416.5
============  ===================================================================  ===========

The table gives nominal heights. A 40 um strip of port 0 registers beyond
each bank row and a 10 um margin around the core add 100 um, and raising each
bank's top edge to the SRAM's 6.9 um routing grid and rounding to whole rows
of 2.72 um add the last 10.66 um of the die's 2,184.16 um.

R0 in the south row and MX in the north row turn each bank's port 1 edge
toward its band. The port 0 data pins face a 40 um strip at the core edge
that holds their registers. Only dout1, clk1, csb1 and addr1[1:0] face the
band; the port 1 address register sits in the gap east of each bank. All four
lanes share one orientation, so one abstract serves every position. The
streams and ``irq`` sit on the west edge beside the south band, and ``clk``,
``rst_n`` and the scan ports near the south-west corner.

The top has only met5 over a lane, so every south-north wire of the top runs
in the three channels or the two end corridors of about 80 um. The north band
receives the registered port 1 address and select of each north bank (10
wires each), the destination, position and valid of each lane's north operand
half (8 each), the port 0 request bus for loads, readback and the Cholesky
unit (32 data, 9 address, 4 bank selects, 1 write), the port 0 read data of
the north banks (32), and clock, reset, rotation and scan wires (about 10),
about 160 wires in all against about 310 usable tracks. The north banks'
port 0 read data returns through the west corridor. The port 0 request bus
leaves the client stage in the south band and crosses where placement puts
it.

The select of each north bank's write register, which takes one lane's
north capture word or the client word, has a region in the north band
300 um wide, from the gap west of the bank, through which the write wires
climb to the bank's strip, to 240 um over the bank. Only the cells that
serve one bank are held there, with the bank's owner register: a two-bit
register for each north bank that holds (c − k − 1) mod 4, the lane whose
result bank c + 4 takes, and counts down with k, so that its decode stays
in the region. Left free, part of the select sat in the south band beside
the client stage, and the selected bits crossed the lane row twice (run
record of the north bank writes).

10. Diagonal floor
==================

Each lane applies the floor of section 2.2 and of the interface document's
section 8 in its writeback path. The top carries the floor packet to the
lanes and has no logic of its own for the floor.

10.1 Lane logic
---------------

The following table lists the lane logic that serves the floor.

=========================  ====================================================
Item                       Behaviour
=========================  ====================================================
Command data register      holds all 32 bits of ``cmd_data``
FLOOR register             written by command code 9, with a subnormal held as
                           zero (section 2.2), and reset to 0xFF800000
Floor flag of a job        negate AND diagonal of the descriptor, carried with
                           the job to its drain like the diagonal flag
Diagonal comparisons       the four diagonal result words of column 0, each
                           compared with FLOOR and the flag registered
Replace                    between the column select and the result output
                           registers, by the flag of the beat's element
=========================  ====================================================

Negate is set in phase 7 alone (section 4.1), so negate and diagonal
together mark exactly the jobs whose column 0 tile is a diagonal tile of the
final P. At N = 6, M = 2 and ``COLUMNS`` = 2 these are the six jobs that
start the rows of phase 7, out of its twelve. The top's JOB descriptor
therefore needs no field for the floor, and bits [31:16] stay reserved.

The clamp finds the diagonal elements from the beat itself. In the beat
formed from the registered slot p, with x = 0 in the first four beats of a
tile and 1 in the last four, the south half carries element (2x, p) and the
north half (2x + 1, p). The following table gives the beats that hold a
diagonal element.

=====  =====  ======================
x      p      Diagonal half
=====  =====  ======================
0      0      south, element (0, 0)
0      1      north, element (1, 1)
1      2      south, element (2, 2)
1      3      north, element (3, 3)
=====  =====  ======================

At most one half of a beat is diagonal. The diagonal elements (r, r) of
column 0's tile are result words 0, 5, 10 and 15 of the column, which are
written before the drain starts and hold through it, and FLOOR changes only
between steps. Each is compared with FLOOR beside the column select, and
the comparison is registered as a flag. In a diagonal beat of column 0 the
half of element (r, r) takes FLOOR when flag r is set. x and p come from the
same beat, and the clamp acts only while column 0 drains. The flag of the
cycle before a beat is that of the beat's element, which two assertions of
the lane check on every beat that takes a flag. No pipeline stage is added
to the results, so the latencies of section 7, the cycle budget of section 5
and the beat timing of the interface document hold with the floor. Placed
behind the column select, the comparison took the result path of the
release 1.0 lane layout from +0.68 ns to −5.5 ns of setup at ss, while the
registered flags left it where it was (run record of the ECO, runs E1 to
E7).

CHECK and FLOOR stand behind the configuration gate of section 8.3 and are
reset by the lane's reset register, whose reset holds that gate open. Their
flops and the floor's flags are scan flops on the lane's four chains, like
every other lane register.

10.2 Top
--------

The packet interface passes the whole payload word of a LANE_CONFIG packet
to every lane's ``cmd_data`` with code 8 plus the register, and the
sequencer drives JOB bits [31:16] as zero. The lane registers
``cmd_data[31:16]`` like the other bits, so the top's paths to these pins
are held to the top's 3.0 ns share of section 8.5 at every lane, the far
lane L3 included, and the lane's sign-off configuration lists no unread
input.

10.3 ECO method
---------------

Release 1.0 added the floor as an ECO that placed new cells in the
signed-off layouts of both levels. From release 1.5 on, a change of the top
is made by metal alone, on the spare cells that the base holds (``make
LEVEL=kcp_top eco``, in ``eco/eco.mk``). The stage starts from the top's
signed-off routed database, applies the RTL change in ``eco/*.patch`` to a
copy of the sources and synthesizes that copy with the frozen flow's
script; its netlist is the one against which the ECO layout is proved. No
cell is added, removed, moved or resized, fill, taps and ties included, and
only metal and via layers change. The following table gives the steps.

======================  ==========================  ===================================================
Step                    Script                      Result
======================  ==========================  ===================================================
Plan                    ``eco/cone_plan.py``        new registers, changed endpoints and cut points,
                                                    with the cones that carry the new logic down to
                                                    nets that the layout already has
Cone on spares          ``eco/spare_plan.py cone``  the copied gates as one module, synthesized again
                                                    onto the masters of the free spares
Assignment              ``eco/spare_plan.py``       a free spare of its function for each patch cell
                        ``assign``                  and a spare flop for each new register, and the
                                                    pin moves
Stubs                   ``eco/splice_def.py trim``  the signed-off wiring of each net that loses pins,
                                                    cut back to the pins that stay
Routing session         ``eco/spare_route.tcl``     the pin moves, and the changed nets routed on met1
                                                    to met3 with every net on met4 or met5 held
Splice and checks       ``eco/splice_def.py``,      the routed nets in the signed-off DEF, the route
                        ``eco/spare_final.tcl``     checks and the ECO database
Patch paths             ``eco/patch_paths.tcl``     setup at ss and hold at ff through the spares on
                                                    the extracted layout
======================  ==========================  ===================================================

A cut point is a layout net that reaches changed endpoints alone and that
one net of the patched synthesis can replace for all of them, as the solver
proves for each. That net then takes the cut point's loads, and the
endpoints keep their own cones. For the overrun flag, the four response
entries' bit 14 (``u_packet.u_output.entry_data[k][14]``) share one such
point, the data word that every entry takes.

The cone is timed from its inputs to its outputs at 2.0 ns at ss. Where it
needs more cells of a kind than the base has free, some of them are written
out in other free kinds (an ``xnor2`` as a ``nand2`` and an ``o21ai``, for
example). A patch cell takes a spare of its function, whatever the spare's
drive (``inv_2`` and ``inv_4`` both serve an inverter), and the spare keeps
its master. A new register takes a spare flop on its own clock: on the free
clock for a register on it, and behind a copy of its clock gate for a gated
one, or else on the free clock with a spare ``mux2`` in front of D, selected
by the gate's enable. The flop's clock, scan data, scan enable and chain
output stay as they are. The assignment lowers the sum of the patch nets'
half-perimeters, each weighted by the depth of the longest path of cells
through it, and takes each branch of a layout net from the nearest net of
the same structure, such as a buffered copy of a register output. Where the
router finds no way into a pin of a spare, that spare is left out and the
assignment and routing run again.

A changed net keeps its signed-off wiring. The router adds the branches to
its new pins on met1 to met3; a changed net whose wire reaches met4 or met5
is held whole, and its new pins join it by tap nets that end on its met1 to
met3 wire. Nets on met1 to met3 alone may be moved aside by the router, and
the splice takes every net whose wiring changed. A changed net that is left
with violations after two routes gets met4, and the stage's report names
each net whose met4, via4 or met5 shapes changed, with the reason. A gate
pin over its antenna ratio takes a free spare diode within 60 um by metal.
The following table gives the limits of the metal-only ECO.

====================================  ===========================================
Limit                                 Value at the top
====================================  ===========================================
Die outline and pins                  unchanged, in shape, edge and order
Cells added, removed, moved, resized  none, fill, taps and ties included
Layers that change                    metal and via layers alone; met4, via4 and
                                      met5 as signed off
Targets                               those of the start database, none relaxed
====================================  ===========================================

The sign-off command's frozen check judges these limits on the ECO layout
against its start, in the ECO top's own sign-off configuration. The stage's
spare check holds its record to them: each patch cell on a free spare of its
function, pin moves on spares and endpoints alone, no changed cell in its
count, and a reason for each net with other met4, via4 or met5 shapes.

11. Spare cells
===============

From release 1.5 both levels hold clusters of spare cells in their base
layers, so that a later fix can be made in the metal layers alone. Each
cluster stands at a point of a regular grid over the logic. It is placed on
legal sites after global placement and fixed there before the scan chains
are stitched, so that repair and detailed placement legalize every other
cell around it. The insertion writes a record of every spare, its cell,
place and orientation, which the spare report of section 11.5 compares with
the routed layout.

11.1 Clusters
-------------

A full cluster holds the cells that past and coming fixes needed: the
comparisons, the 32-bit select and the registered flags of release 1.0's
diagonal floor ECO, the control gates of release 1.2's step-end fix and,
for the overrun flag that comes next, an 8-bit comparison (eight xnor2 and
a reduction of nand2, nor2, a21oi and o21ai), a few gates and two flops.
inv_4 and buf_4 drive a rerouted long net, dlygate4sd3_1 pads hold on a new
short path and diode_2 protects a rerouted net from antenna charge. A small
cluster holds a flop and the gates that most fixes need. The lane's small
cluster also holds an xnor2, since both of the lane's fixes so far
compared values. The following table gives the mixes, as the levels'
settings list them.

==============  ===============  =====  =====  ======  =====
Kind            Cell             Full,  Full,  Small,  Small,
                                 lane   top    lane    top
==============  ===============  =====  =====  ======  =====
flop            sdfxtp_1         1      1      1       1
inv             inv_4, inv_2     1      2      1       1
buf             buf_4            1      1
nand2           nand2_1          1      3      1       1
nor2            nor2_1           1      3      1       1
xnor2           xnor2_1          1      1      1
a21oi           a21oi_1          1      2
o21ai           o21ai_1          1      2
mux2            mux2_1           1      1
delay           dlygate4sd3_1    1      1
diode           diode_2          1      1
tie             conb_1           1      1      1       1
==============  ===============  =====  =====  ======  =====

The top's full clusters hold three nand2 and three nor2 and two each of
a21oi, o21ai and inverters, because the overrun change of section 12 maps
onto 60 to 80 such cells. With one cell of each kind, its twelve full
clusters spread the change over 1.4 mm and missed setup at ss by 12 to
15 ns (run record of the metal-only ECO).

The full cluster's first inverter is inv_4, any other inv_2. Every
input of a spare and the D input of the spare flop are held at the LO
output of the cluster's own conb_1, and every output but the flop's Q is
left open. The tie cell stands between the two kinds that follow the flop,
with one site free on each side, since conb_1 breaks the kit's npc.2 rule
beside several cells.

A fix finds the spares by name, as the following table gives. The names
are fixed from release 1.5 on.

=====================  =====================================================
Object                 Name
=====================  =====================================================
Spare                  ``spare_<cluster>_<kind>``, with the kinds above
                       (``spare_s012_nand2``, ``spare_s012_flop``); a
                       second or third cell of one kind ends in x2 or x3
                       (``spare_s003_nand2x2``)
Tie net                ``spare_<cluster>_tie_lo``
Cluster                region letter and three digits, numbered from the
                       south-west, row by row
Region letters         ``l`` lane core; top: ``s`` south band, ``n`` north
                       band, ``e`` edge strips, ``c`` end corridors and bank
                       row ends, ``g`` gaps between banks
=====================  =====================================================

11.2 Places
-----------

Every logic cell of a level lies within 100 um of a spare flop, measured
between cell centres. A grid point gets a cluster where placed logic lies
within 100 um of it, and every point of the top's strips, corridors, bank
row ends and gaps gets one, since repair puts its repeaters there only
after the spares are placed. A point that falls into a region of other
logic moves to the nearest free site outside it. The strip, gap and band
edge regions beside the banks hold the banks' own registers, whose cells
fill 12% of them or less (trial T17d). They are open to spares, and a spare
inside one joins it. Every other region is closed to them, the north write select regions
among them. No spare stands in a channel, over a macro or over a lane.

The lane has one grid, 6 x 6 points over its core of 707.0 x 829.6 um. Its
points lie 117.8 um apart across and 138.3 um apart upward, so no cell is
over half the diagonal, 90.8 um, from a point. Full and small clusters
alternate on it.

The top's grids follow its rows, and the following table lists them. Each
place is split evenly into the rows and columns given, with a point at the
middle of each part.

====================================  =========  =====  ==========================
Place                                 Points     Mix    Farthest cell, by geometry
====================================  =========  =====  ==========================
South band, west of the first         2 x 6      full   97 um
channel, over the packet interface
South band, east of it                2 x 18     small  96 um
North band, below the write select    1 x 19     small  97 um
regions, and above them               1 x 19
Edge strips, south and north          1 x 17     small  95 um
                                      each
End corridors of the lane row         6 x 1      small  81 um
                                      each
Ends of the bank rows                 3 x 1      small  91 um
                                      each
Gaps between banks                    3 x 1      small  76 um
                                      each
====================================  =========  =====  ==========================

The north band needs two rows, since the write select regions cover 77 of
its 124 um in four spans of 300 um. A single row below them would leave the
bank read registers at the band's north edge 98 um from the point straight
beneath them and over 100 um from every other point.

11.3 Clock and scan
-------------------

The spare flop takes its D from the tie, its scan enable from
``scan_en`` and its scan input and output from the chain. Since the chains
are stitched after the spares are placed, every spare flop is a member of a
chain like any other scan flop: the lane's four chains hold its 36 spare
flops and the top's sixteen its own. The floorplan check counts the spare
flops as chain members and scan enables, and the scan shift check shifts
through them.

The spare flop's clock pin takes the clock net of the register nearest to
it at insertion, free or gated, so that the tree builder takes the flop as
one more sink of that register's leaf. In the top that leaf is the gate
copy or tap tree that serves the register. A flop with no register within
300 um, in a corridor, takes the free clock. On the free clock every spare
flop got a branch of its own: the lane's clock power rose by 1.07 mW to
18.93 mW of the 19.0 mW goal, and the top's by 4.7 mW, which took the block
to 205.06 mW, over its 205.0 mW goal (runs L17a and T17a). A gated leaf
is open in shift, so the chains shift through every spare flop. A fix that
needs another clock for a spare flop moves its clock pin to a leaf within
reach, which is a metal change too.

The clock tree report counts the spare flops among the sinks: the lane has
8,902 register clock pins, 36 more than release 1.4. Every spare but the
flops is held from repair from its insertion on. The flops are held once
the tree is built, since the tree builder must connect their clock pins.
The top's antenna repair may buffer a spare flop's scan input, and leaves
the flop itself as it is.

11.4 Amount
-----------

The reach sets the number of clusters, since every cluster holds a flop.
The following table gives the amount of each level from the spare report,
on the signed-off lane (run L17) and top (run T18). The share counts the
spare cells without their ties against the level's other placed logic
cells.

=======  ========  ===========  ====  ===========  ========  =====
Level    Clusters  Full, small  Ties  Spare cells  Logic     Share
=======  ========  ===========  ====  ===========  ========  =====
Lane     36        18, 18       36    288          27,590    1.04%
Top      162       12, 150      162   816          36,838    2.22%
=======  ========  ===========  ====  ===========  ========  =====

The lane's share is that of a usual spare budget, about 1%. The top's is
higher because its logic lies in thin bands, strips, corridors and gaps
between the macros, where the reach needs a point every 130 to 185 um along
each of them. With four cells a cluster, the top's small clusters alone
make up 1.6% of its logic. The full clusters over the packet interface add
the rest, since that area holds the registers that the host reads and
writes, where the block's late fixes have come. The spares take 0.7% of the lane's cell area. Their inputs never
change, so they draw little power beyond the clock pins of the flops on the
leaves that they share.

11.5 Spare report
-----------------

``make LEVEL=kcp_lane spare-report`` (or ``kcp_top``) reads the routed
layout, the insertion record and the level's last whole sign-off run, and
writes ``reports/spares.rpt``: the count by kind and by region, the logic
cell farthest from a spare flop, the placed density of the rows with and
without the spares, and the workload power of the spares and of the clock
cells that drive spare flops alone. It fails where a logic cell lies over
100 um from a spare flop, where a spare's cell, place, orientation or
connections differ from insertion, where a cell stands within a site of a
spare tie, or where the sign-off run is missing, partial or made on another
layout. ``make own-checks`` runs it on both levels.
``make check`` runs the same report without the power (``spare-check``),
since its layouts have no sign-off run, and the report then says that the
power was not read.

The following table gives the report's figures for the base of release 1.5
(runs L17 and T18). The density counts every placed cell but fill, taps
and the tree included, against the rows of the core, so it is not the
outline check's utilization of section 9.

==========================================  ==============  ==============
Figure                                      Lane            Top
==========================================  ==============  ==============
Farthest logic cell from a spare flop       90.9 um         98.6 um
Placed density of the rows, with spares     67.04%          22.74%
Placed density of the rows, without spares  66.60%          22.35%
Workload power of the spares                0.034 mW        0.303 mW
==========================================  ==============  ==============

12. Overrun flag ECO
====================

The OVERRUN flag of the interface specification, section 5.1, is made as a
metal-only ECO of the top by the method of section 10.3, on the base top of
release 1.5, whose RTL, constraints and scripts stay as they are. The change
to the RTL is the patch ``eco/overrun.patch``, which make applies to a copy
of the sources in ``build/eco/src``. The lane does not change. Release 1.5
set the flag at the edge of its events, through the base's irq comparison;
release 1.6 finds it one cycle later from registers alone (section 12.1).

12.1 Logic
----------

The patch adds four registers to the packet interface and keeps every other
register's name and meaning. The following table lists them.

=======================  ==========================================================
Register                 Content
=======================  ==========================================================
count_low_q[1:0]         the event count's bits [1:0] before the last edge
error_flags[6]           OVERRUN, set and cleared as the other flags
status_snapshot[25]      error_flags[6] or the overrun found, as a STATUS header is
                         decoded, shown in bit [14]
=======================  ==========================================================

In the cycle after an edge, bit 0 of the count differs from its copy after
one event, and bit 1 alone after two. OVERRUN is found when one or two
events left the count equal to the handled number (``irq_q`` low), or two
left it one above (the count equal to the handled number plus one). Every
input of this logic is a register output, which arrives 0.9 to 1.2 ns after
the clock at ss, where the packet event decode arrives 6.4 ns after it with
0.48 ns to spare on the ``irq_q`` path (arrival table in the run record of
the metal-only ECO, section 6.1). The copies have no reset, since the
internal reset lasts two edges or more and holds the count at 0 over the
second.

12.2 Stage
----------

The stage of section 10.3 runs with the following additions for timing.

- The base layout's arrival, slew, slack and load at ss of every net that the
  cone may tap, the required time of each pin that it drives and the clock
  arrival of every spare flop come from the final layout and its extracted
  parasitics (``eco/base_timing.tcl``).
- The cone is synthesized on constraints from those times, scaled by 0.15
  for the wires that synthesis cannot see, with new registers' outputs
  counted 3.0 ns after the clock.
- A changed pin whose new logic is its old net ANDed or ORed with a term of
  a few inputs keeps the old net and takes the term behind it, proved by
  the solver on the base's logic: STATUS bit 14's data net ``_01639_`` keeps
  its one gate to ``_20603_``.
- The mapping is fitted to the spares within 290 um of the patch's pins.
  New registers take the free-clock spare flops, of which only
  ``spare_s009_flop`` lies within 430 um; the others stand 430 to 540 um away.
- The assignment estimates setup at ss, slew and load from the kit's
  tables, with 0.25 fF a micron of route, and places each cell by forces,
  then annealing, then moves and swaps, from eight seeds side by side, of
  which the best stands. Nets over 150 um, or over their slew or load,
  get a buf_4, or a pair of inverters where a new register drives them or
  no buf_4 is left.
- Where the final route keeps violations at taken spares, those spares are
  left out and the assignment and route run again, twice at most.

12.3 Result
-----------

The following table gives the stage's result on the base of release 1.5 in
the release call of release 1.6 (run TE3) against the limits of section
10.3. The release call of release 1.7 rebuilt the same layout byte for byte
and signed it off with the same figures and items (run TE4). Slack through the patch is the flow's, on its extraction of the ECO
layout; the whole top's is sign-off's.

=================================  ===============================================
Item                               Run TE3
=================================  ===============================================
Cells added, removed, resized,     0, fill, taps and ties included
moved
Spares taken                       92 in 13 clusters: 22 nand2, 12 buf_4, 11
                                   inv_2, 10 nor2, 10 o21ai, 9 inv_4, 9 xnor2, 5
                                   a21oi and 4 flops, 16 of them repeaters; and
                                   3 spare diodes for antennas
Nets rerouted                      132 with new pins, 687 moved aside on met1 to
                                   met3
met4, via4 and met5                met4 changed at two via3 positions (nets
                                   _01576_ and _01639_); via4 and met5 unchanged
Router violations                  0; 3 nets over their antenna ratio
Setup at ss                        +0.269 ns through the patch; +0.206 ns for the
                                   whole top
Hold at ff                         +0.584 ns through the patch; +0.066 ns for the
                                   whole top
Slew and load at ss                4 pins over the slew limit (worst
                                   spare_s003_xnor2/Y, 2.658 ns) and 2 outputs
                                   over their load limit (worst 76.96 fF against
                                   40.29 fF)
Equivalence                        proved against the patched synthesis and the
                                   patched RTL
Overrun bench on the ECO netlist   passes both runs at gate level, and fails on
                                   the base netlist
=================================  ===============================================

Timing now meets at both corners. The ECO top still does not sign off
(SIGNOFF OPEN, with its misses in ``signoff/pending``) on three items:

- Antenna: the wire of 552 um to the free-clock flop of cluster g001 breaks
  the met2 ratio at its D pin (1,576 against 400), since that cluster holds
  no diode; the patch net to the buf_4 of cluster s000 and one base net that
  the router moved aside exceed the met3 ratio by 5% and 6%, each with a
  diode.
- Slew and load: two xnor2 of drive 1 (clusters s003 and s010) drive routed
  wires of 317 and 184 um to their loads in clusters s001 and s011 with no
  repeater (77 and 50 fF), and all 12 buf_4 within reach are taken.
- met4: the tap on ``_01576_`` takes met4 after two routes on met1 to met3
  left violations, and ``_01639_``, whose signed-off wire used met4, is
  routed again whole on met1 to met3.

It stays listed with this run as its best and these causes (runs EM10 to
EM15 and TE3 in the run records of the metal-only ECO and of release 1.6,
and TE4 in that of release 1.7).
No cell is added to the layout while it is called metal-only.
