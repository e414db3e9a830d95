.. ---------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. ---------------------------------------------------------------------------

================================
Azores-KCP integration notes
================================

Azores-KCP is delivered as one hard block, ``kcp_top``, that holds four
placed copies of the hardened lane ``kcp_lane`` and eight SRAM banks. These
notes state what the SoC must provide at the block's boundary.

1. Clock
========

``clk`` enters at the south-west corner of the block. It is the only clock.
The block's own tree reaches every register and SRAM clock pin; the
specification caps insertion delay at 6.8 ns and skew at 0.8 ns over both
levels.

The input and output delays of the streams are budgets counted from the mean
clock arrival at the block's port registers, not from the ``clk`` pin. The
SoC must therefore clock the sensor DMA and the CPU's DMA so that their
stream registers see the same edge as the block's port registers, within the
skew that the SoC's tree allows. If the DMA clocks arrive at the pin's time
instead, the output paths lose the block's insertion delay and the 5.0 ns
output budget does not hold. The following table gives the mean clock
arrival at the port registers that sign-off measured on the routed block
(run T5), with the skew across those registers at ss.

==============  ==================  ==================
Corner          Mean arrival        Port register skew
==============  ==================  ==================
ss_100C_1v60    6.45 ns             0.37 ns
tt_025C_1v80    3.55 ns
ff_n40C_1v95    2.32 ns
==============  ==================  ==================

2. Ports and budgets
====================

The following table gives the port budgets that the block is signed off
against, in functional mode at 10 ns.

==================================  ==============  ==============
Ports                               Input delay     Output delay
==================================  ==============  ==============
s_axis_tdata, tvalid, tlast         0 to 4.0 ns
s_axis_tready                                       0 to 4.0 ns
m_axis_tready                       0 to 5.0 ns
m_axis_tdata, tvalid, tlast, irq                    0 to 5.0 ns
==================================  ==============  ==============

Every stream port is registered inside the block, and no path runs from an
input port to an output port. ``scan_en``, ``scan_in`` and ``scan_out`` are
timed in shift mode at 40 ns.

3. Reset and start-up
=====================

``rst_n`` may be asserted at any time and must stay low for at least 8 clock
cycles with the clock running. After it rises, the first packet that the
host sends must be a NOP (one word with TLAST), since the block discards input
up to the first TLAST after reset. The host then loads F, P, Q, H and R with
zero padding and starts steps; see the interface document.

4. Power
========

The block is fed at met5 supply pins on its west and east edges. The
specification's static drop limit of 3% per rail is shared as 1% inside a
lane and 2% in the top (specification, section 8).
