# ------------------------------------------------------------------------------
# clock_levels.tcl: clock insertion and skew over both levels
# ------------------------------------------------------------------------------
# A lane's registers see the arrival at its clock pin plus the lane's own
# insertion, which its timing view gives as the minimum and maximum clock tree
# path. Skew is taken on arrivals midway between early and late, so that the
# derates of the shared trunk do not count as skew, with the lane's own spread
# added at its pins.

set lane_master kcp_lane

# Linear interpolation in a one-dimensional table
proc table_value {indices values at} {
    set last [expr {[llength $indices] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$at <= [lindex $indices [expr {$i + 1}]]} {
            break
        }
    }
    set i [expr {min($i, $last - 1)}]
    set x0 [lindex $indices $i]
    set x1 [lindex $indices [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# {indices values} of the rising min or max clock tree path in a Liberty file
proc clock_tree_path {file kind} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set at [string first "timing_type : ${kind}_clock_tree_path" $text]
    if {$at < 0} {
        error "clock_levels: $file has no ${kind}_clock_tree_path"
    }
    if {![regexp -start $at {cell_rise\s*\((\w+)\)\s*\x7b\s*values\s*\("([^"]+)"\)} $text -> template values]} {
        error "clock_levels: unparsed ${kind}_clock_tree_path in $file"
    }
    set pattern [string map [list TEMPLATE $template] \
        {lu_table_template\s*\(TEMPLATE\)\s*\x7b[^\x7d]*index_1\s*\("([^"]+)"\)}]
    if {![regexp $pattern $text -> indices]} {
        error "clock_levels: no index of $template in $file"
    }
    list [split $indices ,] [split $values ,]
}

# Lane view of a corner, from the macro views that the flow reads
proc lane_view {corner} {
    foreach lib $::env(EXTRA_LIBS_[string toupper $corner]) {
        if {[string match *$::lane_master* [file tail $lib]]} {
            return $lib
        }
    }
    error "clock_levels: no view of $::lane_master among EXTRA_LIBS_[string toupper $corner]"
}

# {early late} of the lane's own insertion at one corner, for a pin slew
set lane_paths [dict create]
proc lane_insertion {corner slew} {
    if {![dict exists $::lane_paths $corner]} {
        set view [lane_view $corner]
        dict set ::lane_paths $corner [list [clock_tree_path $view min] [clock_tree_path $view max]]
    }
    lassign [dict get $::lane_paths $corner] early late
    list [table_value {*}$early $slew] [table_value {*}$late $slew]
}

# Sinks below a clock net: register and macro clock pins, through buffers,
# inverters and clock gates
proc clock_net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__diode_\d+$} $master]} {
            continue
        } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf\w+|buf|inv)_\d+$} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_net_sinks [$output getNet]]
                }
            }
        } elseif {[regexp {__s?dlclkp_\d+$} $master]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend sinks {*}[clock_net_sinks $gated]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# {early late} arrival of the rising clock at a pin
proc pin_arrival {clock iterm corner} {
    set pin [sta::db_to_sta_pin $iterm]
    dict get [sink_arrivals $clock [list $pin] $corner] [get_full_name $pin]
}

# {early middle late} as the registers behind a sink see them
proc sink_times {clock iterm corner} {
    lassign [pin_arrival $clock $iterm $corner] early late
    set middle [expr {($early + $late) / 2}]
    if {[[[$iterm getInst] getMaster] getName] eq $::lane_master} {
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        lassign [lane_insertion $corner $slew] inner_early inner_late
        return [list [expr {$middle + $inner_early}] [expr {$middle + ($inner_early + $inner_late) / 2}] \
                     [expr {$middle + $inner_late}] [expr {$late + $inner_late}]]
    }
    list $middle $middle $middle $late
}

# Clock input and output pins of a tap: a buffer or a clock gate
proc tap_pins {tap} {
    expr {[regexp {__s?dlclkp_} [[$tap getMaster] getName]] ? {CLK GCLK} : {A X}}
}

# Mean arrival midway at the sinks behind a tap buffer, on at most samples of them
proc tap_arrival {clock tap corner {samples 40}} {
    set sinks [clock_net_sinks [[$tap findITerm [lindex [tap_pins $tap] 1]] getNet]]
    if {![llength $sinks]} {
        error "clock_levels: tap [$tap getName] reaches no sink"
    }
    set step [expr {max(1, [llength $sinks] / $samples)}]
    set sum 0.0
    set count 0
    for {set i 0} {$i < [llength $sinks]} {incr i $step} {
        set sum [expr {$sum + [lindex [sink_times $clock [lindex $sinks $i] $corner] 1]}]
        incr count
    }
    expr {$sum / $count}
}

# Insertion and skew over every sink of the clock, by kind, to file. Returns
# {corner {insertion skew}}.
proc report_clock_levels {clock corners file} {
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    set sinks [clock_net_sinks $port_net]
    set report [open $file w]
    puts $report [format "%-8s %-24s %6s %15s %15s %15s %10s" corner sinks count \
        "insertion (ns)" "earliest (ns)" "latest (ns)" "skew (ns)"]
    set figures {}
    foreach corner $corners {
        set groups [dict create]
        foreach iterm $sinks {
            set master [[[$iterm getInst] getMaster] getName]
            if {$master eq $::lane_master} {
                set kind "lane registers"
            } elseif {[string match sky130_sram_* $master]} {
                set kind "bank clock pins"
            } elseif {[string match *dlxtn* $master]} {
                set kind "lockup latches"
            } else {
                set kind "top registers"
            }
            dict lappend groups $kind [sink_times $clock $iterm $corner]
        }
        set all {}
        dict for {kind times} $groups {
            lappend all {*}$times
            puts $report [clock_level_line $corner $kind $times]
        }
        puts $report [clock_level_line $corner "all, both levels" $all]
        set insertion [tcl::mathfunc::max {*}[lmap item $all {lindex $item 3}]]
        set skew [expr {[tcl::mathfunc::max {*}[lmap item $all {lindex $item 2}]] \
                      - [tcl::mathfunc::min {*}[lmap item $all {lindex $item 0}]]}]
        dict set figures $corner [list $insertion $skew]
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm $sinks {
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name [sta::db_to_sta_pin $iterm]]
        }
    }
    puts $report [format "worst clock pin slew %.3f ns at %s" $worst $worst_pin]
    close $report
    return $figures
}

proc clock_level_line {corner kind times} {
    set insertion [tcl::mathfunc::max {*}[lmap item $times {lindex $item 3}]]
    set earliest  [tcl::mathfunc::min {*}[lmap item $times {lindex $item 0}]]
    set latest    [tcl::mathfunc::max {*}[lmap item $times {lindex $item 2}]]
    format "%-8s %-24s %6d %15.3f %15.3f %15.3f %10.3f" $corner $kind [llength $times] \
        $insertion $earliest $latest [expr {$latest - $earliest}]
}

# ------------------------------------------------------------------------------
# Balance of the taps
# ------------------------------------------------------------------------------
# Delay cells go between a tap and the net that fed it, one a round and tap,
# until the tap's sinks arrive with the latest tap's within the tolerance. A
# tap that is too late loses the delay cell next to it, and a cell that
# overshoots is taken out again and a smaller one tried. The cells' delays
# start from rough figures at ss and follow what each insertion gave.

set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.80
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.50
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.35
    sky130_fd_sc_hd__clkbuf_2        0.20
}
set balance_tolerance 0.05
set balance_rounds    30

# Delay cell in front of a tap, made after the highest number so far
proc insert_delay {tap cell} {
    set block [ord::get_db_block]
    set number 0
    foreach inst [$block getInsts] {
        if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> found]} {
            set number [expr {max($number, $found)}]
        }
    }
    set name clock_delay_[incr number]
    set input [$tap findITerm [lindex [tap_pins $tap] 0]]
    set net [$input getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    lassign [$input getAvgXY] found x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $tap setDoNotTouch 0
    $input disconnect
    [$delay findITerm A] connect $net
    set delayed [odb::dbNet_create $block ${name}_out]
    $delayed setSigType CLOCK
    [$delay findITerm X] connect $delayed
    $input connect $delayed
    $tap setDoNotTouch 1
    $delay setDoNotTouch 1

    # A delay cell joins its tap's region, or legalization would move it out
    # of a full bank strip and away from the tap (610 um in run T11b).
    set region [$tap getRegion]
    if {$region ne "NULL"} {
        $region addInst $delay
    }
    return $delay
}

# The delay cell that drives a tap, or NULL
proc delay_of {tap} {
    set net [[$tap findITerm [lindex [tap_pins $tap] 0]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Takes out the delay cell that drives a tap
proc remove_delay {tap delay} {
    set input [$tap findITerm [lindex [tap_pins $tap] 0]]
    set delayed [$input getNet]
    set net [[$delay findITerm A] getNet]
    $tap setDoNotTouch 0
    $delay setDoNotTouch 0
    $input disconnect
    [$delay findITerm A] disconnect
    [$delay findITerm X] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
    $input connect $net
    $tap setDoNotTouch 1
}

# Balances the taps on wires estimated from placement or global routes, and
# writes each round to file. Returns the cells added and removed.
proc balance_taps {clock taps estimate file {fixed_target ""}} {
    set report [open $file w]
    set changes 0
    set smallest [dict create]
    set last [dict create]
    estimate_parasitics -$estimate
    set arrivals [dict create]
    foreach tap $taps {
        dict set arrivals $tap [tap_arrival $clock $tap ss]
    }
    for {set round 0} {$round < $::balance_rounds} {incr round} {
        if {$fixed_target ne ""} {
            set target $fixed_target
        } else {
            set target [tcl::mathfunc::max {*}[lmap tap $taps {
                expr {[delay_of $tap] eq "NULL" ? [dict get $arrivals $tap] : 0.0}}]]
        }
        puts $report [format "round %2d  target %.3f  %s" $round $target \
            [join [lmap tap $taps {format "%s %.3f" [$tap getName] [dict get $arrivals $tap]}] ", "]]
        set before $arrivals
        set changed {}
        foreach tap $taps {
            set gap [expr {$target - [dict get $arrivals $tap]}]
            set delay [delay_of $tap]
            if {$gap < -$::balance_tolerance && $delay ne "NULL"} {
                set cell [[$delay getMaster] getName]
                remove_delay $tap $delay
                dict set smallest $tap [expr {[lsearch $::delay_cells $cell] + 2}]
                dict unset last $tap
                lappend changed $tap
                continue
            }
            set first [expr {[dict exists $smallest $tap] ? [dict get $smallest $tap] : 0}]
            foreach {cell step} [lrange $::delay_cells $first end] {
                if {$step < $gap + $::balance_tolerance} {
                    insert_delay $tap $cell
                    dict set last $tap $cell
                    lappend changed $tap
                    break
                }
            }
        }
        if {![llength $changed]} {
            break
        }
        incr changes [llength $changed]
        estimate_parasitics -$estimate
        foreach tap $taps {
            dict set arrivals $tap [tap_arrival $clock $tap ss]
        }

        # What each new cell gave updates its figure.
        foreach tap $changed {
            if {[dict exists $last $tap]} {
                set cell [dict get $last $tap]
                set given [expr {[dict get $arrivals $tap] - [dict get $before $tap]}]
                set at [expr {[lsearch $::delay_cells $cell] + 1}]
                if {$given > 0.05} {
                    lset ::delay_cells $at [expr {([lindex $::delay_cells $at] + $given) / 2}]
                }
                dict unset last $tap
            }
        }
    }
    puts $report [format "final     %s" \
        [join [lmap tap $taps {format "%s %.3f" [$tap getName] [dict get $arrivals $tap]}] ", "]]
    puts $report "changes $changes, delay figures $::delay_cells"
    close $report
    return $changes
}

# Copies whose registers arrive more than copy_spread before the latest tap's
# are balanced to that tap's arrival, which stays as it is. Returns the cells
# added and removed.
set copy_spread 0.25

proc balance_early_copies {clock taps copies estimate file} {
    estimate_parasitics -$estimate
    set latest [lindex $taps 0]
    set latest_time -1.0
    foreach tap $taps {
        set time [tap_arrival $clock $tap ss]
        if {$time > $latest_time} {
            set latest $tap
            set latest_time $time
        }
    }
    set early {}
    foreach copy $copies {
        if {[tap_arrival $clock $copy ss] < $latest_time - $::copy_spread} {
            lappend early $copy
        }
    }
    puts "clock_levels: [llength $early] of [llength $copies] copies more than $::copy_spread ns before [$latest getName]"
    if {![llength $early]} {
        set report [open $file w]
        puts $report "no copy more than $::copy_spread ns before [$latest getName] at [format %.3f $latest_time]"
        close $report
        return 0
    }
    balance_taps $clock $early $estimate $file $latest_time
}
