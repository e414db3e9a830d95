# ------------------------------------------------------------------------------
# floorplan.tcl: lane die, rows, pins, taps and power grid
# ------------------------------------------------------------------------------

source flow/common/load.tcl
read_views
read_verilog $::env(IN)
link_design kcp_lane
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------
# The die is as wide as the lane's slot in the top's row: a 3,150 um die less
# an 80 um corridor at each end and three 40 um channels, shared by four lanes.
# The core holds the cells at 60% after the scan swap, which turns every dfxtp
# into the larger sdfxtp of the same drive, so the height follows from the area.

set utilization 0.60
set die_width   [expr {(3150.0 - 2 * 80.0 - 3 * 40.0) / 4}]
set row_limit   880.0
set edge_margin 5.0

set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sky130_fd_sc_hd__dfxtp_(\d+)$} [$master getName] -> drive]} {
        set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_$drive]
        set scan_area [expr {$scan_area + ([$scan_master getWidth] - [$master getWidth]) \
                                           * [$master getHeight] / double($dbu * $dbu)}]
    }
}

set site       [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set core_left   [expr {ceil($edge_margin / $site_width) * $site_width}]
set core_width  [expr {floor(($die_width - 2 * $core_left) / $site_width) * $site_width}]
set core_bottom [expr {ceil($edge_margin / $row_height) * $row_height}]
set core_area   [expr {($cell_area + $scan_area) / $utilization}]

# The outline is held at the 305 rows that 60% gave at the RTL freeze of
# release 1.0, since the top's floorplan and the die area goal rest on it.
# The floor and the clock gates that came later fill it a little more.
set rows        305
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2 * $core_bottom}]

if {$die_height > $row_limit} {
    error "floorplan: the lane needs [format %.2f $die_height] um, over the top's $row_limit um row"
}

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] \
                     [expr {$core_bottom + $core_height}]]
make_tracks
source flow/lane/settings.tcl

set report [open $reports/floorplan_size.rpt w]
puts $report [format "%-18s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-18s %10.1f um2" "scan swap adds" $scan_area]
puts $report [format "%-18s %10.1f um2" "core area" [expr {$core_width * $core_height}]]
puts $report [format "%-18s %10.4f" "utilization" \
    [expr {($cell_area + $scan_area) / ($core_width * $core_height)}]]
puts $report [format "%-18s %10.2f x %.2f um" core $core_width $core_height]
puts $report [format "%-18s %10.2f x %.2f um" die $die_width $die_height]
puts $report [format "%-18s %10d" rows $rows]
puts $report [format "%-18s %10.2f um, %.2f um to spare" "top's lane row" $row_limit \
    [expr {$row_limit - $die_height}]]
close $report

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The clock enters at the middle of the south edge, where the top's branch comes
# up its channel. Control ports lie west of it, and the south operand and result
# buses east of it. The north buses sit straight above the south ones, so the
# operand and writeback logic forms one column fed from both bands.

set track_pitch 0.46
set group_gap   18.4
set end_margin  10.0

# Ports whose names start with the prefix, in bus order
proc ports_of {prefix} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $prefix* [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

# Widest whole-track pitch, at most 8 tracks, that fits the groups into length
proc row_pitch {groups length} {
    set count 0
    foreach group $groups {
        incr count [llength [ports_of $group]]
    }
    set free [expr {$length - ([llength $groups] - 1) * $::group_gap}]
    set tracks [expr {min(8, int($free / $count / $::track_pitch))}]
    if {$tracks < 2} {
        error "floorplan: [join $groups] do not fit into $length um"
    }
    expr {$tracks * $::track_pitch}
}

# Places the groups in a row from x along one edge; returns where each group begins.
proc place_row {groups x edge pitch} {
    set y [expr {$edge eq "south" ? 0.0 : $::die_height}]
    set starts {}
    foreach group $groups {
        lappend starts $x
        foreach name [ports_of $group] {
            place_pin -pin_name $name -layer met2 -location [list $x $y] -force_to_die_boundary
            set x [expr {$x + $pitch}]
        }
        set x [expr {$x + $::group_gap - $pitch}]
    }
    return $starts
}

set middle [expr {round($die_width / 2 / $site_width) * $site_width}]
set half   [expr {$middle - $group_gap - $end_margin}]
place_pin -pin_name clk -layer met2 -location [list $middle 0.0] -force_to_die_boundary

set control_groups {scan_ rst_n slot cmd_ sts_}
set pitch [row_pitch $control_groups $half]
place_row $control_groups $end_margin south $pitch

set data_groups {opd_s_ res_s_}
set pitch [row_pitch $data_groups $half]
set start [expr {$middle + $group_gap}]
lassign [place_row $data_groups $start south $pitch] operand_x result_x
place_row {opd_n_} $operand_x north $pitch
place_row {res_n_} $result_x  north $pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports left without a pin: $unplaced"
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Rails on met1 join vertical met4 straps that run the whole height of the die
# and are the lane's supply pins. The top's horizontal met5 straps land on them
# wherever they cross.

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

set_voltage_domain -power VPWR -ground VGND
define_pdn_grid -name lane_grid -pins met4 -starts_with POWER
add_pdn_stripe -grid lane_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane_grid -layer met4 -width 1.60 -spacing 6.40 -pitch 50.0 -offset 20.0 \
    -extend_to_boundary
add_pdn_connect -grid lane_grid -layers {met1 met4}
pdngen

save_stage
