# ------------------------------------------------------------------------------
# settings.tcl: top settings shared by several stages
# ------------------------------------------------------------------------------

# Layers
# Signals may use met5 outside the lanes; the clock keeps to met3 and above.
set_routing_layers -signal met1-met5 -clock met3-met5

# Padding
# Some cells break the kit's npc.2 spacing rule where they abut: conb_1 beside
# several others, and and2_0 beside o21ai_0, o21ai_1 or buf_1 (seven markers
# in the first routed top). Each keeps one site free on both sides, as in the
# lane.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0 \
    sky130_fd_sc_hd__a21boi_0 sky130_fd_sc_hd__o21ai_0} -left 1 -right 1

# Spare cells
# Each mix lists its kinds by function and cell, the flop first; a second or
# third cell of one function takes a name ending in x2 or x3. Every logic
# cell must lie within spare_reach um of a spare flop. Full clusters stand in
# the south band west of the first channel, over the packet interface, and
# small ones everywhere else. A full cluster holds three nand2 and three nor2,
# two each of a21oi, o21ai and inverters, since a change of the interface's
# registers maps onto some 60 to 80 such cells (an 8-bit comparison with its
# set and clear), which twelve clusters of one cell each could not hold
# within reach of its pins. The strip, gap and band edge regions of the
# banks, whose cells fill 12% of them or less (run T17d), stay open to
# spares. Every other region is closed to them.
set spare_mixes {
    full  {flop sdfxtp_1 inv inv_4 buf buf_4 nand2 nand2_1 nor2 nor2_1 xnor2 xnor2_1
           a21oi a21oi_1 o21ai o21ai_1 mux2 mux2_1 delay dlygate4sd3_1 diode diode_2
           invx2 inv_2 nand2x2 nand2_1 nand2x3 nand2_1 nor2x2 nor2_1 nor2x3 nor2_1
           a21oix2 a21oi_1 o21aix2 o21ai_1}
    small {flop sdfxtp_1 inv inv_2 nand2 nand2_1 nor2 nor2_1}
}
set spare_reach 100.0
set spare_open_regions {edge_strip_* east_gap_* band_edge_*}
# Region letter, place, rows, columns, mixes in turn, and whether a point
# needs logic within reach. Repair puts repeaters in the corridors, gaps and
# strips after the spares are placed, so every point there gets a cluster.
set spare_grids {
    s south_west 2  6 full  logic
    s south_east 2 18 small logic
    n north_low  1 19 small logic
    n north_high 1 19 small logic
    e strips     1 17 small always
    c corridors  6  1 small always
    c bank_ends  3  1 small always
    g gaps       3  1 small always
}
