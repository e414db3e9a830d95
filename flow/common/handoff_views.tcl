# ------------------------------------------------------------------------------
# handoff_views.tcl: timing view of a routed level at one corner
# ------------------------------------------------------------------------------
# One corner a session: with several loaded, the fast view would take the slow
# corner's clock to output and hide hold misses at the level above. The
# constraints come without set_driving_cell, which would fold the driver of
# the clock port into every arc of the view.

source flow/common/handoff_load.tcl

load_handoff

set level [current_design]
write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $::env(LIB_OUT)
