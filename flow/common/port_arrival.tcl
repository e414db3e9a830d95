# ------------------------------------------------------------------------------
# port_arrival.tcl: clock arrival at the top's port registers, one corner
# ------------------------------------------------------------------------------
# Arrivals are midway between early and late, in ns from the clock edge at the
# clk port, as the port budgets take them. The registers of a group are those
# that its inputs reach or that drive its outputs, in functional mode.

source flow/common/handoff_load.tcl
source flow/common/clock_arrival.tcl

set corner [load_handoff]

set groups {
    "command stream in"   in  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
    "command ready out"   out {s_axis_tready}
    "response ready in"   in  {m_axis_tready}
    "response stream out" out {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
    "interrupt out"       out {irq}
    "scan out"            out {scan_out[*]}
}

set registers [rising_registers clk]
set arrivals {}
dict for {name times} [rising_arrivals clk $registers $corner] {
    dict set arrivals $name [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc row {label ports names} {
    set times [lmap name $names {dict get $::arrivals $name}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    format "%-14s %-22s %5s %9d %10.3f %10.3f %10.3f" $::env(CORNER) $label $ports [llength $names] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

set origin [format "%-14s %-22s %5s %9s %10s %10.3f %10s" $::env(CORNER) "budget origin" - - - [mean_clock_arrival clk] -]
set lines [list $origin [row "all registers" - [dict keys $arrivals]]]
foreach {label direction patterns} $groups {
    set ports {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} {
            error "port_arrival: no port matches $pattern"
        }
        lappend ports {*}$matched
    }

    # Registers at the other end of each port's paths
    set names {}
    foreach port $ports {
        if {$direction eq "in"} {
            set ends [get_fanout -from $port -endpoints_only]
        } else {
            set ends [get_fanin -to $port -startpoints_only]
        }
        foreach pin $ends {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} {
                continue
            }
            foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
                set clock_name [get_full_name $clock_pin]
                if {[dict exists $arrivals $clock_name]} {
                    dict set names $clock_name 1
                }
            }
        }
    }
    if {![dict size $names]} {
        error "port_arrival: no register of clk is found at $label ($patterns)"
    }
    lappend lines [row $label [llength $ports] [dict keys $names]]
}

set report [open $::env(OUT) w]
puts $report [join $lines \n]
close $report
