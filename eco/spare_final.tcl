# ------------------------------------------------------------------------------
# spare_final.tcl: checks and database of the metal-only ECO
# ------------------------------------------------------------------------------

source flow/common/load.tcl
set ::clock_tree_built 1
read_views
read_def $::env(IN)
read_constraints
set level [string range $::env(LEVEL) 4 end]
source flow/$level/settings.tcl

set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# The router's checker and the antenna check run on the whole spliced layout.
# A signal net with two or more pins and no wire counts as unrouted.

set antennas [check_antennas -report_file $reports/eco_antennas.rpt]

file delete $reports/eco_final_route_drc.rpt
detailed_route -check_only -output_drc $reports/eco_final_route_drc.rpt
set drc [open $reports/eco_final_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

# Placed cells as the 2% rule counts them: all but fill, taps and blocks
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__fill_* $master] && ![string match sky130_fd_sc_hd__tap* $master]
        && ![[$inst getMaster] isBlock]} {
        incr placed
    }
}

set report [open $reports/eco_route_check.rpt w]
puts $report [format "%-36s %8d" "placed cells at the start" $placed]
puts $report [format "%-36s %8d" "limit, 2% of placed cells" [expr {int(0.02 * $placed)}]]
puts $report [format "%-36s %8d" "router violations" $violations]
puts $report [format "%-36s %8d" "antenna violations" $antennas]
puts $report [format "%-36s %8d" "unrouted nets" [llength $unrouted]]
foreach name [lrange $unrouted 0 19] {
    puts $report "    unrouted $name"
}
close $report

save_stage
write_verilog [file rootname $::env(OUT)].v
