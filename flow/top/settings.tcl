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
