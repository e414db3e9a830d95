.. ---------------------------------------------------------------------------
.. interface.rst : ports, packets, registers and lane interface
.. ---------------------------------------------------------------------------

=======================
Azores-KCP interface
=======================

Azores-KCP is programmed over two 32-bit AXI4-Stream ports. The host sends
command packets on the input stream (``s_axis_*``) and receives readback and
status responses on the output stream (``m_axis_*``). One level-sensitive
interrupt (``irq``) reports step ends and errors. Everything here is seen at
the ports of ``kcp_top`` or at the ports of a ``kcp_lane`` instance, and is
stated fully enough to verify from.

Each lane clamps the diagonal of the updated covariance to a floor that the
host writes with a lane configuration packet (section 8). Release 1.5 adds
the OVERRUN error flag to the top as an ECO, which release 1.6 sets one
cycle later from registered counts (section 5.1).

1. Top-level ports
==================

The following table lists the ports of ``kcp_top``. All signals are
synchronous to the rising edge of ``clk`` except ``rst_n``.

=================  =====  =====  ===============================================
Port               Dir    Width  Description
=================  =====  =====  ===============================================
clk                in     1      clock, 100 MHz in functional mode
rst_n              in     1      asynchronous reset, active low
s_axis_tdata       in     32     command stream data
s_axis_tvalid      in     1      command stream valid
s_axis_tlast       in     1      last word of a command packet
s_axis_tready      out    1      command stream ready
m_axis_tdata       out    32     response stream data
m_axis_tvalid      out    1      response stream valid
m_axis_tlast       out    1      last word of a response packet
m_axis_tready      in     1      response stream ready
irq                out    1      interrupt, active high level
scan_en            in     1      scan shift enable and clock-gate test enable
scan_in            in     16     scan chain inputs
scan_out           out    16     scan chain outputs
=================  =====  =====  ===============================================

A word is transferred on a stream in a cycle where both valid and ready are
high at the rising edge. ``s_axis_tready`` and ``m_axis_tvalid`` are low
whenever ``rst_n`` is low, from the moment it falls (section 3).
``scan_en`` must be held low in functional mode.

2. Packets
==========

2.1 Format
----------

A command packet is a header word followed by its payload words. TLAST marks
the last word. Bits 31 to 28 of the header give the packet class. The
following table lists the classes.

=====  ===========  ================  ==========  ========================================
Class  Name         Payload words     Response    Stalled while a step runs
=====  ===========  ================  ==========  ========================================
0x0    NOP          0                 none        no
0x1    REG_WRITE    1                 none        no
0x2    TILE_LOAD    16                none        only for matrix P
0x3    STEP_START   0                 none        yes
0x4    READBACK     0                 17 words    yes
0x5    STATUS       0                 3 words     no
0x6    IRQ_CLEAR    0                 none        no
0x7    LANE_CONFIG  1                 none        yes
0x8+   reserved     (any)             none        (discarded, error CLASS)
=====  ===========  ================  ==========  ========================================

The header fields of each class are given in the following table. Bits not
listed must be zero. A nonzero unlisted bit is not checked and has no effect.

===========  ========================================================================
Class        Header fields
===========  ========================================================================
REG_WRITE    [7:0] register address (section 4)
TILE_LOAD    [26:24] matrix code, [10:8] tile row i, [2:0] tile column j
STEP_START   [12:8] state count n (1 to 24), [3:0] measurement count m (1 to 8)
READBACK     [26:24] matrix code (P only), [10:8] tile row i, [2:0] tile column j
IRQ_CLEAR    [7:0] number of the last event handled (section 5)
LANE_CONFIG  [2:0] lane configuration register (section 7.5)
===========  ========================================================================

2.2 Matrices and tiles
----------------------

Matrices are held as 4x4 tiles. Tile (i, j) of a matrix holds elements
4i to 4i+3 of its rows and 4j to 4j+3 of its columns. The payload of a
TILE_LOAD and the data of a READBACK response are the 16 elements of one
tile in row-major order: element (r, c) of the tile is word 4r + c, counted
from 0 after the header. Every element is an IEEE 754 binary32 word.
Symmetric matrices are loaded and read as their upper tiles (i <= j) only;
the lower tiles are taken as the transposes of their upper partners.

The following table gives the matrix codes and the tiles each accepts.

====  ======  =====================  ===========================================
Code  Matrix  Tiles accepted         Notes
====  ======  =====================  ===========================================
0     F       i, j in 0..5           state transition, full
1     Q       i <= j, both in 0..5   process noise, symmetric
2     H       i in 0..1, j in 0..5   measurement matrix, m x n, full
3     R       i <= j, both in 0..1   measurement noise, symmetric
4     P       i <= j, both in 0..5   covariance, symmetric
====  ======  =====================  ===========================================

Any other code, or a tile outside these ranges, is a field error (section 5).
READBACK accepts code 4 only. For a step with n states and m measurements,
only tiles below ceil(n/4) and ceil(m/4) are used. The host must load zeros
into the padding of the last tile row and column of F, P, Q and H, so that
the padding of every result stays zero. The padding of R reaches only the
padding of S, which the Cholesky unit replaces, so it may hold any finite
value; a non-finite value there sets NONFINITE when the lanes' check is on.

The floor makes one exception. After a step with a floor above zero, the
padding diagonal elements of P hold the floor (section 8.3). They reach no
other result, because the padding of F is zero and a finite floor times zero
is zero, so a host may read them back and load them again with the rest of P.

2.3 Buffers and the current P
-----------------------------

F, Q, H and R each have two buffers. A TILE_LOAD of one of them always
writes the buffer that the next step will use, never the one in use. At a
STEP_START, each of the four matrices that received at least one TILE_LOAD
since the previous STEP_START (or since reset) changes to its newly loaded
buffer; a matrix that received none keeps its buffer. A reload must therefore
send every tile that the next step uses. After reset no matrix has been
loaded, and the first step uses buffer 0 of any matrix that was not loaded.

P has two copies. One is the current P, which a step reads and which
TILE_LOAD and READBACK of P address. A step writes its predicted and updated
covariance into the other copy; when the step ends without a pivot error
that copy becomes the current P. After a pivot error the current P is
unchanged. After reset copy 0 is current. A step writes only the tiles below
⌈n/4⌉; the other tiles of the new current P are undefined.

2.4 Responses
-------------

A response is a header word followed by data, with TLAST on the last word.
Its header is the request's header word, unchanged. Responses leave in the
order of their requests.

- READBACK: the header, then the 16 elements of tile (i, j) of the current
  P, row-major (17 words).
- STATUS: the header, the status word and the cycle word (3 words), as in the
  following table.

======  =======  ===============================================================
Word    Bits     Content
======  =======  ===============================================================
status  [31:24]  event count
status  [23:16]  last event number handled (from IRQ_CLEAR)
status  [14]     error flag 6, OVERRUN (section 5), 0 in the frozen design
status  [13:8]   error flags 5 to 0 (section 5)
status  [2]      copy of P that is current (0 or 1)
status  [1]      a step is running
status  [0]      irq
cycles  [15:0]   cycles of the last step that ended, E − A + 1, where A is
                 the edge that accepted its STEP_START header and E the edge
                 that raised irq at its end, saturating at 65,535
======  =======  ===============================================================

Bits [15] and [7:3] of the status word and bits [31:16] of the cycle word
read 0.

The interface handles one packet at a time. While a response cannot be
delivered because ``m_axis_tready`` is low, the interface accepts no further
input word (``s_axis_tready`` stays low) until the response's last word has
been transferred. A STATUS response reports every field as it is held in
the cycle in which its header is decoded, and OVERRUN as section 5.1 gives.
An event, flag or count that the edge at the end of that cycle records
shows in a later STATUS only.

2.5 Acceptance and stalls
-------------------------

``s_axis_tready`` is a register output. A word is decoded in the cycle that
follows the edge that accepts it, or later while earlier words still wait in
the four-word input queue, or later in the three cases below, in which the
word at the head of the queue waits, and every word behind it with it.

- A TILE_LOAD of P holds the decoder for one cycle after its header is
  decoded, also when no step runs, so the words behind it are decoded a
  cycle later. While a step runs, it holds the decoder until the step has
  ended, and no word is accepted behind its header in that time.
- A TILE_LOAD payload word is decoded no earlier than the cycle in which
  the write of the load word decoded before it, of the same packet or of an
  earlier one, is granted. A load word's write waits for a cycle in which
  its bank takes no lane result and the Cholesky unit does not use port 0,
  which occurs only while a step runs. That wait is at most 80 cycles: a
  lane writes one bank in at most 4 cycles of a job's result beats and
  starts its beats at most once in 64 cycles, and the Cholesky unit uses
  port 0 for at most 48 cycles in that time.
- A LANE_CONFIG payload word is decoded at least five cycles after the
  payload word of the previous LANE_CONFIG packet, the spacing of a lane's
  commands (section 7.2). Of two LANE_CONFIG packets sent back to back, the
  second payload word is thus decoded one cycle later than the rule gives.

Such a wait carries over to the words behind, cycle for cycle, until
edges at which no word is accepted (``s_axis_tvalid`` or ``s_axis_tready``
low) absorb it, so P tiles sent back to back fall one more cycle behind
with each tile. No other word waits at the head of the queue: every other
word is decoded in the cycle that the rule gives.

The interface may accept a header before it can act on it. A packet class
marked as stalled in section 2.1 (TILE_LOAD of P, STEP_START, READBACK and
LANE_CONFIG) waits while a step runs: its header is accepted, and
``s_axis_tready`` then stays low until the step has ended, after which the
command is carried out. A header of these classes with a packet error (a
READBACK with a bad field, a TILE_LOAD of P or a LANE_CONFIG header with
TLAST, a STEP_START with a bad n or m) has its error recorded in the cycle
in which it is decoded, also while a step runs, and the input waits for it
no longer than that cycle. The headers of STEP_START, READBACK, STATUS and
LANE_CONFIG, and of a TILE_LOAD of P that arrives while a step runs, hold
``s_axis_tready`` low from their acceptance until they release the input
(a STEP_START launched, the last word of a READBACK or STATUS response
transferred, a LANE_CONFIG or TILE_LOAD of P ready for its payload), so no
word queues behind them. Input words also wait behind a response that is
held by ``m_axis_tready``. No word is lost or reordered by a stall.

A STEP_START takes effect two cycles after its header is accepted if no step
runs, once every earlier load word has been written and at least five cycles
after the last lane configuration. The step ends once the last result word
of every job that the lanes were given has been written and every lane and
the Cholesky unit are idle, with or without a pivot error. Its step-end event
falls three cycles after the cycle in which that last word is written, or
later while a unit is still busy (specification, section 4.4). At the edge
that ends the event's cycle the event count advances, the running bit of
STATUS falls, the PIVOT flag is set after a pivot error, the cycle word is
taken and ``irq`` rises. A stalled command is carried out from the next
cycle.

3. Reset
========

``rst_n`` is asynchronous and active low. A two-stage synchronizer asserts the
internal reset as soon as ``rst_n`` falls and releases it on the second
rising edge of ``clk`` after ``rst_n`` rises. ``s_axis_tready`` and
``m_axis_tvalid`` are their registers ANDed with the synchronizer output, so
they fall in the cycle in which ``rst_n`` falls: no word is accepted or
offered at an edge that samples the block in reset, including a beat that is
in flight when ``rst_n`` falls.

``rst_n`` must be held low for at least 8 rising edges of ``clk``, with the
clock running. This covers the synchronizer (2), the reset register of the
top's units and the lanes' reset registers, which load together (1), each
lane's own reset register (1), the clock-gate latch (1) and one clearing
edge (1), which is 6 edges, and 2 edges of margin. A shorter pulse leaves the
state undefined.

Reset returns every register to its reset value: no step runs, the event
count, the handled event number and the error flags are zero, the cycle word
of STATUS reads 0 until the first step after reset ends, copy 0 of P is
current, every matrix is marked as not loaded, buffer 0 of each is selected,
CHECK is zero, FLOOR is 0xFF800000, which clamps nothing, and
``irq`` is low. The SRAM contents are kept but are undefined from the host's
point of view, except that a step started after reset reads only what the
host has loaded since.
A response that was being sent when reset fell is abandoned.

After reset the interface discards every input word up to and including the
first word with TLAST set, without recording an error. This drops the rest of
a packet that the host's DMA was sending when reset fell. The host must send
a NOP packet (one word with TLAST set) as its first packet after reset, so
that no real command is lost when reset fell between packets.
``s_axis_tready`` rises no earlier than the third edge after ``rst_n`` rises.

Reset keeps no lane configuration. After every reset the host must send
CHECK and FLOOR again before the first STEP_START that needs them. A lane
configuration packet that was in flight when
``rst_n`` fell is lost, whether or not it had reached the lanes, because the
lanes' reset outlasts every command in flight (section 6).

4. Registers
============

REG_WRITE writes the payload word to one register. The following table lists
the register map. Other addresses are field errors.

=======  ======  ==========  =====================================================
Address  Name    Access      Description
=======  ======  ==========  =====================================================
0x00     ERROR   write 1     bits [6:0]: a 1 clears that error flag (section 5),
                             and bits [31:7] are ignored
=======  ======  ==========  =====================================================

In the frozen design of release 1.5 the ERROR register clears bits [5:0]
only, and bit 6 is ignored like bits [31:7].

A REG_WRITE takes effect at the edge that ends the cycle in which its
payload word is decoded. A LONG error found on that word is an event of the
same cycle. The error flags, event count and handled event number are read
through the STATUS response.

5. Errors, events and interrupt
===============================

The following table lists the error flags. A flag is set when its error is
found and stays set until cleared through the ERROR register or by reset. A
flag that is set in the cycle of a write that clears it stays set.

===  =========  ============================================================================
Bit  Flag       Set when
===  =========  ============================================================================
0    PIVOT      at the end of a step in which a Cholesky pivot was not a positive, finite,
                normal number (2.5)
1    NONFINITE  a lane computed an infinite or NaN result element while its check was
                enabled, tested before any floor is applied (7.5)
2    CLASS      a header had a reserved class
3    FIELD      a header or register address held a field out of range
4    SHORT      TLAST came before the last word of a packet
5    LONG       the last word of a packet came without TLAST
6    OVERRUN    the event count reached or passed the last event number handled, so that
                256 or more events are unhandled (5.1), in the ECO build only
===  =========  ============================================================================

Each step end and each packet error (flags 2 to 5) is an event. A cycle
holds at most one step end and one packet error, so it holds 0, 1 or 2
events. The event count is an 8-bit counter that advances by the number of
events in each cycle, wrapping from 255 to 0. ``irq`` is high whenever the
event count differs from the last event number handled, which reset sets to
0 and IRQ_CLEAR sets to its header's bits [7:0]. A host clears the interrupt
by sending the event count it has read and handled. An event that arrives
after that count was read leaves ``irq`` high. When 256 events are
unhandled the counts are equal again and ``irq`` falls. The OVERRUN flag
records this (section 5.1).

After a pivot error no further job is given to the lanes, the jobs that
they hold run to their end, and the step then ends as section 2.5 states. The
current P is unchanged (2.3). Until the end, STATUS shows the step running
and the flags as they were before the error, and a stalled command waits. A
host therefore learns of the error from ``irq`` and the PIVOT flag, and the
step has ended when it does.

A NONFINITE result does not stop the step. After a pivot error the lanes
finish their jobs on undefined S⁻¹ data, so NONFINITE is undefined from the
error until the host clears it. This includes the report of a step that was
started behind the failing one without a clear in between.

Packet errors are handled as follows.

- CLASS: the header and every word up to and including the next word with
  TLAST are discarded. The header may itself carry TLAST.
- FIELD: as for CLASS. A REG_WRITE to an unknown address discards its payload.
  A STEP_START with n outside 1 to 24 or m outside 1 to 8 starts no step.
- SHORT: a packet that ends early has no effect, except a TILE_LOAD, whose
  payload words up to and including the one with TLAST are written to their
  elements; the other elements of that tile keep their contents. A TILE_LOAD
  header with TLAST writes nothing and does not mark its matrix as loaded.
- LONG: the command takes effect when its last word is accepted, and the
  following words up to and including the next word with TLAST are discarded.
  For a class without payload, LONG is recorded when the header is decoded,
  so a STATUS without TLAST reports the flags from before its own error.

5.1 Overrun
-----------

OVERRUN (flag 6) is part of the top that the metal-only ECO builds on the
frozen design of release 1.5. That frozen design, the base layout of the
ECO, keeps the logic of release 1.4 and lacks the flag: there status bit 14
reads 0 and bit 6 of an ERROR write has no effect, so a host that lets 256
events go unhandled is never told, and it must not let this happen. The rest
of section 5 holds for both.

Each rising edge of ``clk`` records the events of the cycle that it ends
(0, 1 or 2) in the event count and the IRQ_CLEAR of that cycle in the last
event number handled, as section 5 states. Let c and h be the event count
and the last event number handled after that edge, and d the number of
events that it recorded. In the cycle that follows, OVERRUN is found when
either of the following holds:

- d >= 1 and c = h: the count has reached the handled number
- d = 2 and c = (h + 1) mod 256: the count has passed it

and the edge at the end of that cycle sets OVERRUN. The first case leaves
256 events unhandled and ``irq`` low; the second leaves 257. In terms of
the count c0 before the events, OVERRUN is found when h = (c0 + 1) mod 256
and d >= 1, or h = (c0 + 2) mod 256 and d = 2, with h the number after the
cycle's IRQ_CLEAR. OVERRUN is not an event. It does not advance the event
count, and the event count, ``irq`` and every other flag behave as in
release 1.4. OVERRUN is cleared by an ERROR write with bit 6 set and by
reset.

OVERRUN is set one edge after the counts that it reports. A STATUS response
therefore reports it as set from the cycle in which it is found: its status
bit 14 is the flag as held, or 1 if OVERRUN is found in the cycle in which
the STATUS header is decoded. A STATUS therefore shows the flag with the
counts that set it, unless an ERROR write has cleared it since.

The following table gives the outcome at the limit. u is the number of
unhandled events that the counts show before the events, (c0 − h) mod 256,
with h the number after the cycle's IRQ_CLEAR.

====================================  ===  ===  ===========  =====================
Case                                  u    d    OVERRUN      After the events
====================================  ===  ===  ===========  =====================
255th unhandled event                 254  1    not set      u = 255, ``irq`` high
256th unhandled event                 255  1    set          u = 0, ``irq`` low
257th unhandled event                 0    1    as it was    u = 1, ``irq`` high
Two events, 253 unhandled             253  2    not set      u = 255
Two events, 254 unhandled             254  2    set          u = 0
Two events, 255 unhandled             255  2    set          u = 1
====================================  ===  ===  ===========  =====================

Set means found in the cycle after the events and set at the edge that ends
that cycle. In the last row the count passes h to leave 257 events
unhandled. After the 256th event OVERRUN stays set until it is cleared.
Cleared with the events still unhandled, it is set again when the count next
reaches or passes h, 256 events after it last did.

The following table gives the outcome of the cases that meet at the flag. The
cycle of the events is the cycle whose edge records them, and the next cycle
is the one in which OVERRUN is found.

======================================================  ==================================================
Case                                                    Outcome
======================================================  ==================================================
IRQ_CLEAR in the cycle of the events                    h is the IRQ_CLEAR's number, as for ``irq``, so
                                                        an IRQ_CLEAR with the event count held in that
                                                        cycle leaves d events unhandled and does not set
                                                        OVERRUN
IRQ_CLEAR without TLAST                                 its LONG event falls in the cycle of the
                                                        IRQ_CLEAR and is compared with the new h
IRQ_CLEAR with a number that the count has not reached  the counts show 256 − ((h − c) mod 256) unhandled
                                                        events, and OVERRUN is set by the event that
                                                        brings the count to h or past it
IRQ_CLEAR or events in the next cycle                   do not change the finding, which rests on the
                                                        counts at the start of that cycle; they are
                                                        judged for their own cycle
ERROR write with bit 6 in the cycle of the events       clears the flag as held; OVERRUN is still found
                                                        in the next cycle and set at its end
ERROR write with bit 6 in the next cycle                OVERRUN is set at the end of that cycle, as any
                                                        flag found in the cycle of its clear is; flags
                                                        0 to 5 that the same events set one edge earlier
                                                        are cleared by the write
ERROR write with bit 6 in any other cycle               OVERRUN is cleared
ERROR write whose payload word lacks TLAST              its LONG event falls in the cycle of the write
ERROR write of 0xFFFFFFC0                               clears OVERRUN alone and leaves flags 0 to 5 as
                                                        they are
STATUS decoded in the cycle of the events               reports the counts before the events, and OVERRUN
                                                        as held or as found for the events of the cycle
                                                        before
STATUS decoded in the next cycle                        reports the counts after the events and OVERRUN
                                                        set
Reset                                                   clears OVERRUN with the other flags (section 3);
                                                        events of a cycle in which the internal reset is
                                                        asserted, or followed by such a cycle, set no
                                                        OVERRUN
======================================================  ==================================================

OVERRUN raises no interrupt of its own. With exactly 256 events unhandled
``irq`` is low, so a host that waits for ``irq`` learns of the overrun from
the next event or from a STATUS read. The hardware cannot tell a handled
number ahead of the count from many unhandled events, so a host must only
send an event count that it has read.

6. Meeting cases
================

Requests that can meet on one address or resource have the following
outcomes.

==============================================  =======================================================
Case                                            Outcome
==============================================  =======================================================
TILE_LOAD of F, Q, H or R while a step runs     proceeds at once into the next buffer; the running
                                                step's results are unchanged
TILE_LOAD of P while a step runs                waits for the step's end, then writes the current P,
                                                which a pivot error leaves unchanged
READBACK while a step runs                      waits for the step's end, then reads the current P,
                                                which a pivot error leaves unchanged
STEP_START while a step runs                    waits for the running step's end, then starts
LANE_CONFIG while a step runs                   waits for the step's end; every tile of a step sees one
                                                configuration
REG_WRITE, STATUS, IRQ_CLEAR, NOP during a      proceed at once
step
TILE_LOAD and STEP_START order                  packet order decides: a tile loaded before a
                                                STEP_START is used by that step
A load word and a lane result on one bank in    the lane result is written first; the load word waits
one cycle                                       (``s_axis_tready`` may fall); load order is kept
Two loads of one tile before a step             the later words overwrite the earlier
IRQ_CLEAR in the cycle of a new event           the event counts; ``irq`` stays high if the count has
                                                moved past the handled number
Response held by ``m_axis_tready``              later input words wait (``s_axis_tready`` low) until
                                                the response's last word is transferred
Gaps in ``s_axis_tvalid``                       allowed anywhere in a packet; no effect on the outcome
``rst_n`` falling during a beat                 the beat is not transferred on either stream; after
                                                reset, words up to the first TLAST are discarded
LANE_CONFIG of CHECK and of FLOOR               the order is free, because each writes its own
                                                register
FLOOR packet while a step runs                  waits for the step's end, so the running step keeps
                                                the floor it started with, and the new floor applies
                                                from the next STEP_START
FLOOR packet behind a waiting STEP_START        the STEP_START starts first and runs with the old
                                                floor, the floor packet waits for that step's end,
                                                and the new floor applies from the STEP_START after it
FLOOR packet, then STEP_START, no step running  the step starts at least five cycles after the lane
                                                configuration (2.5) and runs with the new floor
Two FLOOR packets before a step                 the later one is used
Reset between a FLOOR packet and the next step  FLOOR is 0xFF800000, so that step clamps nothing unless
                                                the host sends the floor again
Reset while a step runs                         no step runs after reset, and the next step runs with
                                                FLOOR at 0xFF800000 unless the host sends it again
Reset in any cycle of a floor write, from the   the lanes' reset wins, and FLOOR is 0xFF800000 after
payload's acceptance to the write of FLOOR      reset whether or not the write was done
==============================================  =======================================================

7. Lane interface
=================

Each ``kcp_lane`` instance holds ``COLUMNS`` FP32 multiply-add columns and
computes tile jobs given by the tile sequencer. ``COLUMNS`` is a parameter
of the lane, 1 to 3, with a default of 2 that the top does not override.
The tile sequencer holds a constant of its own for the tiles of a job, which
must equal the lane's default, so both are set together. Its ports are
registered on both sides: the lane samples every input in a register at its
pins and drives every output from a register.

7.1 Ports
---------

The following table lists the lane ports. C stands for ``COLUMNS``.

================  =====  =====  ======  =============================================
Port              Dir    Width  Edge    Description
================  =====  =====  ======  =============================================
clk               in     1      south   clock
rst_n             in     1      south   synchronous reset, active low
cmd_valid         in     1      south   command valid
cmd_ready         out    1      south   command accepted when high with cmd_valid
cmd_code          in     4      south   command code (7.2)
cmd_data          in     32     south   command data
sts_busy          out    1      south   a job is queued, computing or writing back
sts_done          out    1      south   one-cycle pulse: a job's last result left
sts_free          out    1      south   one-cycle pulse: an operand buffer was freed
sts_error         out    1      south   one-cycle pulse: a non-finite result was computed
opd_s_valid       in     1      south   operand beat valid, south half
opd_s_last        in     1      south   last beat of a k step's operands
opd_s_dest        in     3      south   destination tile (7.3)
opd_s_pos         in     4      south   element position, 4r + c
opd_s_data        in     32     south   operand element
opd_n_valid       in     1      north   operand beat valid, north half
opd_n_dest        in     3      north   destination tile
opd_n_pos         in     4      north   element position
opd_n_data        in     32     north   operand element
res_s_valid       out    1      south   result beat valid, south bank
res_s_last        out    1      south   last beat of a result tile
res_s_addr        out    9      south   bank word address of the beat
res_s_data        out    32     south   result element for the south bank
res_n_valid       out    1      north   result beat valid, north bank
res_n_addr        out    9      north   bank word address of the beat
res_n_data        out    32     north   result element for the north bank
slot              in     2      south   bank pair that the next result beat will reach
scan_en           in     1      south   scan shift enable
scan_in           in     4      south   scan chain inputs
scan_out          out    4      south   scan chain outputs
================  =====  =====  ======  =============================================

``rst_n`` of a lane is sampled by a register at the pin. It must be low at
8 or more rising edges of ``clk``, as the block's reset (section 3), of which
the lane needs two: the first that samples it low loads the register, and
the second clears the lane. From the second edge at which ``rst_n`` is low,
``cmd_ready``, ``sts_*``, ``res_s_valid``, ``res_n_valid`` and ``res_s_last``
are low, and a job held or in flight is dropped. ``res_*_addr`` and
``res_*_data`` have no reset value. After ``rst_n`` rises, ``cmd_ready`` is
high from the second edge at which ``rst_n`` is high, and a command can be
sent at the edge after it, the third.

7.2 Commands
------------

``cmd_valid`` is high for one cycle per command, and the lane takes every
command that reaches its input register. ``cmd_code`` and ``cmd_data`` are
ignored while ``cmd_valid`` is low. ``cmd_ready`` is low from the second
edge after the lane takes a JOB until the queued job starts its first k step.
The top sends a command only while the ``cmd_ready`` value that it has
captured is high, and at least five cycles after its previous command to
the same lane. The following table lists the codes.

======  ============  ==============================================================
Code    Name          Effect
======  ============  ==============================================================
0       NOP           none
1       JOB           queues the job that ``cmd_data`` describes
2 - 7   free          accepted, no effect
8 - 15  CONFIG        writes ``cmd_data`` to lane configuration register (code - 8)
======  ============  ==============================================================

The lane holds the job it is computing and one queued job. A configuration
command is only sent while no job is held, between steps.

The lane registers all 32 bits of ``cmd_data``. Code 8 writes CHECK and
code 9 writes FLOOR, and codes 10 to 15 have no effect.

The following table gives the fields of a JOB descriptor.

=======  =========  ==================================================================
Bits     Field      Meaning
=======  =========  ==================================================================
[7:0]    out_slot   tile slot of column 0's result; column c writes slot out_slot + c
[10:8]   ksteps     number of k steps, 1 to 6
[12:11]  columns    number of columns used, minus one (0 to C - 1)
[13]     init       the first k step brings an initial tile for each column used
[14]     negate     every product is negated
[15]     diagonal   column 0's result is a diagonal tile of a symmetric matrix
[31:16]  reserved   zero
=======  =========  ==================================================================

The top drives the reserved bits as zero, and the lane ignores them. The
lane applies the floor to a job whose negate and diagonal bits are both set
(section 8.3), so the descriptor needs no field of its own for the floor.

7.3 Operands
------------

Each k step of a job needs one shared tile X and one tile Y for each column
used, and in the first k step of a job with ``init`` also one initial tile I
for each column used. The top sends them as operand beats, each carrying one
element with its destination tile and position. The south and north halves
carry one element each per cycle and are always valid together. The
following table gives the destination codes.

======  ===================================
Dest    Tile
======  ===================================
0       X, the shared left operand
1 to C  Y of column dest - 1
4 to    I of column dest - 4
C + 3
======  ===================================

Beats of one k step may come in any order and with gaps. ``opd_s_last``
is high on the last beat of a k step, after every element of its tiles has
been sent. The lane has two operand buffers and loads them alternately, one
k step each, starting with buffer 0 after reset. ``sts_free`` pulses once
when the lane has issued the last multiply-add of a k step, since its buffer
can then be loaded again. The top must not send beats for more than two k
steps ahead of the k step being computed. The lane loads its buffers
independently of commands, so a job's operand beats may come before, with
or after its JOB command, within that rule. ``opd_s_dest``, ``opd_s_pos``,
``opd_s_last``, ``opd_n_dest`` and ``opd_n_pos`` are ignored while their
valid is low.

``opd_s_data`` and ``opd_n_data`` of a lane change only at an edge after
which that lane's ``opd_s_valid`` and ``opd_n_valid`` are high, and hold
their value between beats. The rule does not hold at the edges while the
block's reset is asserted and at the first edge after it ends, since every
clock gate is open in reset.

7.4 Computation and results
---------------------------

For a job with K k steps, each column c computes its 16 result elements as

  acc(r, col) = I(r, col) if ``init`` is set, else +0;
  for k = 0 .. K-1, for t = 0 .. 3:
  acc(r, col) = fma(s * X_k(r, t), Y_k,c(t, col), acc(r, col))

where s is -1 with ``negate`` and +1 otherwise, and fma rounds once as stated
in the specification's numerics section. A negated operand has its sign bit
inverted. Within a k step the lane issues the 64 multiply-adds of a column in
the order t = 0 .. 3, and within each t the elements in the order 4r + col,
one a cycle, so a k step issues in 64 cycles. The next k step, of the same
job or of the queued one, starts in the cycle after the last issue once its
operands are in.

When every element of a job is complete, the lane writes each used column's
tile as eight result beats, columns in order. A beat carries two elements of
one tile column: in the cycle where the registered ``slot`` value is p, the
beat carries elements (2x, p) on the south half and (2x + 1, p) on the north
half, with ``res_*_addr`` = 2 * tile_slot + x, where x is 0 for the first four
beats of the tile and 1 for the last four. ``slot`` advances by one, modulo
4, every cycle, so the eight beats of a tile cover its 16 elements.
``res_s_last`` is high on the eighth beat. The beats of one job follow each
other without gaps. For a diagonal tile, element (r, col) with r > col takes
the value of element (col, r).

The result beat formed from the ``slot`` value sampled at edge e is driven at
the lane's result outputs after edge e + 1. ``sts_error`` is high in the
cycle in which its beat is at the result outputs, and ``sts_done`` is high in
the cycle after the one in which the job's last beat is at the result
outputs. ``res_s_data`` and
``res_s_addr`` change only at an edge after which ``res_s_valid`` is high,
and ``res_n_data`` and ``res_n_addr`` only at an edge after which
``res_n_valid`` is high. Between beats they hold their last value. The rule
does not hold at the edges while the lane's reset is asserted and at the
first edge after it ends, since every clock gate is open in reset.

The elements (r, r) of column 0's tile of a job with negate and diagonal set
pass through the floor of section 8 on their way to ``res_s_data`` or
``res_n_data``. The floor changes no other element, and no beat's timing,
address or valid.

7.5 Configuration registers
---------------------------

The following table lists the lane configuration registers. Registers 2 to
7 are free, and a write to a free register has no effect. No register can be
read back.

========  =======  ==========  ====================================================
Register  Name     Reset       Description
========  =======  ==========  ====================================================
0         CHECK    0           bit 0: pulse ``sts_error`` for each result beat in
                               which an element, as the beat carries it and before
                               any floor, is infinite or NaN; the lower elements of
                               a diagonal tile are tested as mirrored
1         FLOOR    0xFF800000  the diagonal floor, an IEEE 754 binary32 word
                               (section 8)
========  =======  ==========  ====================================================

A LANE_CONFIG packet writes its payload word to the register that its header
names, in all four lanes, through their command ports.

8. Diagonal floor
=================

Each lane compares the diagonal elements of a step's final P with the value
held in its FLOOR register, and writes the floor in place of any element
below it. The floor adds no port or packet class, and it changes the timing
of no beat or response.

8.1 Floor packet and register
-----------------------------

The floor is written by a LANE_CONFIG packet that names lane configuration
register 1. The following table gives the packet and the lane command that
carries it to each of the four lanes.

==================  ==============================================================
Item                Value
==================  ==============================================================
Header              0x70000001, which is class 0x7 with bits [2:0] = 1
Payload             one word, the floor as an IEEE 754 binary32 word
Lane command code   9 (8 + register 1)
Lane command data   ``cmd_data[31:0]``, the payload word unchanged
==================  ==============================================================

FLOOR holds 32 bits and resets to 0xFF800000 (−infinity). A subnormal payload
is held as zero of the same sign, by the numerics rule for inputs (the
specification's numerics section). Clamping is enabled only while FLOOR holds
a finite number with sign bit 0, which is +0 or a positive normal number.
With any other value nothing is clamped, and every result is bit for bit the
one that the computation of section 7.4 gives before the floor. The
following table gives the held value and its effect for every payload.

=========================  ==================  ================================
Payload                    Held as             Clamping
=========================  ==================  ================================
0x00000000                 +0                  enabled, floor +0
0x00000001 to 0x007FFFFF   +0                  enabled, floor +0
0x00800000 to 0x7F7FFFFF   the payload         enabled, floor above zero
0x7F800000                 +infinity           none
0x7F800001 to 0x7FFFFFFF   the payload, NaN    none
0x80000000 to 0x807FFFFF   −0                  none
0x80800000 to 0xFF7FFFFF   the payload         none
0xFF800000                 −infinity           none (reset value)
0xFF800001 to 0xFFFFFFFF   the payload, NaN    none
=========================  ==================  ================================

A host turns the floor off by writing any value that does not clamp, such as
0xFF800000.

8.2 Point of effect
-------------------

A floor takes effect from the first step whose STEP_START follows its packet
in the input stream. It applies to every tile of that step and of later steps
until FLOOR is written again or reset. A LANE_CONFIG packet waits while a step runs
(section 2.5), so a floor packet that arrives during a step leaves that
step's results unchanged. Where a STEP_START already waits for the running
step to end, that step starts first and runs with the old floor, and the new
floor applies from the step after it. Section 6 gives these outcomes and the
outcomes of a reset.

8.3 Clamped results
-------------------

The lane applies the floor to a job only when its descriptor has both negate
(bit 14) and diagonal (bit 15) set, and then only to the four elements
(r, r) of column 0's tile. The top sets negate in phase 7 alone (the
specification, section 4.1), so these jobs are exactly those that compute
the diagonal tiles (i, i) of the step's final P, one for each of the
N = ⌈n/4⌉ tile rows. The following results are never clamped:

- the current P as loaded by TILE_LOAD, which a step only reads
- P', whose diagonal tiles (phase 2) carry diagonal without negate
- S, whose diagonal tiles (phase 4) carry diagonal without negate
- A, U, S⁻¹ and K
- the tiles of columns 1 and above of a phase 7 job
- every element (r, c) with r ≠ c, including the lower elements of a
  diagonal tile, which take the value of element (c, r)

Every step has an update, because a STEP_START needs m from 1 to 8, so a
predict-only step does not exist. A STEP_START with m = 0 is a FIELD error
and starts no step (section 5), and nothing is computed or clamped.

The padding diagonal elements (p, p), with n <= p < 4N, lie in the last
diagonal tile and are clamped like the others. With the zero padding of
section 2.2 they hold the floor after a step with a floor above zero, and
stay +0 with a floor of +0. After a pivot error the current P is unchanged
(section 2.3), so no clamped element is seen.

8.4 Comparison
--------------

For a clamped element x, as computed, and an enabled floor F, the lane
writes F in place of x exactly when x is not NaN and x < F in IEEE 754
order, where −0 equals +0. A negative element is one with sign bit 1 and a
nonzero magnitude. The word written is the held floor, bit for bit. The
following table gives the outcome for each kind of element.

========================  ==============  ================  ==================
Element x                 Floor +0        Floor above zero  Floor that does
                                                            not clamp
========================  ==============  ================  ==================
NaN                       kept            kept              kept
+infinity                 kept            kept              kept
positive, not below F     kept            kept              kept
positive, below F         cannot occur    F                 kept
+0                        kept            F                 kept
−0                        kept as −0      F                 kept
negative, finite          +0              F                 kept
−infinity                 +0              F                 kept
========================  ==============  ================  ==================

A floor of +0 therefore does not guarantee sign bit 0 on the diagonal. Lane
results are never subnormal, since every multiply-add flushes them.

8.5 Status
----------

A clamp sets no error flag and raises no event, interrupt or status bit, and
nothing counts it. The CHECK test reads each element before the floor
(section 7.5), so a −infinity diagonal that the floor replaces still pulses
``sts_error`` and sets NONFINITE while CHECK is on. An infinite or NaN element
that is kept is flagged like any other. The floor adds no cycle to the result
beats, ``sts_done``, the step's end or the cycles word of STATUS.
