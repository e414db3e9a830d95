# ------------------------------------------------------------------------------
# electrical_eco.tcl: slew and load repair on the routed top
# ------------------------------------------------------------------------------
# Each round of the timing ECO routes every wire anew, and the last round
# leaves a few long nets over their slew or load limit: in run T7, 5 slew and
# 2 load pins at ss on two nets. This stage repairs slew and load alone on the
# extracted wires and routes again only the nets that the repair changed or
# moved, so that every other wire, and the slack that the timing ECO reached
# on it, stays as it was. A round that routes every wire anew instead brought
# 23 slew and 9 load misses of its own at a margin of 30% (trial T8b, run
# record of release 1.1 power).

source flow/common/load.tcl
source flow/top/legalize.tcl
set ::clock_tree_built 1
load_stage
source flow/top/settings.tcl
source flow/top/eco_rounds.tcl

set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set scratch [file rootname $::env(OUT)]

# The repair keeps the timing ECO's margin of a fifth under each limit.
set electrical_margin 20

proc electrical_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

read_extraction $scratch
set summary [open $reports/5_4_electrical_eco.rpt w]
puts $summary [timing_line routed]
report_check_types -violators -max_slew -max_capacitance > $reports/5_4_electrical_before.rpt

# Rounds go on while a slew or load miss is left. The router's antenna
# repair and its jumpers also move wires of nets that the repair did not
# touch, so a round can leave new misses for the next; trial T8a took three
# rounds. A round that ends with a router violation ends the rounds, and the
# stage then stops with an error.
set rounds 5
set violations 0
for {set round 1} {$round <= $rounds && [electrical_misses] > 0} {incr round} {
    set before [net_prints $block]
    global_route -start_incremental
    legalize_begin
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    legalize "electrical $round" $reports/5_4_sink_moves.rpt 0
    file delete $reports/5_4_route_drc.rpt
    set changed [changed_nets $block $before]
    foreach name $changed {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_with_antennas $reports/5_4_route_drc.rpt $reports/5_4_antennas.rpt
    set violations [route_violations $reports/5_4_route_drc.rpt]
    read_extraction $scratch
    puts $summary "[timing_line "round $round"]  nets changed [llength $changed]  router violations $violations"
    if {$violations > 0} {
        break
    }
}
if {[electrical_misses] > 0} {
    puts $summary "slew or load misses left after $rounds rounds"
}

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------
# Sign-off holds every register clock pin to 150 ps of slew at tt, a corner
# that this session does not load. 0.20 ns at ss on this session's own
# extraction stands for it with margin: in run T14f the one pin over the
# limit, a lone register in the strip level between two bank strips 436 um
# from its leaf buffer, read 0.228 ns here, and 0.262 ns at ss and 0.155 ns
# at tt on sign-off's extraction, where the next worst pin read 0.184 and
# 0.118 ns. The leaf buffer that drives a pin over the bound is sized up, and
# its nets are routed again.
set clock_pin_slew 0.20
set clock_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

proc slow_clock_leaves {} {
    set leaves [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![$master isSequential] || [string match *sdlclkp* [$master getName]]} {
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max_rise]
            if {$slew > $::clock_pin_slew} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} {
                    dict set leaves [[$driver getInst] getName] [list [get_full_name $pin] $slew]
                }
            }
        }
    }
    return $leaves
}

set leaves [slow_clock_leaves]
if {[dict size $leaves]} {
    set before [net_prints $block]
    global_route -start_incremental
    legalize_begin
    dict for {name worst} $leaves {
        set inst [$block findInst $name]
        set size [lsearch $clock_sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $clock_sizes] - 1 || [$inst isDoNotTouch]} {
            error "electrical_eco: [lindex $worst 0] has [format %.3f [lindex $worst 1]] ns of clock slew, and its driver $name cannot be sized up"
        }
        replace_cell $name [lindex $clock_sizes [expr {$size + 1}]]
        puts $summary [format "clock    %s %.3f ns at ss: %s sized to %s" [lindex $worst 0] [lindex $worst 1] \
            $name [lindex $clock_sizes [expr {$size + 1}]]]
    }
    legalize "clock slew" $reports/5_4_sink_moves.rpt 0
    file delete $reports/5_4_route_drc.rpt
    set changed [changed_nets $block $before]
    foreach name $changed {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_with_antennas $reports/5_4_route_drc.rpt $reports/5_4_antennas.rpt
    set violations [route_violations $reports/5_4_route_drc.rpt]
    read_extraction $scratch
    puts $summary "[timing_line "clock"]  nets changed [llength $changed]  router violations $violations"
    set left [slow_clock_leaves]
    if {[dict size $left]} {
        close $summary
        error "electrical_eco: clock pins over $clock_pin_slew ns at ss after sizing: [dict values $left]"
    }
}
close $summary

report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
    > $reports/5_4_electrical_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} \
    >> $reports/5_4_electrical_paths.rpt
report_check_types -violators -max_slew -max_capacitance >> $reports/5_4_electrical_paths.rpt

if {$violations > 0} {
    error "electrical_eco: $violations router violations after round $round"
}
save_stage
