# ------------------------------------------------------------------------------
# extract.tcl: parasitics of a routed level at each corner
# ------------------------------------------------------------------------------
# ss takes the kit's maximum rules, ff its minimum and tt its nominal ones.
# Every SPEF file is written beside the routed DEF as NAME_CORNER.spef.
#
# This runs in OpenROAD on the routed DEF, with the extractor and settings of
# sign-off's own extraction, so that the views and the routed timing of the
# flow see the parasitics that sign-off times. The router's own extractor gave
# the lane 11% more capacitance at ss and views up to 0.10 ns apart, and none
# of its options closed the gap (run record of the lane view parasitics).

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
    read_lef $lef
}
read_def $::env(IN)

# Via resistance
# The extractor takes it from the cut layers of the technology LEF, and a cut
# without one would pass as a short.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} {
        continue
    }
    set below [$layer getLowerLayer]
    if {$below ne "NULL" && [$below getType] eq "ROUTING" && [$layer getResistance] <= 0.0} {
        error "extract: via layer [$layer getName] has no resistance in $::env(TECH_LEF)"
    }
}

# Corners
define_process_corner -ext_model_index 0 X
set rules [dict create ss $::env(RCX_MAX) ff $::env(RCX_MIN) tt $::env(RCX_NOM)]
dict for {corner file} $rules {
    extract_parasitics -ext_model_file $file
    write_spef [file rootname $::env(IN)]_$corner.spef
}
