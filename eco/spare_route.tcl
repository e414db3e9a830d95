# ------------------------------------------------------------------------------
# spare_route.tcl: spare reconnection and its routing, metal only
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source tools/route_hooks.tcl
set ::clock_tree_built 1

# The session reads the signed-off DEF, with the stubs to pins that the edits
# move already cut, since its wiring is spliced back into that same file.
read_views
read_def $::env(IN)
read_constraints
set level [string range $::env(LEVEL) 4 end]
source flow/$level/settings.tcl

set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORT_DIR)
set scratch $::env(SCRATCH)
set block [ord::get_db_block]

# New wire goes on met1 to met3, so that met4, via4 and met5 keep the
# signed-off shapes. Every net with wire above met3 is held, so the router's
# top layer can be met3 without routing any net anew; with a higher one it
# took a few moved nets onto met4. A net that cannot close on met1 to met3
# gets met4 in one more try, and the route report says which and why.
set low_layers   met1-met3
set wider_layers met1-met4
set low_top      met3
set wider_top    met4
set_routing_layers -signal $wider_layers -clock $wider_layers

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Pins of each signal net
proc net_prints {block} {
    set prints [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins port/[$bterm getName]
        }
        dict set prints [$net getName] [lsort $pins]
    }
    return $prints
}

# Layers of a net's wire
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

# Violations in a router report, and the nets that they name
proc route_violations {report} {
    if {![file exists $report]} {
        return {0 {}}
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        lappend nets [string map {\\ {}} $name]
    }
    list [regexp -all -line {^\s*violation type} $text] [lsort -unique $nets]
}

# Each call is held to a time, so that the stage stays within a few minutes
# of the test command. The router then leaves late nets as they are, so a
# changed net that is left without wire gets a last call of its own.
# The router stops where it finds no way into a pin. The session then marks
# that in a file of its own, and the stage reads the spares that the router
# named from the log once the session has ended, to leave them out in the
# next try.
proc route_changed {top reports {limit 0}} {
    set options [expr {$limit > 0 ? [list -droute_time_limit $limit] : {}}]
    if {[catch {detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer met1 \
            -top_routing_layer $top -bridge_antennas {*}$options -verbose 1} message]} {
        if {[string match *DRT-0073* $message]} {
            close [open $::env(SCRATCH).no_access w]
        }
        error $message
    }
    route_violations $reports/eco_route_drc.rpt
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# Each line makes a net or moves one pin of a spare or of a changed endpoint
# to a net. Cells are neither made nor moved.

set start_insts [llength [$block getInsts]]
set before [net_prints $block]
global_route -start_incremental

set edits [open $::env(ECO_EDITS)]
set count 0
set open_outputs {}
while {[gets $edits line] >= 0} {
    set fields [split [string trim $line]]
    if {![llength $fields]} {
        continue
    }
    switch [lindex $fields 0] {
        net {
            if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
                error "spare_route: net [lindex $fields 1] exists already"
            }
        }
        connect {
            lassign $fields kind name pin net_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "spare_route: no cell $name"
            }
            set iterm [$inst findITerm $pin]
            set net [$block findNet $net_name]
            if {$iterm eq "NULL" || $net eq "NULL"} {
                error "spare_route: no pin $name/$pin or no net $net_name"
            }
            if {[$iterm getNet] eq "NULL" && [$iterm isOutputSignal]} {
                lappend open_outputs $iterm
            }
            $iterm disconnect
            $iterm connect $net
        }
        default {
            error "spare_route: unknown edit: $line"
        }
    }
    incr count
}
close $edits

# A changed net keeps its wire, cut back where pins left it, and the router
# adds the branches to its new pins. New nets, and those whose cut wire would
# not have joined their pins, are routed whole.
set whole {}
set channel [open $::env(WHOLE_NETS)]
foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
        lappend whole $name
    }
}
close $channel

set changed {}
set kept {}
dict for {name pins} [net_prints $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    lappend changed $name
    if {$name ni $whole && [[$block findNet $name] getWire] ne "NULL"} {
        lappend kept $name
    }
}
puts "spare_route: $count edits, [llength $changed] nets with other pins, [llength $kept] of them keep their wire"

# ------------------------------------------------------------------------------
# Timing at placement
# ------------------------------------------------------------------------------
# A first look at the patch paths at ss and ff on wires estimated from the
# placement. The routed figures come from the extracted ECO layout.

set patch_pins {}
foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
            lappend patch_pins [sta::db_to_sta_pin $iterm]
        }
    }
}
estimate_parasitics -placement
set placed $reports/eco_placed_paths.rpt
close [open $placed w]
if {[llength $patch_pins]} {
    report_checks -through $patch_pins -path_delay max -scenes ss -format end -group_path_count 20 >> $placed
    report_checks -through $patch_pins -path_delay min -scenes ff -format end -group_path_count 20 >> $placed
}

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------
# Every routed net with wire on met4 or met5 turns special, its wires and vias
# copied as special shapes, so that the router takes them as fixed and moves
# none of them, and those layers keep their shapes. Nets on met1 to met3 alone
# stay as they are, and the router may move them aside where a changed net
# needs the room; the splice takes each net whose wiring came out different.
# A held net over a spare output that the patch takes is told in the notes,
# since it leaves the router less room to reach that pin.

set bin 10000
set pin_bins [dict create]
foreach iterm $open_outputs {
    set box [$iterm getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
            dict lappend pin_bins [list $i $j] $iterm
        }
    }
}

proc covers {box pin_bins bin} {
    set found {}
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
            if {![dict exists $pin_bins [list $i $j]]} {
                continue
            }
            foreach iterm [dict get $pin_bins [list $i $j]] {
                set pin [$iterm getBBox]
                if {[$box xMin] < [$pin xMax] && [$box xMax] > [$pin xMin] && [$box yMin] < [$pin yMax]
                    && [$box yMax] > [$pin yMin]} {
                    lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }
            }
        }
    }
    return $found
}

# A held net goes back to its own wire.
proc release {block name held_wires} {
    set net [$block findNet $name]
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    [dict get $held_wires $name] attach $net
}

set changed_set [dict create]
foreach name $changed {
    dict set changed_set $name 1
}
set held_wires [dict create]
set covering [dict create]
set tapped {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {[dict exists $changed_set $name]} {
        if {$name ni $kept} {
            odb::dbWire_destroy $wire
            continue
        }
        if {![llength [lsearch -all -inline -regexp [wire_layers $net] {^met[45]$}]]} {
            continue
        }
        lappend tapped $name
    }

    set over {}
    set upper 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "met1"} {
            lappend over {*}[covers [$shape getBox] $pin_bins $bin]
        } elseif {$layer in {met4 met5}} {
            set upper 1
        }
    }
    if {!$upper} {
        continue
    }
    if {[llength $over]} {
        dict set covering $name [lsort -unique $over]
    }

    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    $wire detach
    dict set held_wires $name $wire
    $net setSpecial
}
puts "spare_route: [dict size $held_wires] nets with met4 or met5 held, [dict size $covering] of them over a\
    spare output that the patch takes"

# A changed net whose kept wire reaches met4 or met5 is held like the others,
# so that the router changes none of its wire. Each of its new pins goes on a
# tap net of its own, which ends at a port box laid on the held wire, on met1
# to met3 near the pin. The held shape under the box is cut back by the
# layer's spacing on each side, so that the box is clear of it; the splice
# then joins the tap's wiring to the net's whole signed-off wire.
# The box sits where a track of the crossing layer meets the wire, so that a
# via reaches it: met2's tracks for a wire along x, met1's or met3's for one
# along y.
set tech [ord::get_db_tech]
proc crossing_tracks {block tech layer along_x} {
    if {$along_x} {
        return [[$block findTrackGrid [$tech findLayer met2]] getGridX]
    }
    set coordinates {}
    foreach name {met1 met3} {
        lappend coordinates {*}[[$block findTrackGrid [$tech findLayer $name]] getGridY]
    }
    lsort -integer -unique $coordinates
}

proc nearest_track {tracks value low high} {
    set best ""
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        if {$best eq "" || abs($track - $value) < abs($best - $value)} {
            set best $track
        }
    }
    return $best
}

# A wire piece where the router found no way into an earlier try's tap is
# not tapped again (the stage's file of such pieces, one net and box a line).
set tap_skip {}
if {[file exists $::env(SCRATCH).tap_skip]} {
    set skip_file [open $::env(SCRATCH).tap_skip]
    foreach line [split [read $skip_file] \n] {
        if {[llength $line] == 5} {
            lappend tap_skip $line
        }
    }
    close $skip_file
}

set taps {}
set tap_count 0
foreach name $tapped {
    set net [$block findNet $name]
    set old [dict get $before $name]
    foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$pin in $old} {
            continue
        }
        set target [$iterm getBBox]
        set tx [expr {([$target xMin] + [$target xMax]) / 2}]
        set ty [expr {([$target yMin] + [$target yMax]) / 2}]
        set best ""
        set best_distance inf
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getName] ni {met1 met2 met3}} {
                    continue
                }
                if {[list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $tap_skip} {
                    continue
                }
                set width [expr {min([$box getDX], [$box getDY])}]
                set spacing [$layer getSpacing]
                set along_x [expr {[$box getDX] >= [$box getDY]}]
                set margin [expr {2 * $width + $spacing}]
                set tracks [crossing_tracks $block $tech $layer $along_x]
                if {$along_x} {
                    set position [nearest_track $tracks $tx [expr {[$box xMin] + $margin}] [expr {[$box xMax] - $margin}]]
                    set x $position
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                } else {
                    set position [nearest_track $tracks $ty [expr {[$box yMin] + $margin}] [expr {[$box yMax] - $margin}]]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y $position
                }
                if {$position eq ""} {
                    continue
                }
                set distance [expr {abs($x - $tx) + abs($y - $ty)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $special $box $layer $width $spacing $along_x $position]
                }
            }
        }
        if {$best eq ""} {
            error "spare_route: no met1 to met3 wire of $name to tap for $pin"
        }
        lassign $best special box layer width spacing along_x position
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        set tap_box [list $x1 $y1 $x2 $y2]
        set half $width
        set cut [expr {$half + $spacing}]
        if {$along_x} {
            set anchor [list [expr {$position - $half}] $y1 [expr {$position + $half}] $y2]
            set pieces [list [list $x1 $y1 [expr {$position - $cut}] $y2] [list [expr {$position + $cut}] $y1 $x2 $y2]]
        } else {
            set anchor [list $x1 [expr {$position - $half}] $x2 [expr {$position + $half}]]
            set pieces [list [list $x1 $y1 $x2 [expr {$position - $cut}]] [list $x1 [expr {$position + $cut}] $x2 $y2]]
        }
        odb::dbSBox_destroy $box
        foreach piece $pieces {
            odb::dbSBox_create $special $layer {*}$piece NONE
        }

        set tap_name eco_tap_[incr tap_count]
        set tap [odb::dbNet_create $block $tap_name]
        set bterm [odb::dbBTerm_create $tap $tap_name]
        $bterm setIoType INPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$anchor
        $bpin setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $tap
        lappend changed $tap_name
        dict set changed_set $tap_name 1
        lappend taps [list $tap_name $name $pin]
        puts "spare_route: tap $tap_name of $name on $tap_box serves $pin"
    }
}
puts "spare_route: [llength $tapped] changed nets with met4 or met5 held, with [llength $taps] taps"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The changed nets are routed on met1 to met3. What is left after two routes
# gives the changed nets that the violations name met4, in one more route.

# Every net that the router may touch keeps to met1 to met3, also a changed
# net whose kept wire reaches met4 or met5, so that new branches join its
# wire below met4. (Held on its own layers, such nets took their branches
# onto met4 through new vias.)
set wider {}
if {[llength $changed]} {
    set low_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend low_nets $net
        }
    }
    hold_nets_on_layers $low_nets $low_layers
    global_route -end_incremental
    lassign [route_changed $low_top $reports 60] violations nets
    if {$violations > 0} {
        lassign [route_changed $low_top $reports 60] violations nets
    }
    if {$violations > 0} {
        set wider [lmap name $nets {expr {[dict exists $changed_set $name] && ![[$block findNet $name] isSpecial]
            ? $name : [continue]}}]
        puts "spare_route: $violations violations on $low_layers; $wider_layers for [join $wider]"
        # The router's top layer of the last call stays set, so the range
        # is given again before met4 is asked for.
        set_routing_layers -signal $wider_layers -clock $wider_layers
        global_route -start_incremental
        hold_nets_on_layers [lmap name $wider {$block findNet $name}] $wider_layers
        foreach name $wider {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        lassign [route_changed $wider_top $reports 120] violations nets
    }
}

# A changed net that a held call left without wire gets one more route.
set bare [lmap name $changed {expr {[[$block findNet $name] getWire] eq "NULL"
    && [llength [[$block findNet $name] getITerms]] + [llength [[$block findNet $name] getBTerms]] > 1 ? $name : [continue]}}]
if {[llength $bare]} {
    puts "spare_route: [llength $bare] changed nets have no wire yet"
    lassign [route_changed [expr {[llength $wider] ? $wider_top : $low_top}] $reports 180] violations nets
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# A gate pin over its antenna ratio gets a free spare diode of a full cluster
# within 60 um, by metal: the diode leaves its tie net for the pin's net. The
# pin's net keeps its wire and gains a branch; the tie net, whose wire still
# lands on the diode, is routed again whole. At most two rounds; what is left
# is reported.

proc antenna_pins {report} {
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set found [dict create]
    set net ""
    set pin ""
    foreach line $lines {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net [string map {\\ {}} $name]
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin [string map {\\ {}} $name]
        } elseif {[string match *VIOLATED* $line] && $net ne ""} {
            dict set found $net $pin
        }
    }
    return $found
}

set diode_reach 60000
set diodes {}
if {[llength $changed]} {
    for {set round 1} {$round <= 2} {incr round} {
        if {[check_antennas -report_file $reports/eco_route_antennas.rpt] == 0} {
            break
        }
        set repairs {}
        set taken {}
        dict for {name pin} [antenna_pins $reports/eco_route_antennas.rpt] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set target [$iterm getBBox]
            set best ""
            set best_distance $diode_reach
            foreach inst [$block getInsts] {
                if {![regexp {^spare_([a-z]\d+)_diode$} [$inst getName] -> cluster]} {
                    continue
                }
                set diode [$inst findITerm DIODE]
                if {[$diode getNet] eq "NULL" || [[$diode getNet] getName] ne "spare_${cluster}_tie_lo"
                    || [$inst getName] in $taken} {
                    continue
                }
                set box [$diode getBBox]
                set distance [expr {abs([$box xCenter] - [$target xCenter]) + abs([$box yCenter] - [$target yCenter])}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $diode $cluster]
                }
            }
            if {$best ne ""} {
                lappend repairs [list $name {*}$best]
                lappend taken [[[lindex $best 0] getInst] getName]
            }
        }
        if {![llength $repairs]} {
            break
        }
        global_route -start_incremental
        foreach repair $repairs {
            lassign $repair name diode cluster
            $diode disconnect
            $diode connect [$block findNet $name]
            lappend diodes [list [[$diode getInst] getName] $name]
            set tie [$block findNet spare_${cluster}_tie_lo]
            if {[$tie getWire] ne "NULL"} {
                odb::dbWire_destroy [$tie getWire]
            }
            set kept [lsearch -all -inline -not -exact $kept [$tie getName]]
            foreach net_name [list $name [$tie getName]] {
                if {$net_name ni $changed} {
                    lappend changed $net_name
                    dict set changed_set $net_name 1
                }
            }
            if {$name ni $kept} {
                lappend kept $name
            }
        }
        global_route -end_incremental
        lassign [route_changed [expr {[llength $wider] ? $wider_top : $low_top}] $reports 60] violations nets
        puts "spare_route: antenna round $round, [llength $repairs] diodes, $violations router violations"
    }
}

if {[llength [$block getInsts]] != $start_insts} {
    error "spare_route: routing added cells ([llength [$block getInsts]] against $start_insts)"
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
# The held nets get their own wires back, so that the DEF is whole; the
# splice takes the changed and moved nets from it.

dict for {name wire} $held_wires {
    release $block $name $held_wires
}
write_def $scratch.def

set names [open $scratch.nets w]
foreach name $changed {
    puts $names $name
}
close $names
set notes [open $scratch.notes w]
foreach name $wider {
    puts $notes "wider $name violations on $low_layers after two routes"
}
dict for {name pins} $covering {
    puts $notes "covering $name held with met4 or met5, met1 over [join $pins {, }]"
}
foreach name $kept {
    puts $notes "kept $name"
}
foreach item $taps {
    puts $notes "tap [lindex $item 0] [lindex $item 1] [lindex $item 2]"
}
foreach item $diodes {
    puts $notes "diode [lindex $item 0] on [lindex $item 1]"
}
close $notes
