# ------------------------------------------------------------------------------
# settings.tcl: lane settings shared by several stages
# ------------------------------------------------------------------------------

# Layers
# The lane routes on met1 to met4, since the top's met5 straps run over it.
set_routing_layers -signal met1-met4 -clock met3-met4

# Padding
# Some cells break the kit's npc.2 spacing rule where they abut: conb_1 beside
# several others, and and2_0 or a21boi_0 beside o21ai_0 (five markers in the
# first routed lane). Each keeps one site free on both sides.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0 \
    sky130_fd_sc_hd__a21boi_0 sky130_fd_sc_hd__o21ai_0} -left 1 -right 1

# Spare cells
# Each mix lists its kinds by function and cell, the flop first. Every logic
# cell must lie within spare_reach um of a spare flop, and a 6 x 6 grid over
# the core leaves at most 91 um. Full and small clusters alternate on it. The
# lane's small cluster also holds an xnor2, since its fixes so far were
# comparisons.
set spare_mixes {
    full  {flop sdfxtp_1 inv inv_4 buf buf_4 nand2 nand2_1 nor2 nor2_1 xnor2 xnor2_1
           a21oi a21oi_1 o21ai o21ai_1 mux2 mux2_1 delay dlygate4sd3_1 diode diode_2}
    small {flop sdfxtp_1 inv inv_2 nand2 nand2_1 nor2 nor2_1 xnor2 xnor2_1}
}
set spare_reach 100.0
set spare_open_regions {}
# Region letter, place, rows, columns, mixes in turn, and whether a point
# needs logic within reach
set spare_grids {
    l core 6 6 {full small} logic
}
