# ------------------------------------------------------------------------------
# scan_chains.tcl: stitch the scan flops into four chains by location
# ------------------------------------------------------------------------------

source flow/common/load.tcl
load_stage
source flow/lane/settings.tcl

set block [ord::get_db_block]
set chains 4

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The clusters go in before the chains are stitched, so that each spare flop
# joins a chain like every other scan flop. Its D takes the cluster's tie and
# its scan enable the scan_en net, and the stitch below gives it SCD.

source flow/common/spare_cells.tcl
insert_spares [dict create core [list [spare_core]]] $::env(REPORT_DIR)/3_2_spare_cells.rpt

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# The flops are cut into four vertical strips of equal count, one chain each,
# from west to east. A chain climbs the west half of its strip and comes down
# the east half, row band by row band in alternating direction, so both of its
# ends lie at the south edge with the scan pins.

set band_height [expr {2 * 2.72}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
    error "scan_chains: $count scan flops for $chains chains"
}

# Snake order of a set of flops through row bands, upward or downward
proc snake {flops upward band} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 2] / ($band * $dbu))}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set climb   [snake [lrange $strip 0 [expr {$middle - 1}]] 1 $band_height]
    set descent [snake [lrange $strip $middle end] 0 $band_height]
    lappend order [lmap flop [concat $climb $descent] {lindex $flop 0}]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Net on a port, made if the port has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
        $bterm connect $net
    }
    return $net
}

# Net on a flop's output, made if nothing reads it yet
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

# Drops a net that nothing reads, with its drivers once they drive nothing,
# back through their inputs (the tie cells and buffers of a constant output)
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
puts $report [format "%-6s %6s  %-40s %-40s" chain flops first last]

for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [port_net scan_in\[$chain\]]
    set members [lindex $order $chain]
    foreach inst $members {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net $inst]
    }

    set scan_out [$block findBTerm scan_out\[$chain\]]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        drop_if_unread $old_net
    }
    $scan_out connect $previous

    puts $report [format "%-6d %6d  %-40s %-40s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# Every scan input now comes from a chain, so the tie must have no reader left.
drop_if_unread $tie_net
if {[$block findNet scan_tie_lo] ne "NULL"} {
    error "scan_chains: scan inputs left on the tie"
}

save_stage
