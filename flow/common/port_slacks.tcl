# ------------------------------------------------------------------------------
# port_slacks.tcl: worst slack at each port, one corner
# ------------------------------------------------------------------------------
# One corner a session, as sign-off times it, so that constraints that look up
# the clock arrival see that corner alone.

source flow/common/handoff_load.tcl

load_handoff

# Worst slack of the paths that start at a port (inputs) or end at it
# (outputs), or "none" where no constrained path does
proc port_slack {direction port side} {
    set ends [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return none
    }
    format %.6f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set report [open $::env(OUT) w]
puts $report "corner $::env(CORNER)"
puts $report "mode $::env(MODE)"
puts $report "constraints $::env(SDC_FILES)"
puts $report "parasitics $::env(SPEF)"
puts $report [format "design %s setup %.6f hold %.6f" [current_design] [worst_slack -max] [worst_slack -min]]

# Mean clock arrival at the registers, as sign-off's procedure for the port
# budgets measures it, which stand-alone constraints do not load
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl
foreach clock [all_clocks] {
    puts $report [format "clock %s mean %.6f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

puts $report [format "endpoints %d" [sta::endpoint_count]]

with_output_to_variable open_ends {check_setup -unconstrained_endpoints}
puts $report [format "unconstrained %d" [llength [lsearch -all -inline -not [split [string trim $open_ends] \n] ""]]]

foreach {direction ports side} [list from [all_inputs] in to [all_outputs] out] {
    foreach port [lsort [lmap port $ports {get_full_name $port}]] {
        if {$port in $clock_ports} {
            continue
        }
        puts $report [format "port %s %s setup %s hold %s" $port $side \
            [port_slack $direction [get_ports $port] max] [port_slack $direction [get_ports $port] min]]
    }
}
close $report
