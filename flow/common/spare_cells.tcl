# ------------------------------------------------------------------------------
# spare_cells.tcl: spare clusters on a grid over the placed logic
# ------------------------------------------------------------------------------

proc spare_um  {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc spare_dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Core box in um
proc spare_core {} {
    set core [[ord::get_db_block] getCoreArea]
    list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]
}

# Cells that count as logic: no taps, fill, diodes, blocks or spares
proc spare_is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
          && ![string match spare_* [$inst getName]]}
}

# ------------------------------------------------------------------------------
# Site map
# ------------------------------------------------------------------------------
# Each row keeps the spans that fixed cells, blockages, closed regions and the
# cells of open regions take, and the spares placed so far. Other movable
# cells stay out of the map: detailed placement legalizes them around the
# fixed spares.

proc spare_add_span {box} {
    lassign $box x1 y1 x2 y2
    set first [lsearch -sorted -integer -bisect $::spare_row_ys [expr {$y1 - $::spare_row_height + 1}]]
    for {set index [expr {max($first, 0)}]} {$index < [llength $::spare_row_ys]} {incr index} {
        set y [lindex $::spare_row_ys $index]
        if {$y >= $y2} {
            break
        }
        if {$y + $::spare_row_height <= $y1} {
            continue
        }
        foreach row [dict get $::spare_rows_at $y] {
            lassign [lindex $::spare_rows $row] row_y row_x1 row_x2
            if {$x2 > $row_x1 && $x1 < $row_x2} {
                dict lappend ::spare_taken $row [list $x1 $x2]
            }
        }
    }
}

proc spare_box {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_map {open_regions} {
    set block [ord::get_db_block]
    set ::spare_rows {}
    set ::spare_rows_at [dict create]
    set ::spare_taken [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        dict lappend ::spare_rows_at [$box yMin] [llength $::spare_rows]
        lappend ::spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
        set ::spare_row_height [$site getHeight]
    }
    set ::spare_row_ys [lsort -integer [dict keys $::spare_rows_at]]

    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst getRegion] ne "NULL"} {
            spare_add_span [spare_box $inst]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            set box [$blockage getBBox]
            spare_add_span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set ::spare_regions {}
    foreach region [$block getRegions] {
        set open 0
        foreach pattern $open_regions {
            if {[string match $pattern [$region getName]]} {
                set open 1
            }
        }
        if {$open} {
            lappend ::spare_regions $region
            continue
        }
        foreach box [$region getBoundaries] {
            spare_add_span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# A spare inside an open region joins it, so that a repair beside the spare
# (an antenna buffer at its input, say) is placed in the region too.
proc spare_join_region {inst} {
    lassign [spare_box $inst] x1 y1 x2 y2
    foreach region $::spare_regions {
        foreach box [$region getBoundaries] {
            if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
                $region addInst $inst
                return
            }
        }
    }
}

# Nearest free spot to a point for a cell of some width, within window um;
# returns {row x} in database units and takes it.
proc spare_take {width target_x target_y window} {
    set reach [spare_dbu $window]
    set best {}
    set best_cost inf
    set first [lsearch -sorted -integer -bisect $::spare_row_ys [expr {$target_y - $reach}]]
    for {set index [expr {max($first, 0)}]} {$index < [llength $::spare_row_ys]} {incr index} {
        set y [lindex $::spare_row_ys $index]
        if {$y > $target_y + $reach} {
            break
        }
        set dy [expr {$y + $::spare_row_height / 2.0 - $target_y}]
        if {abs($dy) >= $best_cost} {
            continue
        }
        foreach row [dict get $::spare_rows_at $y] {
            lassign [lindex $::spare_rows $row] row_y row_x1 row_x2 step
            set spans [lsort -integer -index 0 [expr {[dict exists $::spare_taken $row] ? [dict get $::spare_taken $row] : {}}]]
            lappend spans [list $row_x2 $row_x2]
            set free_x $row_x1
            foreach span $spans {
                lassign $span x1 x2
                if {$x1 - $free_x >= $width} {
                    set low  $free_x
                    set high [expr {$x1 - $width}]
                    set x [expr {$target_x - $width / 2}]
                    set x [expr {$row_x1 + round(double($x - $row_x1) / $step) * $step}]
                    set x [expr {min(max($x, $row_x1 + int(ceil(double($low - $row_x1) / $step)) * $step),
                                     $row_x1 + int(floor(double($high - $row_x1) / $step)) * $step)}]
                    set cost [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
                    if {$x >= $low && $x <= $high && $cost < $best_cost} {
                        set best_cost $cost
                        set best [list $row $x]
                    }
                }
                set free_x [expr {max($free_x, $x2)}]
            }
        }
    }
    if {![llength $best]} {
        return {}
    }
    lassign $best row x
    dict lappend ::spare_taken $row [list $x [expr {$x + $width}]]
    return $best
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# Cells by 100 um bins, each as {x y clock}: logic cells, or the registers
# with the net on their clock pin
proc spare_bins {kind} {
    set bins [dict create]
    set size [spare_dbu 100.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set clock ""
        if {$kind eq "registers"} {
            set master [$inst getMaster]
            set pin [$inst findITerm CLK]
            if {![$master isSequential] || [string match *dlclkp* [$master getName]] || $pin eq "NULL"
                || [$pin getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
                continue
            }
            set clock [$pin getNet]
        } elseif {![spare_is_logic $inst]} {
            continue
        }
        lassign [spare_box $inst] x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        dict lappend bins [list [expr {$x / $size}] [expr {$y / $size}]] [list $x $y $clock]
    }
    return $bins
}

# Nearest item of the bins to a point within 300 um: {distance_um clock}, or
# {inf {}} where there is none
proc spare_nearest {bins x y} {
    set size [spare_dbu 100.0]
    set best inf
    set clock {}
    for {set i -3} {$i <= 3} {incr i} {
        for {set j -3} {$j <= 3} {incr j} {
            set key [list [expr {int($x / $size) + $i}] [expr {int($y / $size) + $j}]]
            if {![dict exists $bins $key]} {
                continue
            }
            foreach item [dict get $bins $key] {
                set distance [expr {hypot([lindex $item 0] - $x, [lindex $item 1] - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set clock [lindex $item 2]
                }
            }
        }
    }
    list [expr {$best == inf ? inf : [spare_um $best]}] $clock
}

# The clock of the register nearest to a spare flop. The flop hangs on the
# leaf that serves its neighbours, free or gated, since a branch of its own
# to each spare flop costs more clock power than the levels' goals leave. A
# flop with no register within 300 um, in a corridor, takes the free clock.
proc spare_flop_clock {registers inst} {
    lassign [spare_box $inst] x1 y1 x2 y2
    lassign [spare_nearest $registers [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] distance clock
    if {$clock eq ""} {
        set clock [[[ord::get_db_block] findBTerm clk] getNet]
    }
    return $clock
}

# Creates one cluster around a grid point: the flop as near the point as the
# rows allow, the other cells as near the flop. Returns the flop's place in
# um and its clock net.
# The tie cell stands between the two kinds that follow the flop, with one
# site free on each side: conb_1 breaks the kit's npc.2 rule beside several
# cells, and its fixed neighbours keep the placer from filling those sites.
proc spare_cluster {name mix point registers enable_net} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    lassign $point x y
    set target_x [spare_dbu $x]
    set target_y [spare_dbu $y]

    set kinds [dict get $::spare_mixes $mix]
    set units [list [lrange $kinds 0 1] [concat [lrange $kinds 2 3] tie conb_1 [lrange $kinds 4 5]]]
    foreach {kind master_name} [lrange $kinds 6 end] {
        lappend units [list $kind $master_name]
    }

    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    set flop_at {}
    foreach unit $units {
        set masters {}
        set width 0
        foreach {kind master_name} $unit {
            set master [$db findMaster sky130_fd_sc_hd__$master_name]
            if {$master eq "NULL"} {
                error "spare_cells: no master sky130_fd_sc_hd__$master_name"
            }
            lappend masters $kind $master
            set width [expr {$width + [$master getWidth]}]
        }
        set step [[[lindex [$block getRows] 0] getSite] getWidth]
        set gaps [expr {[llength $unit] > 2 ? 2 : 0}]
        set spot [spare_take [expr {$width + $gaps * $step}] $target_x $target_y 80.0]
        if {![llength $spot]} {
            error "spare_cells: no free site for $name near ([format %.1f $x], [format %.1f $y]) um"
        }
        lassign $spot row site_x
        lassign [lindex $::spare_rows $row] row_y row_x1 row_x2 step orient

        foreach {kind master} $masters {
            if {$kind eq "tie"} {
                incr site_x $step
            }
            set inst [odb::dbInst_create $block $master ${name}_$kind]
            $inst setOrient $orient
            $inst setLocation $site_x $row_y
            $inst setPlacementStatus LOCKED
            spare_join_region $inst
            incr site_x [$master getWidth]
            if {$kind eq "tie"} {
                incr site_x $step
            }

            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [$mterm getName]
                if {$kind eq "tie"} {
                    if {$pin eq "LO"} {
                        $iterm connect $tie_net
                    }
                } elseif {$kind eq "flop"} {
                    switch $pin {
                        D   { $iterm connect $tie_net }
                        CLK { $iterm connect [spare_flop_clock $registers $inst] }
                        SCE { $iterm connect $enable_net }
                    }
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }

            if {$kind eq "flop"} {
                lassign [spare_box $inst] x1 y1 x2 y2
                set target_x [expr {($x1 + $x2) / 2}]
                set target_y [expr {($y1 + $y2) / 2}]
                set flop_at [list [spare_um $target_x] [spare_um $target_y] [[[$inst findITerm CLK] getNet] getName]]
            }
            lappend ::spare_insts $inst
        }
    }
    return $flop_at
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------
# places is a dict of rectangles (um) by name. Each grid of the settings splits
# each rectangle of its place evenly into rows and columns and puts a point at
# the middle of each part. A point gets a cluster where a placed logic cell
# lies within the reach, or always in a place whose grid says so. The mixes of
# a grid are taken in turn as on a checkerboard.

proc insert_spares {places report_file} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm scan_en] getNet]
    if {$enable_net eq "NULL"} {
        error "spare_cells: scan_en drives no net"
    }

    # Placement holds the scan enable as one net until its tree is built. The
    # hold is lifted while the spare flops join it.
    set enable_held [$enable_net isDoNotTouch]
    $enable_net setDoNotTouch 0

    spare_map $::spare_open_regions
    set logic [spare_bins logic]
    set registers [spare_bins registers]
    set ::spare_insts {}
    set clusters {}
    set numbers [dict create]
    foreach {letter place rows columns mixes keep} $::spare_grids {
        if {![dict exists $places $place]} {
            error "spare_cells: no place $place"
        }
        foreach box [dict get $places $place] {
            lassign $box x1 y1 x2 y2
            for {set row 0} {$row < $rows} {incr row} {
                for {set column 0} {$column < $columns} {incr column} {
                    set x [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}]
                    set y [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]
                    set nearest [lindex [spare_nearest $logic [spare_dbu $x] [spare_dbu $y]] 0]
                    if {$keep ne "always" && $nearest > $::spare_reach} {
                        continue
                    }
                    set mix [lindex $mixes [expr {($row + $column) % [llength $mixes]}]]
                    dict incr numbers $letter
                    set name [format "spare_%s%03d" $letter [expr {[dict get $numbers $letter] - 1}]]
                    set flop [spare_cluster $name $mix [list $x $y] $registers $enable_net]
                    lappend clusters [list $name $place $mix $x $y {*}$flop $nearest]
                }
            }
        }
    }
    global_connect
    $enable_net setDoNotTouch $enable_held

    # Spares other than the flops, and their ties, are held from every repair.
    # The flops stay free until the tree is built, since the tree builder must
    # connect their clock pins.
    foreach inst $::spare_insts {
        if {![string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach cluster $clusters {
        [$block findNet [lindex $cluster 0]_tie_lo] setDoNotTouch 1
    }

    spare_report $clusters $report_file
    return [llength $clusters]
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
# The record of every cluster and cell as inserted, which the spare report
# compares with the final layout.

proc spare_report {clusters file} {
    set block [ord::get_db_block]
    set logic 0
    foreach inst [$block getInsts] {
        if {[spare_is_logic $inst]} {
            incr logic
        }
    }
    set cells 0
    set ties 0
    foreach inst $::spare_insts {
        if {[string match *_tie [$inst getName]]} {
            incr ties
        } else {
            incr cells
        }
    }

    set report [open $file w]
    puts $report [format "%d clusters, %d spare cells and %d ties beside %d placed logic cells" \
        [llength $clusters] $cells $ties $logic]
    puts $report ""
    puts $report [format "%-12s %-12s %-6s %9s %9s %9s %9s %12s  %s" cluster place mix "grid x" "grid y" \
        "flop x" "flop y" "logic (um)" "flop clock"]
    foreach cluster $clusters {
        lassign $cluster name place mix x y flop_x flop_y clock nearest
        puts $report [format "%-12s %-12s %-6s %9.2f %9.2f %9.2f %9.2f %12s  %s" [string range $name 6 end] \
            $place $mix $x $y $flop_x $flop_y [expr {$nearest == inf ? "none" : [format %.1f $nearest]}] $clock]
    }
    puts $report ""
    puts $report [format "%-22s %-32s %10s %10s %6s" instance master "x (um)" "y (um)" orient]
    foreach inst $::spare_insts {
        lassign [$inst getLocation] x y
        puts $report [format "%-22s %-32s %10.3f %10.3f %6s" [$inst getName] [[$inst getMaster] getName] \
            [spare_um $x] [spare_um $y] [$inst getOrient]]
    }
    close $report
}
