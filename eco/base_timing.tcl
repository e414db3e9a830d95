# ------------------------------------------------------------------------------
# base_timing.tcl: arrival, slack and load of base nets for the ECO
# ------------------------------------------------------------------------------

source flow/common/load.tcl
set ::clock_tree_built 1
read_views
read_db $::env(IN)
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
read_constraints

set block [ord::get_db_block]

# Times in ns at ss, the later of rise and fall (the rising edge at clock
# pins); "-" where the pin is untimed
proc ns {value} {
    if {$value eq "" || [string is alpha $value]} {
        return -
    }
    format %.4f $value
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Pin and wire capacitance of a net, in pF
proc net_load {net} {
    get_property [get_nets [$net getName]] capacitance
}

# Each request line holds tab-separated fields, one of:
#   net NAME            the net's driver, arrival, slew, slack and load
#   pin OWNER PIN       an input pin's arrival, required time and slack
#   clock OWNER         the clock pin arrival of a register
set out [open $::env(OUT) w]
puts $out "# times in ns and loads in pF at ss, from [file tail $::env(IN)] and [file tail $::env(SPEF_SS)]"
set input [open $::env(REQUESTS)]
while {[gets $input line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    set kind [lindex $fields 0]
    switch $kind {
        net {
            set name [lindex $fields 1]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "base_timing: no net $name"
            }
            set drv [driver_of $net]
            if {$drv eq "NULL"} {
                puts $out [join [list net $name driver - master - arrival - slew - slack - load -] \t]
                continue
            }
            set pin [sta::db_to_sta_pin $drv]
            set inst [$drv getInst]
            puts $out [join [list net $name driver [$inst getName]/[[$drv getMTerm] getName] \
                master [[$inst getMaster] getName] arrival [ns [get_property $pin arrival_max]] \
                slew [ns [get_property $pin slew_max]] slack [ns [get_property $pin slack_max]] \
                load [format %.5f [net_load $net]]] \t]
        }
        pin {
            set inst [$block findInst [lindex $fields 1]]
            if {$inst eq "NULL"} {
                error "base_timing: no instance [lindex $fields 1]"
            }
            set pin [sta::db_to_sta_pin [$inst findITerm [lindex $fields 2]]]
            puts $out [join [list pin [lindex $fields 1]/[lindex $fields 2] arrival [ns [get_property $pin arrival_max]] \
                required [ns [get_property $pin required_max]] slack [ns [get_property $pin slack_max]]] \t]
        }
        clock {
            set inst [$block findInst [lindex $fields 1]]
            if {$inst eq "NULL"} {
                error "base_timing: no instance [lindex $fields 1]"
            }
            set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
            puts $out [join [list clock [lindex $fields 1] arrival [ns [get_property $pin arrival_max_rise]] \
                slew [ns [get_property $pin slew_max]]] \t]
        }
        default {
            error "base_timing: unknown request $line"
        }
    }
}
close $input
close $out
