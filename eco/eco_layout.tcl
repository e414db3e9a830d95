# ------------------------------------------------------------------------------
# eco_layout.tcl: functional ECO on a signed-off routed level
# ------------------------------------------------------------------------------

source flow/common/load.tcl
set ::clock_tree_built 1
load_stage

set level [string range $::env(LEVEL) 4 end]
source flow/$level/settings.tcl

set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORT_DIR)
set db    [ord::get_db]
set block [ord::get_db_block]

# Level settings
# The lane routes on met1 to met4 under the top's straps, the top on met1 to
# met5. New registers get the scan twins of each level's scan swap.
set top_layer [dict get {lane met4 top met5} $level]
set twins {sky130_fd_sc_hd__dfxtp_ sky130_fd_sc_hd__sdfxtp_ sky130_fd_sc_hd__dfrtp_ sky130_fd_sc_hd__sdfrtp_}
set buffer_masters {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+)_\d+$}
set inverter_masters {^sky130_fd_sc_hd__(inv|clkinv)_\d+$}
set scan_masters {^sky130_fd_sc_hd__sdf[rx]tp_\d+$}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# {master x y orientation} of every cell but fill
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__fill_* $master]} {
            continue
        }
        dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Pins of each signal net, with the master and place of their cells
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
        foreach bterm [$net getBTerms] {
            lappend pins port/[$bterm getName]
        }
        dict set prints [$net getName] [lsort $pins]
    }
    return $prints
}

# Places the cells that are new or changed, with all others locked: a
# global placement from their present places spreads a large patch over the
# free sites around it, and the legalizer then moves each to a site.
proc place_changed {block start_cells spread} {
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
            && [[$inst getMaster] getName] eq [lindex [dict get $start_cells $name] 0]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    if {$spread} {
        global_placement -incremental -skip_io -density 0.70
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Nets that are new or whose print differs from an earlier one
proc changed_nets {block before} {
    set names {}
    dict for {name pins} [net_prints $block] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend names $name
        }
    }
    return $names
}

# Drops the wires of every changed net and routes them again.
# With no changed net the router is not started, since a pass over the whole
# layout also rewrites wires of nets that nothing touched.
proc route_changed {block before top_layer reports} {
    set names [changed_nets $block $before]
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    if {[llength $names] == 0} {
        return
    }
    route_detail $top_layer $reports

    # Long new nets can break the antenna ratios again, so diodes and a
    # detailed route follow until none is left, at most three times.
    for {set round 0} {$round < 3} {incr round} {
        if {[check_antennas -report_file $reports/eco_antennas.rpt] == 0} {
            break
        }
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        check_placement -verbose
        route_detail $top_layer $reports
    }
}

# Detailed route, started again while violations are left, at most twice
proc route_detail {top_layer reports} {
    for {set start 0} {$start < 3} {incr start} {
        detailed_route -output_drc $reports/eco_route_drc.rpt \
            -bottom_routing_layer met1 -top_routing_layer $top_layer -verbose 1
        set drc [open $reports/eco_route_drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $drc]]
        close $drc
        if {$violations == 0} {
            return
        }
    }
}

# Parasitics of the routed wires: ss on the maximum rules, ff on the minimum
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
    format "%-10s setup %7.3f ns (TNS %8.3f)  hold %7.3f ns (TNS %8.3f)  slew %4d  capacitance %4d" $label \
        [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
        [worst_slack -min -scene ff] [total_negative_slack -min -scene ff] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# Slack below zero, or more slew and load misses than the start had
proc misses {start_electrical} {
    expr {[worst_slack -max -scene ss] < 0.0 || [worst_slack -min -scene ff] < 0.0
          || [electrical_misses] > $start_electrical}
}

proc electrical_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Net that a plan entry names: a new net, the net on a pin or on a port
proc plan_net {block kind args} {
    switch $kind {
        new {
            set net [$block findNet [lindex $args 0]]
        }
        pin {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco_layout: the plan names $name, which the layout lacks"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_net_[$inst getId]_$pin]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm [lindex $args 0]] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "eco_layout: no net for $kind $args"
    }
    return $net
}

# The driving pin of a net that passes through buffers and inverters, as
# port/NAME or INSTANCE/PIN
proc clock_root {net buffers inverters} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port/[$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $buffers $master] && ![regexp $inverters $master]} {
            return [$inst getName]/[[$driver getMTerm] getName]
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return ""
        }
    }
}

# Scan data pin that a flop's output reaches through buffers, or ""
proc chain_successor {flop buffers scan_masters} {
    set queue [list [[$flop findITerm Q] getNet]]
    for {set depth 0} {$depth < 4 && [llength $queue]} {incr depth} {
        set next {}
        foreach net $queue {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD" && [regexp $scan_masters $master]} {
                    return $iterm
                }
                if {[$iterm isInputSignal] && [regexp $buffers $master]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set queue $next
    }
    return ""
}

proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

set start_cells [cell_states $block]
set start_nets  [net_prints $block]
set placed_start 0
dict for {name state} $start_cells {
    set master [$db findMaster [lindex $state 0]]
    if {![string match sky130_fd_sc_hd__tap* [$master getName]] && ![$master isBlock]} {
        incr placed_start
    }
}
set start_flops {}
foreach inst [$block getInsts] {
    if {[regexp $scan_masters [[$inst getMaster] getName]]} {
        lappend start_flops $inst
    }
}

set scratch [file dirname $::env(OUT)]/eco_timing
read_extraction $scratch
set timing_start [timing_line "start"]
set start_electrical [electrical_misses]

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
# Each line of the plan makes a net, a cell or a register, or joins a pin to
# a net. A rewired pin leaves its old net, whose logic may then be dead.

set new_cells {}
set new_flops {}
set old_nets {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set fields $line
    switch [lindex $fields 0] {
        net {
            if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
                error "eco_layout: net [lindex $fields 1] exists already"
            }
        }
        cell {
            lassign $fields kind name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                error "eco_layout: no cell $name of $master"
            }
            lappend new_cells $inst
        }
        flop {
            lassign $fields kind name master root_kind root_name
            if {![regexp {^(.*_)(\d+)$} $master -> family drive] || ![dict exists $twins $family]} {
                error "eco_layout: register $name is a $master, which has no scan twin here"
            }
            set twin [dict get $twins $family]$drive
            set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
            if {$inst eq "NULL"} {
                error "eco_layout: no register $name of $twin"
            }
            if {$root_kind eq "port"} {
                set roots [list port/$root_name]
            } else {
                set roots [lmap gate [lrange $fields 5 end] {string cat $gate / $root_name}]
            }
            lappend new_cells $inst
            lappend new_flops [list $inst $roots]
        }
        connect {
            lassign $fields kind name pin
            set iterm [[$block findInst $name] findITerm $pin]
            $iterm connect [plan_net $block {*}[lrange $fields 3 end]]
        }
        rewire {
            lassign $fields kind name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco_layout: the plan rewires $name, which the layout lacks"
            }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            if {$old ne "NULL"} {
                lappend old_nets $old
            }
            $iterm connect [plan_net $block {*}[lrange $fields 3 end]]
        }
        default {
            error "eco_layout: unknown plan line: $line"
        }
    }
}
close $plan

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------
# A net that the rewiring left without a reader goes, with the diodes on it and
# each driver that then drives nothing, back through that driver's inputs.
# Registers stay, and so does anything that a port or live cell reads.

set removed 0
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set live 0
    set drivers {}
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            lappend drivers $inst
        } elseif {[string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]} {
            lappend diodes $inst
        } elseif {[$iterm isInputSignal]} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    foreach diode $diodes {
        odb::dbInst_destroy $diode
        incr removed
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[regexp {^sky130_fd_sc_hd__(s?df|s?dlclkp|dlx|dlr)} [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set used 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$other getName]
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            incr removed
            lappend queue {*}$inputs
        }
    }
}
global_connect

# ------------------------------------------------------------------------------
# Places of the new cells
# ------------------------------------------------------------------------------
# A new cell starts at the mean place of the placed pins on its nets, which
# after a pass or two includes other new cells. The legalizer then moves it to
# the nearest free sites.

set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set left {}
    foreach inst $waiting {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [$cell isPlaced]} {
                    lassign [$cell getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] == 0} {
            lappend left $inst
            continue
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set waiting $left
}
foreach inst $waiting {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock and scan of the new registers
# ------------------------------------------------------------------------------
# A new register takes the clock net of the nearest flop under the same root
# (the clock port or a clock gate), so that it sits at a leaf of the tree
# with its neighbours, and the enable net of the nearest scan flop. It joins a
# chain just after the nearest flop whose output feeds another scan flop.

set net_roots [dict create]
set links {}
foreach entry [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $new_flops] {
    lassign $entry flop roots
    set place [$flop getLocation]
    set nearest [lsort -integer -index 1 [lmap inst $start_flops {
        list $inst [distance $place [$inst getLocation]]
    }]]

    set clock ""
    foreach pair $nearest {
        set inst [lindex $pair 0]
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $net_roots [$net getName]]} {
            dict set net_roots [$net getName] [clock_root $net $buffer_masters $inverter_masters]
        }
        if {[dict get $net_roots [$net getName]] in $roots} {
            set clock $net
            break
        }
    }
    if {$clock eq ""} {
        error "eco_layout: no flop of the layout is clocked from [lindex $roots 0]"
    }
    [$flop findITerm CLK] connect $clock

    set enable [[[lindex $nearest 0 0] findITerm SCE] getNet]
    [$flop findITerm SCE] connect $enable

    set inserted 0
    foreach pair $nearest {
        set before [lindex $pair 0]
        set successor [chain_successor $before $buffer_masters $scan_masters]
        if {$successor eq ""} {
            continue
        }
        set link [$successor getNet]
        $successor disconnect
        $successor connect [[$flop findITerm Q] getNet]
        [$flop findITerm SCD] connect $link
        lappend links [list [$flop getName] [$before getName] [[$successor getInst] getName]]
        set inserted 1
        break
    }
    if {!$inserted} {
        error "eco_layout: no chain found for [$flop getName]"
    }
}

# Leaves of the new registers
# The new registers of one leaf get leaves of their own, at most leaf_load
# registers within leaf_span um each, each a copy of that leaf's driver fed
# from the same nets and placed among its registers, so that the old leaf
# keeps its load. With the new registers on the old leaves, 54 clock pins of
# a trial were over sign-off's slew bar at tt (290 ps against 150).
set gained [dict create]
foreach entry $new_flops {
    set flop [lindex $entry 0]
    dict lappend gained [[[$flop findITerm CLK] getNet] getName] $flop
}
set leaf_load 8
set leaf_span 80.0

# Groups of at most leaf_load flops within leaf_span um, split across the
# longer side
proc split_flops {flops} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $scale}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $scale}]
    if {[llength $flops] == 1 || ([llength $flops] <= $::leaf_load && $width + $height <= $::leaf_span)} {
        return [list $flops]
    }
    set keyed [lmap flop $flops x $xs y $ys {list [expr {$width >= $height ? $x : $y}] $flop}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_flops [lrange $sorted 0 [expr {$half - 1}]]] [split_flops [lrange $sorted $half end]]
}

set groups {}
dict for {net_name flops} $gained {
    foreach group [split_flops $flops] {
        lappend groups [list $net_name $group]
    }
}
set new_leaves 0
foreach group $groups {
    lassign $group net_name flops
    set net [$block findNet $net_name]
    set leaf NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    if {$leaf eq "NULL"} {
        error "eco_layout: clock net $net_name of the new registers has no driver"
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] eco_leaf_[incr new_leaves]]
    set leaf_net [odb::dbNet_create $block eco_leaf_[set new_leaves]_clk]
    $leaf_net setSigType CLOCK
    foreach iterm [$leaf getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$copy findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            $pin connect $leaf_net
        } else {
            $pin connect [$iterm getNet]
        }
    }
    set xs {}
    set ys {}
    foreach flop $flops {
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $leaf_net
        lassign [$flop getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
}
puts "eco_layout: $new_leaves leaves added for the new registers"

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------
# Every cell of the start stays where it is: those that were placed are
# locked for the legalizer and placed again after it, so only the new cells
# move into free sites. Every net whose pins changed or whose cells moved
# loses its wires and is routed again, and the rest keep theirs.

place_changed $block $start_cells [expr {[llength $new_cells] > 0}]
route_changed $block $start_nets $top_layer $reports

# ------------------------------------------------------------------------------
# Timing on the routed wires
# ------------------------------------------------------------------------------
# The signed-off layout met setup, hold and the electrical limits, so repair
# with no margin touches only the paths and nets that the change made. Each
# round routes what it changed, and the next starts from a new extraction. A
# round that gains less than 10 ps of setup, 5 ps of hold and no slew or load
# miss ends the repair, since what is left is then in the logic.
read_extraction $scratch
set timing_lines [list $timing_start [timing_line "edited"]]

# Electrical repair with a fifth of each limit in reserve, as in the frozen
# flow, since sign-off's extraction read some new nets of a trial up to 3%
# over the slew and load limits that the flow's extraction met. It runs only
# where the edit added cells.
if {[llength $new_cells] > 0} {
    set before [net_prints $block]
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    place_changed $block $start_cells 0
    route_changed $block $before $top_layer $reports
    read_extraction $scratch
    lappend timing_lines [timing_line "electrical"]
}
set repair_rounds 6
set gained 1
for {set round 1} {$round <= $repair_rounds && $gained && [misses $start_electrical]} {incr round} {
    set before_figures [list [worst_slack -max -scene ss] [worst_slack -min -scene ff] [electrical_misses]]
    set before [net_prints $block]
    global_route -start_incremental
    if {[electrical_misses] > $start_electrical} {
        repair_design
    }
    repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.0
    place_changed $block $start_cells 0
    route_changed $block $before $top_layer $reports
    read_extraction $scratch
    lappend timing_lines [timing_line "round $round"]
    lassign $before_figures setup hold electrical
    set gained [expr {[worst_slack -max -scene ss] > $setup + 0.01 || [worst_slack -min -scene ff] > $hold + 0.005
                      || [electrical_misses] < $electrical}]
}
set rerouted [llength [changed_nets $block $start_nets]]

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------
# The router's checker runs again on the filled layout. A signal net with two
# or more pins and no wire counts as unrouted.

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $reports/eco_final_antennas.rpt]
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

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set added 0
set removed_cells 0
set resized 0
set moved 0
set end_cells [cell_states $block]
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        incr added
    }
}
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} {
        incr removed_cells
        continue
    }
    set now [dict get $end_cells $name]
    if {[lindex $now 0] ne [lindex $state 0]} {
        incr resized
    }
    if {[lrange $now 1 3] ne [lrange $state 1 3]} {
        incr moved
    }
}
set limit [expr {int(0.02 * $placed_start)}]
set changed [expr {$moved + $resized}]

set report [open $reports/eco_layout.rpt w]
puts $report [format "%-36s %8s" figure count]
puts $report [format "%-36s %8d" "placed cells at the start" $placed_start]
puts $report [format "%-36s %8d" "cells added" $added]
puts $report [format "%-36s %8d" "cells removed" $removed_cells]
puts $report [format "%-36s %8d" "  of them dead logic of the change" $removed]
puts $report [format "%-36s %8d" "cells resized" $resized]
puts $report [format "%-36s %8d" "cells moved" $moved]
puts $report [format "%-36s %8d" "moved and resized" $changed]
puts $report [format "%-36s %8d" "limit, 2% of placed cells" $limit]
puts $report [format "%-36s %8d" "nets rerouted" $rerouted]
puts $report [format "%-36s %8d" "router violations" $violations]
puts $report [format "%-36s %8d" "antenna violations" $antennas]
puts $report [format "%-36s %8d" "unrouted nets" [llength $unrouted]]
foreach name [lrange $unrouted 0 19] {
    puts $report "    unrouted $name"
}
puts $report "\nTiming on extracted wires (setup at ss, hold at ff)"
foreach line $timing_lines {
    puts $report "    $line"
}
puts $report "\nNew scan flops, each after a flop of a chain and before its old successor"
foreach link $links {
    puts $report [format "    %-40s %-40s %s" {*}$link]
}
close $report

if {$changed > $limit} {
    puts "eco_layout: $changed cells moved or resized, over the limit of $limit"
}

save_stage
write_verilog [file rootname $::env(OUT)].v
