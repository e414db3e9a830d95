# ------------------------------------------------------------------------------
# spare_places.tcl: places of the top's spare clusters, from the floorplan
# ------------------------------------------------------------------------------

# Rectangles (um) of the places by name: the south band west and east of the
# first channel, the north band below and above the write select regions, the
# edge strips, the end corridors of the lane row, the ends of the bank rows
# and the gaps between banks
proc spare_places {} {
    set block [ord::get_db_block]
    lassign [spare_core] core_left core_bottom core_right core_top

    set lanes {}
    set banks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set place [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
        if {[[$inst getMaster] getName] eq "kcp_lane"} {
            lappend lanes $place
        } else {
            lappend banks $place
        }
    }
    set lanes [lsort -real -index 0 $lanes]
    if {[llength $lanes] != 4 || [llength $banks] != 8} {
        error "spare_places: found [llength $lanes] lanes and [llength $banks] banks"
    }
    lassign [lindex $lanes 0] lane_left lane_bottom first_right lane_top
    set last_right [lindex $lanes end 2]

    set south {}
    set north {}
    foreach bank [lsort -real -index 0 $banks] {
        if {[lindex $bank 3] <= $lane_bottom} {
            lappend south $bank
        } else {
            lappend north $bank
        }
    }

    set select_bottom inf
    set select_top 0.0
    foreach region [$block getRegions] {
        if {[string match north_select_* [$region getName]]} {
            foreach box [$region getBoundaries] {
                set select_bottom [expr {min($select_bottom, [spare_um [$box yMin]])}]
                set select_top    [expr {max($select_top, [spare_um [$box yMax]])}]
            }
        }
    }
    if {$select_bottom == inf} {
        error "spare_places: no north write select region"
    }

    set south_bottom [lindex $south 0 1]
    set south_top    [lindex $south 0 3]
    set north_bottom [lindex $north 0 1]
    set north_top    [lindex $north 0 3]

    set ends {}
    set gaps {}
    foreach row [list $south $north] {
        set y1 [lindex $row 0 1]
        set y2 [lindex $row 0 3]
        lappend ends [list $core_left $y1 [lindex $row 0 0] $y2] [list [lindex $row end 2] $y1 $core_right $y2]
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            lappend gaps [list [lindex $left 2] $y1 [lindex $right 0] $y2]
        }
    }

    dict create \
        south_west [list [list $core_left $south_top $first_right $lane_bottom]] \
        south_east [list [list $first_right $south_top $core_right $lane_bottom]] \
        north_low  [list [list $core_left $lane_top $core_right $select_bottom]] \
        north_high [list [list $core_left $select_top $core_right $north_bottom]] \
        strips     [list [list $core_left $core_bottom $core_right $south_bottom] \
                         [list $core_left $north_top $core_right $core_top]] \
        corridors  [list [list $core_left $lane_bottom $lane_left $lane_top] \
                         [list $last_right $lane_bottom $core_right $lane_top]] \
        bank_ends  $ends \
        gaps       $gaps
}
