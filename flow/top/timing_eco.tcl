# ------------------------------------------------------------------------------
# timing_eco.tcl: timing and electrical repair on the routed top
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/clock_report.tcl
source flow/top/clock_levels.tcl
source flow/top/legalize.tcl
source flow/common/late_nets.tcl
source tools/route_hooks.tcl
set ::clock_tree_built 1
load_stage
source flow/top/settings.tcl
source flow/top/eco_rounds.tcl

set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
# Global routes read up to 0.5 ns worse than the extracted wires on the long
# south-north nets and better on some local ones, so the last misses are found
# and repaired on the routed wires, with each corner's own extraction.

set scratch [file rootname $::env(OUT)]

# The sign-off extraction read one path of a trial 61 ps slower than the
# flow's, so a round repairs up to a reserve of 0.10 ns of setup.
set setup_reserve 0.10

proc misses {} {
    expr {[worst_slack -max -scene ss] < $::setup_reserve || [worst_slack -min -scene ff] < 0.0
          || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}
}

read_extraction $scratch
set summary [open $reports/5_3_timing_eco.rpt w]
puts $summary [timing_line routed]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
    > $reports/5_3_timing_eco_paths_before.rpt
report_check_types -violators -max_slew -max_capacitance >> $reports/5_3_timing_eco_paths_before.rpt

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------
# Hold repair puts small cells in front of bank inputs, and their new wires
# can break the slew limit, so a round ends with electrical repair and the
# next round starts from the new extraction.

proc route_changed {block before reports} {
    set touched [llength [changed_nets $block $before]]
    # Every signal wire is routed anew on its guide. Rerouting only the
    # changed nets left shorts on met5 over the lane row that ten minutes of
    # the router could not clear, while a whole route closes in minutes.
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_with_antennas $reports/5_3_route_drc.rpt $reports/5_3_antennas.rpt
    return $touched
}

# Hold is repaired only where it fails. With any margin of zero or more the
# router's repair also pads endpoints that meet hold narrowly, for coupling
# and variation: on a routed top that met hold by 0.106 ns at ff it added
# 255 buffers, whose rerouting ran ten minutes a round through the crowded
# south band without converging. The constraints' 50 ps hold uncertainty
# stays the margin.
set hold_margin -0.001

# The slew and load limits keep the global route's margin of a fifth.
set electrical_margin 20

# Each whole route moves slack by a few tenths of a ns either way, so the
# stage keeps the best round. A round that meets setup at ss and hold at ff
# beats one that misses either, since the electrical ECO that follows
# repairs slew and load misses but not timing: in run T14e the routed
# layout, 0.167 ns short with no slew miss, was kept over rounds with 0.18
# to 0.25 ns to spare and one to nine slew or load misses. Rounds that miss
# are ranked by the worse of the two slacks. Among rounds that meet both,
# fewer electrical misses come first, then the better setup slack. A round
# whose route leaves a router violation ends the rounds.
proc round_score {} {
    set setup [worst_slack -max -scene ss]
    set hold [worst_slack -min -scene ff]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$setup < 0.0 || $hold < 0.0} {
        return [expr {min($setup, $hold) - 1000.0}]
    }
    expr {min($setup, 0.999) - $electrical}
}

set eco_rounds 5
set clean ${scratch}_clean
write_db $clean.odb
write_def $clean.def
set best_score [round_score]
set kept 0
file delete $reports/5_3_sink_moves.rpt
for {set round 1} {$round <= $eco_rounds && [misses]} {incr round} {
    set before [net_prints $block]
    hold_nets_on_layers [late_long_nets 0.5 300] met3-met5
    global_route -start_incremental
    legalize_begin
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    repair_timing -setup -hold -setup_margin $setup_reserve -hold_margin $hold_margin
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    legalize "round $round" $reports/5_3_sink_moves.rpt 0
    file delete $reports/5_3_route_drc.rpt
    set touched [route_changed $block $before $reports]
    set violations [route_violations $reports/5_3_route_drc.rpt]
    if {$violations > 0} {
        puts $summary [format "round %d  %d router violations after %d nets changed, not kept" \
            $round $violations $touched]
        break
    }
    read_extraction $scratch
    puts $summary "[timing_line "round $round"]  nets changed $touched"
    if {[round_score] > $best_score} {
        set best_score [round_score]
        set kept $round
        write_db $clean.odb
        write_def $clean.def
    }
}
puts $summary [format "kept     %s" [expr {$kept ? "round $kept" : "the routed layout"}]]
close $summary

if {$kept != $round - 1 || [info exists violations] && $violations > 0} {
    file copy -force $clean.odb $::env(OUT)
    file copy -force $clean.def [file rootname $::env(OUT)].def
    file delete $reports/5_3_route_drc.rpt
    puts "timing_eco: the stage writes [expr {$kept ? "round $kept" : "the routed layout"}]"
    exit
}

report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
    > $reports/5_3_timing_eco_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} \
    >> $reports/5_3_timing_eco_paths.rpt
report_check_types -violators -max_slew -max_capacitance >> $reports/5_3_timing_eco_paths.rpt
report_clock_levels clk {ss ff} $reports/5_3_clock_levels.rpt

save_stage
