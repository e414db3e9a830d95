# ------------------------------------------------------------------------------
# eco_rounds.tcl: extraction, net prints and routing for repair rounds on the
# routed top
# ------------------------------------------------------------------------------

# Each corner's own extraction of the routed wires, written beside OUT
proc read_extraction {scratch} {
    foreach {corner rules} [list ss $::env(RCX_MAX) ff $::env(RCX_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef ${scratch}_$corner.spef
    }
    foreach corner {ss ff} {
        read_spef -corner $corner ${scratch}_$corner.spef
    }
}

proc timing_line {label} {
    format "%-8s setup %8.3f ns (TNS %8.3f)  hold %8.3f ns  slew %4d  capacitance %4d" $label \
        [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] [worst_slack -min -scene ff] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# Nets are fingerprinted by their pins and the places and masters of their
# cells before a repair, so that every net the repair changes or moves is
# found after it.
proc net_prints {block} {
    set prints [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
        }
        dict set prints [$net getName] [lsort $pins]
    }
    return $prints
}

proc changed_nets {block before} {
    set changed {}
    dict for {name pins} [net_prints $block] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# Router violations in a report of the router
proc route_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set drc [open $file]
    set count [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
    return $count
}

set eco_route_seconds 1200

# Detailed route, then up to three rounds of antenna repair, each routed again
proc route_with_antennas {drc_file antenna_file} {
    detailed_route -output_drc $drc_file -bottom_routing_layer met1 -top_routing_layer met5 \
        -verbose 1 -droute_time_limit $::eco_route_seconds
    for {set round 0} {$round < 3} {incr round} {
        if {[check_antennas -report_file $antenna_file] == 0} {
            break
        }
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        check_placement -verbose
        detailed_route -output_drc $drc_file -bottom_routing_layer met1 -top_routing_layer met5 \
            -verbose 1 -droute_time_limit $::eco_route_seconds
    }
}
