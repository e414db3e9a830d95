# ------------------------------------------------------------------------------
# north_writes.tcl: north bank write paths and their select logic
# ------------------------------------------------------------------------------
# The north bank write registers sit in the strips at the core's north edge,
# and their select logic takes each lane's north capture register and the
# client stage of the south band. Where that logic lands decides whether the
# paths cross the lane row's channel mouths, so the report gives each bank's
# worst paths with cell and wire delay, and where the cells of its select
# cone stand against the rows of the floorplan.

# Rows of the floorplan, south to north, from the placed lanes and banks
proc north_write_rows {} {
    set block [ord::get_db_block]
    set lane_top 0
    set bank_bottom 1e12
    set bank_top 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[regexp {^u_lane\d$} $name]} {
            set lane_top [expr {max($lane_top, [$box yMax])}]
        } elseif {[regexp {^u_bank[4-7]\.u_macro$} $name]} {
            set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
            set bank_top [expr {max($bank_top, [$box yMax])}]
        }
    }
    list $lane_top $bank_bottom $bank_top
}

proc north_write_row {y} {
    lassign $::north_write_rows lane_top bank_bottom bank_top
    if {$y < $lane_top} {
        return "lane row or south"
    } elseif {$y < $bank_bottom} {
        return "north band"
    } elseif {$y < $bank_top} {
        return "between north banks"
    }
    return "north strip"
}

proc north_write_microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Register and gate inputs that the north write of a bank loads
proc north_write_endpoints {bank} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set pin ""
        if {[regexp "^u_bank_write\\.north_write\\\[$bank\\\]\\.(data|addr)\\\[" $name]
            || [regexp "^u_bank_write\\.north_(csb0|web0)\\\[$bank\\\]" $name]} {
            set pin D
        } elseif {$name eq "u_bank_write.north_write\[$bank\].u_gate.u_cell"} {
            set pin GATE
        }
        if {$pin ne "" && [$inst findITerm $pin] ne "NULL"} {
            lappend pins [$inst findITerm $pin]
        }
    }
    return $pins
}

# Logic cells in the fan-in cone of some inputs, up to registers, macros,
# blocks and ports
proc north_write_cone {iterms} {
    set cone [dict create]
    set work $iterms
    while {[llength $work]} {
        set iterm [lindex $work end]
        set work [lrange $work 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$inst getName]]} {
                continue
            }
            dict set cone [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend work $input
                }
            }
        }
    }
    dict values $cone
}

# Cell and wire delay of one reported path, from its input pin lines
proc north_write_path_split {text} {
    set cell 0.0
    set wire 0.0
    set previous ""
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(?:\S+\s+){0,3}(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time pin]} {
            continue
        }
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            set object [get_ports -quiet $pin]
            set direction [expr {$object eq "" ? "input" : "port"}]
        } else {
            set direction [get_property $object direction]
        }
        if {$previous eq ""} {
            set previous $pin
            continue
        }
        if {$direction eq "output"} {
            set cell [expr {$cell + $delay}]
        } else {
            set wire [expr {$wire + $delay}]
        }
        set previous $pin
    }
    list $cell $wire
}

proc report_north_writes {file corner} {
    set ::north_write_rows [north_write_rows]
    set report [open $file w]
    lassign $::north_write_rows lane_top bank_bottom bank_top
    puts $report [format "rows (um): lane row up to %.1f, north band up to %.1f, north banks up to %.1f, strip above" \
        [north_write_microns $lane_top] [north_write_microns $bank_bottom] [north_write_microns $bank_top]]
    puts $report ""
    puts $report [format "%-5s %9s %10s %8s %8s %8s  %s" bank endpoints "worst (ns)" "failing" cone "x (um)" "cone cells by row"]
    set worst_pins {}
    set cells [open [file rootname $file]_cells.txt w]
    foreach bank {0 1 2 3} {
        set endpoints [north_write_endpoints $bank]
        set worst 1e9
        set worst_pin ""
        set failing 0
        foreach iterm $endpoints {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_max]
            if {$slack < 0} {
                incr failing
            }
            if {$slack < $worst} {
                set worst $slack
                set worst_pin $pin
            }
        }
        set rows [dict create]
        set xs {}
        set cone [north_write_cone $endpoints]
        foreach inst $cone {
            lassign [$inst getLocation] x y
            dict incr rows [north_write_row $y]
            lappend xs [north_write_microns $x]
            puts $cells [format "%d %.1f %.1f" [expr {$bank + 4}] [north_write_microns $x] [north_write_microns $y]]
        }
        set span [expr {[llength $xs] ? [format "%.0f-%.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] : "-"}]
        puts $report [format "%-5d %9d %10.3f %8d %8d %8s  %s" [expr {$bank + 4}] [llength $endpoints] $worst $failing \
            [llength $cone] $span [join [lmap {row count} $rows {format "%s %d" $row $count}] ", "]]
        lappend worst_pins [expr {$bank + 4}] $worst_pin
    }
    close $cells

    # Worst path of each bank, with each cell's place
    foreach {bank pin} $worst_pins {
        if {$pin eq ""} {
            continue
        }
        with_output_to_variable text [list report_checks -to $pin -path_delay max -scenes $corner \
            -fields {input_pins capacitance fanout} -digits 3]
        lassign [north_write_path_split $text] cell wire
        puts $report ""
        puts $report [format "bank %d: cell delay %.3f ns, wire delay %.3f ns" $bank $cell $wire]
        foreach line [split $text "\n"] {
            if {[regexp {[\^v]\s+(\S+)/(\w+)\s+\(} $line -> inst_name pin_name]} {
                set inst [[ord::get_db_block] findInst $inst_name]
                if {$inst ne "NULL"} {
                    lassign [$inst getLocation] x y
                    set line [format "%-100s %7.0f %7.0f  %s" $line [north_write_microns $x] [north_write_microns $y] \
                        [north_write_row $y]]
                }
            }
            puts $report $line
        }
    }
    close $report
}
