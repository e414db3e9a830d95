# ------------------------------------------------------------------------------
# kcp_lane_shift.sdc: lane clock in scan shift mode
# ------------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# scan_en is left free, so that its own paths to the scan flops' SCE pins and
# the clock gates' TE pins are timed against its port budget. Shift and
# capture paths are then both timed at the shift period.
