# ------------------------------------------------------------------------------
# legalize.tcl: region joins and clock sink moves around legalization
# ------------------------------------------------------------------------------
# The bank strips are regions that keep other cells out, so a cell that the
# tree or a repair puts there for the strip's registers would be legalized out
# of the strip, in T5 up to 427 um. Such a cell joins the region of the
# registers it drives. The tree's legalizations hold the registers and clock
# sinks that an edit left alone where they stood. Later ones, after repairs
# on routes, let every cell move, since a repair buffer held off its place by
# locked registers was legalized into a 0.95 pF wire in a trial. Every
# legalization fails the stage where a clock sink moved further than a bound.

# Largest move of a clock sink in one legalization, in um. A leaf cluster
# spans about 60 um, so a sink moved this far still hangs near its leaf.
set sink_move_bound 25.0

proc legalize_microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Region that holds most loads of the inst's outputs, or NULL
proc load_region {inst} {
    set counts [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $inst} {
                dict incr counts [[$load getInst] getRegion]
            }
        }
    }
    if {![dict size $counts]} {
        return NULL
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 [dict get $counts]] 0
}

# A region whose registers fill less than half of it has room for the cells
# that serve them.
proc region_has_room {region} {
    set used 0.0
    foreach inst [$region getRegionInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set area 0.0
    foreach box [$region getBoundaries] {
        set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
    expr {$used < 0.5 * $area}
}

proc inside_region {inst region} {
    set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# A cell outside every region that stands inside the region of most of its
# loads joins that region, if the region has room. In a full region it would
# be legalized far along the region, and outside it stays near its loads.
proc join_regions {} {
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set region [load_region $inst]
        if {$region ne "NULL" && [region_has_room $region] && [inside_region $inst $region]} {
            $region addInst $inst
            incr joined
        }
    }
    puts "legalize: $joined cells joined the region of their loads"
    return $joined
}

# A leaf of the tree (a clock buffer or gate that drives registers alone)
# outside the region of most of its loads, where the
# region has room, moves to the middle of those loads and joins the region.
# The tree builder puts a leaf among its registers, and its own legalization
# then pushes a leaf out of a strip to the nearest free site, up to 280 um
# from the registers in a trial of this tree.
proc gather_leaves {} {
    set gathered {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set leaf 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set leaf 1
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isSequential]} {
                        set leaf 0
                    }
                }
            }
        }
        if {!$leaf} {
            continue
        }
        set region [load_region $inst]
        if {$region eq "NULL" || ![region_has_room $region] || [inside_region $inst $region]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [[$load getInst] getRegion] eq $region} {
                    lassign [$load getAvgXY] found x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $region addInst $inst
        lappend gathered [$inst getName]
    }
    puts "legalize: [llength $gathered] clock cells moved into the region of their loads"
    return $gathered
}

# Places of the clock sinks: every inst with an input on a clock net
proc clock_sink_places {} {
    set places [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set inst [$iterm getInst]
                dict set places [$inst getName] [$inst getLocation]
            }
        }
    }
    return $places
}

# Places and masters of every cell before an edit
proc legalize_begin {} {
    set ::legal_places [dict create]
    set ::legal_moved [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set ::legal_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
}

# Legalization with every register and clock sink that the edit left alone
# locked where it was, so that only logic cells make room for what the edit
# added, resized or moved; appends the clock sinks' moves to file. Without
# hold_sinks every cell may move, and only the bound holds the sinks.
proc legalize {label file {hold_sinks 1}} {
    set block [ord::get_db_block]
    set sinks [clock_sink_places]
    set gathered [gather_leaves]
    foreach name $gathered {
        dict set sinks $name [[$block findInst $name] getLocation]
        dict set ::legal_moved $name 1
    }
    join_regions
    set locked {}
    dict for {name entry} [expr {$hold_sinks ? $::legal_places : {}}] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ([[$inst getMaster] isSequential] || [dict exists $sinks $name])
            && [[$inst getMaster] getName] eq [lindex $entry 0]
            && [$inst getLocation] eq [lindex $entry 1] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set moves {}
    set added {}
    dict for {name place} $sinks {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        lassign $place x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [legalize_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        if {![dict exists $::legal_places $name] || [dict exists $::legal_moved $name]} {
            lappend added [list $distance $name]
        } elseif {$distance > 0} {
            lappend moves [list $distance $name]
        }
    }
    set moves [lsort -real -decreasing -index 0 $moves]
    set added [lsort -real -decreasing -index 0 $added]
    set worst [expr {[llength $moves] ? [lindex $moves 0 0] : 0.0}]
    set over 0
    foreach move $moves {
        if {[lindex $move 0] > $::sink_move_bound} {
            incr over
        }
    }
    set report [open $file a]
    puts $report [format "%-20s sinks %5d moved %5d worst %7.2f um over %.0f um %4d  added %5d worst %7.2f um  leaves gathered %d" \
        $label [dict size $sinks] [llength $moves] $worst $::sink_move_bound $over [llength $added] \
        [expr {[llength $added] ? [lindex $added 0 0] : 0.0}] [llength $gathered]]
    foreach move [concat [lrange $moves 0 4] [lrange $added 0 2]] {
        puts $report [format "    %8.2f um  %s" {*}$move]
    }
    close $report
    if {$over > 0} {
        error "legalize: $over clock sinks moved over $::sink_move_bound um in $label, worst $worst um ([lindex $moves 0 1])"
    }
}
