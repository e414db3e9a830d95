# ------------------------------------------------------------------------------
# scan_chains.tcl: sixteen chains through the lanes and the top's flops
# ------------------------------------------------------------------------------

source flow/common/load.tcl
load_stage
source flow/top/settings.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lanes           4
set chains_per_lane 4
set lockup_master   sky130_fd_sc_hd__dlxtn_1

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The clusters go in before the chains are stitched, so that each spare flop
# joins a chain like every other scan flop. Its D takes the cluster's tie and
# its scan enable the scan_en net, and the stitch below gives it SCD.

source flow/common/spare_cells.tcl
source flow/top/spare_places.tcl
insert_spares [spare_places] $::env(REPORT_DIR)/3_2_spare_cells.rpt

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
# Chain 4L+i enters at scan_in[4L+i], which the netlist already joins to lane
# L's scan_in[i], runs through that lane chain, leaves the lane at its
# scan_out[i] and, after a lockup latch, threads a share of the top's flops to
# scan_out[4L+i]. The latch is open while the clock is low, so a new bit from
# the lane reaches the top's first flop half a period after its launch, and
# skew between the levels up to that much cannot make the chain race.

proc lane_index {inst} {
    regexp {(\d+)} [$inst getName] -> index
    return $index
}

set lane_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kcp_lane"} {
        lappend lane_insts $inst
    }
}
set lane_insts [lsort -command {apply {{a b} {expr {[lane_index $a] - [lane_index $b]}}}} $lane_insts]
if {[llength $lane_insts] != $lanes} {
    error "scan_chains: found [llength $lane_insts] lanes"
}

set clock_net [[$block findBTerm clk] getNet]

# ------------------------------------------------------------------------------
# Share of the top's flops
# ------------------------------------------------------------------------------
# The flops are cut into four vertical strips of equal count, one for each lane
# from west to east, and each strip into four groups of equal count from south
# to north, one for each chain of that lane.

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdf[rx]tp_} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
if {$count < $lanes * $chains_per_lane} {
    error "scan_chains: $count scan flops for [expr {$lanes * $chains_per_lane}] chains"
}

# Splits items into parts of equal count after sorting on one index
proc split_even {items parts index} {
    set items [lsort -integer -index $index $items]
    set total [llength $items]
    set result {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend result [lrange $items [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]]
    }
    return $result
}

# Snake order through row bands, from the band nearest start_y, beginning in
# the direction away from start_x
proc snake {flops start_x start_y band} {
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    set ys [lmap flop $flops {lindex $flop 2}]
    if {[tcl::mathop::+ {*}$ys] / [llength $ys] < $start_y} {
        set keys [lreverse $keys]
    }
    set xs [lmap flop $flops {lindex $flop 1}]
    set eastward [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] >= $start_x}]
    set order {}
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    lmap flop $order {lindex $flop 0}
}

set band [expr {round(2 * 2.72 * $dbu)}]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Net on a flop's output, made if nothing reads it yet
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set suffix [string tolower [string map {[ _ ] {}} $pin]]
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_$suffix]
        $iterm connect $net
    }
    return $net
}

# Drops a net that nothing reads, with its drivers once they drive nothing,
# back through their inputs (the tie cells of a constant output)
proc drop_if_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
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
                lappend inputs $other
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                drop_if_unread $input
            }
        }
    }
}

set tie_net [$block findNet scan_tie_lo]
$tie_net setDoNotTouch 0
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-16s %6s  %-44s %-44s" chain lane flops first last]

set strips [split_even $flops $lanes 1]
foreach lane $lane_insts strip $strips {
    set groups [split_even $strip $chains_per_lane 2]
    set index [lane_index $lane]
    for {set chain 0} {$chain < $chains_per_lane} {incr chain} {
        set number [expr {$index * $chains_per_lane + $chain}]

        # Cut the lane's scan output from the port, with any buffer that
        # placement put between them.
        set port [$block findBTerm scan_out\[$number\]]
        set port_net [$port getNet]
        $port disconnect
        if {$port_net ne "NULL"} {
            drop_if_unread $port_net
        }
        set lane_out [$lane findITerm scan_out\[$chain\]]
        set lane_net [output_net $lane scan_out\[$chain\]]
        if {[llength [$lane_net getITerms]] != 1 || [llength [$lane_net getBTerms]] != 0} {
            error "scan_chains: [$lane getName]/scan_out\[$chain\] drives more than scan_out\[$number\]"
        }

        # Lockup latch just south of the lane's pin
        lassign [$lane_out getAvgXY] found pin_x pin_y
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$number]
        [$latch findITerm D] connect $lane_net
        [$latch findITerm GATE_N] connect $clock_net
        $latch setLocation $pin_x [expr {$pin_y - round(5.44 * $dbu)}]
        $latch setPlacementStatus PLACED
        set previous [output_net $latch Q]

        set members [snake [lindex $groups $chain] $pin_x $pin_y $band]
        foreach inst $members {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $previous
            set previous [output_net $inst Q]
        }
        $port connect $previous

        puts $report [format "%-6d %-16s %6d  %-44s %-44s" $number "[$lane getName]/$chain" \
            [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}
close $report

# Every scan input now comes from a chain, so the tie must have no reader left.
drop_if_unread $tie_net
if {[$block findNet scan_tie_lo] ne "NULL"} {
    error "scan_chains: scan inputs left on the tie"
}

save_stage
