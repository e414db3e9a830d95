# ------------------------------------------------------------------------------
# clock_tree.tcl: top clock trunk, branches, leaf trees and repair
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/clock_report.tcl
source flow/top/clock_levels.tcl
source flow/top/legalize.tcl
load_stage
source flow/top/settings.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu     {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
# The lane row and the crossings are found from the placed lanes: the west
# corridor, the three channels and the east corridor, from west to east.

set lanes {}
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        kcp_lane                          { lappend lanes $inst }
        sky130_sram_2kbyte_1rw1r_32x512_8 { lappend banks $inst }
    }
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
if {[llength $lanes] != 4 || [llength $banks] != 8} {
    error "clock_tree: found [llength $lanes] lanes and [llength $banks] banks"
}

set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set row_bottom  [microns [[[lindex $lanes 0] getBBox] yMin]]
set row_top     [microns [[[lindex $lanes 0] getBBox] yMax]]

set south_bank_top 0.0
foreach bank $banks {
    set box [$bank getBBox]
    if {[microns [$box yMax]] < $row_bottom} {
        set south_bank_top [expr {max($south_bank_top, [microns [$box yMax]])}]
    }
}

set crossings [list [expr {($core_left + [microns [[[lindex $lanes 0] getBBox] xMin]]) / 2}]]
foreach west [lrange $lanes 0 2] east [lrange $lanes 1 3] {
    lappend crossings [expr {([microns [[$west getBBox] xMax]] + [microns [[$east getBBox] xMin]]) / 2}]
}
lappend crossings [expr {([microns [[[lindex $lanes 3] getBBox] xMax]] + $core_right) / 2}]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# A tree of small buffers costs about 1.8 ns/mm at ss, and the north-east
# sinks lie about 4.8 mm of route from the clock pin, so the trunk is built
# here from strong buffers. A root beside the pin feeds a spine along the
# middle of the south band with one buffer below each crossing, about 0.77 mm
# apart. Each spine buffer drives its neighbour, a tap for the south band around
# it, the clock pin of the lane east of it and a branch buffer at the south
# mouth of its crossing, which drives the branch up the crossing to a tap in
# the north band. Trunk nets get double width and spacing on the clock layers.

set trunk_cell sky130_fd_sc_hd__clkbuf_16
set spine_y    [expr {($south_bank_top + $row_bottom) / 2}]
set north_y    [expr {$row_top + 35.0}]
set lane_tap_offset 8.0

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

create_ndr -name clock_trunk -width {met3:met5 *2} -spacing {met3:met5 *2}

proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create [ord::get_db_block] \
        [[ord::get_db] findMaster $::trunk_cell] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $inst
}

proc output_of {inst} {
    [$inst findITerm X] getNet
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

legalize_begin

set root [trunk_buffer clock_root [expr {$core_left + 4.0}] $core_bottom $clock_net]
set trunk [list $root]

# The root feeds the spine buffer below channel 1, which feeds those of the
# west corridor and of channel 2, and the spine runs on east from there. The
# eastern taps, the latest, then sit one stage nearer the root.
set spine_parents {1 root 1 2 3}
set spine      [lrepeat 5 {}]
set north_taps [lrepeat 5 {}]
set south_taps [lrepeat 5 {}]
foreach index {1 0 2 3 4} {
    set parent [lindex $spine_parents $index]
    set input [output_of [expr {$parent eq "root" ? $root : [lindex $spine $parent]}]]
    set x [lindex $crossings $index]
    set spine_buffer [trunk_buffer clock_spine_$index $x $spine_y $input]
    lset spine $index $spine_buffer
    set input [output_of $spine_buffer]
    set branch [trunk_buffer clock_branch_$index [expr {$x - 12.0}] [expr {$row_bottom - 12.0}] $input]
    lappend trunk $branch
    lset north_taps $index [trunk_buffer clock_north_$index $x $north_y [output_of $branch]]
    lset south_taps $index [trunk_buffer clock_south_$index [expr {$x + 12.0}] $spine_y $input]
}
lappend trunk {*}$spine

# Lane pins
set lane_taps {}
foreach lane $lanes index {0 1 2 3} {
    set pin [$lane findITerm clk]
    lassign [$pin getAvgXY] found x y
    set tap [trunk_buffer clock_lane_$index [microns $x] [expr {[microns $y] - $lane_tap_offset}] \
        [output_of [lindex $spine $index]]]
    $pin disconnect
    $pin connect [output_of $tap]
    lappend lane_taps $tap
}

# ------------------------------------------------------------------------------
# Sinks to taps
# ------------------------------------------------------------------------------
# Each sink goes to the tap of the nearest crossing, in the north band if it
# lies north of the lane row's middle and in the south band otherwise.

set row_middle [expr {($row_bottom + $row_top) / 2}]

# Tap that serves a pin's place
proc tap_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set best 0
    foreach crossing $::crossings index {0 1 2 3 4} {
        if {abs($x - $crossing) < abs($x - [lindex $::crossings $best])} {
            set best $index
        }
    }
    set taps [expr {[microns $y] > $::row_middle ? $::north_taps : $::south_taps}]
    lindex $taps $best
}

# Clock gates
# The registers of each gate under each tap are split into clusters of at
# most gate_cluster within gate_span um, and each cluster gets a copy of the
# gate among its registers, which drives them directly. Beside each tap
# buffer a gate tap, fed from the same net, drives the copies under it
# through a tree of its own, and the gate taps are balanced with the others.
# A gated register then lies as deep below the trunk as a free one. In T5
# each gate hung at a leaf of its tap's tree with a tree of its own below,
# four levels deeper, and every other tap was delayed to it. Every copy has
# the gate's enable and test enable, so it gates exactly as the gate does.
# The copies and the trees that feed them run on every cycle, so a cluster
# may hold up to 128 registers: 24 registers a copy (729 copies) drew 7.9 mW
# in T6. A cluster spans at most 150 um, since a copy whose registers lie
# spread along a bank drives them through two buffer levels where others need
# one, and 400 um put 0.88 ns of skew between the bank port registers.
set gate_cell    sky130_fd_sc_hd__sdlclkp_4
set gate_cluster 128
set gate_span    150.0

# Clusters of at most limit pins within span um, split across the longer side
proc split_pins {pins limit span} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set width  [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {[llength $pins] == 1 || ([llength $pins] <= $limit && $width + $height <= $span)} {
        return [list $pins]
    }
    set keyed [lmap iterm $pins x $xs y $ys {list [expr {$width >= $height ? $x : $y}] $iterm}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
           [split_pins [lrange $sorted $half end] $limit $span]
}

set gates {}
set gate_copies {}
foreach gate [$block getInsts] {
    if {![regexp {__sdlclkp_} [[$gate getMaster] getName]]} {
        continue
    }
    lappend gates $gate
    set groups [dict create]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend groups [tap_of $iterm] $iterm
        }
    }
    set number 0
    dict for {tap members} $groups {
        foreach cluster [split_pins $members $gate_cluster $gate_span] {
            set name [$gate getName]_[incr number]
            set copy [odb::dbInst_create $block [$db findMaster $gate_cell] $name]
            foreach pin {GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm CLK] connect $clock_net
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            set xs {}
            set ys {}
            foreach iterm $cluster {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
                $iterm disconnect
                $iterm connect $net
            }
            set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set nearest [lindex $cluster 0]
            set best inf
            foreach iterm $cluster x $xs y $ys {
                set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $iterm
                }
            }
            $copy setLocation {*}[[$nearest getInst] getLocation]
            $copy setPlacementStatus PLACED
            if {[[$nearest getInst] getRegion] ne "NULL" && [region_has_room [[$nearest getInst] getRegion]]} {
                [[$nearest getInst] getRegion] addInst $copy
            }
            lappend gate_copies $copy
        }
    }
}
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output
}
puts "clock_tree: [llength $gates] gates replaced by [llength $gate_copies] copies"

# The copies stand where they fit before the tree is built.
file delete $reports/4_1_sink_moves.rpt
legalize "gate copies" $reports/4_1_sink_moves.rpt

foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getMaster] eq [[lindex $lanes 0] getMaster] || [$iterm getInst] eq $root} {
        continue
    }
    set tap [tap_of $iterm]
    $iterm disconnect
    $iterm connect [output_of $tap]
}

# Gate taps
set gate_taps [dict create]
foreach copy $gate_copies {
    set pin [$copy findITerm CLK]
    set tap [driver_of [$pin getNet]]
    if {![dict exists $gate_taps $tap]} {
        lassign [$tap getLocation] x y
        dict set gate_taps $tap [trunk_buffer [$tap getName]_gates [expr {[microns $x] - 6.0}] [microns $y] \
            [[$tap findITerm A] getNet]]
    }
    $pin disconnect
    $pin connect [output_of [dict get $gate_taps $tap]]
}
set gate_taps [dict values $gate_taps]

foreach inst [concat $trunk $north_taps $south_taps $lane_taps $gate_taps] {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm A] getNet] getName]
}

set tap_nets [lmap tap [concat $north_taps $south_taps $gate_taps] {[output_of $tap] getName}]

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

set leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set leaf_skew    0.15

set gated_nets [lmap copy $gate_copies {[[$copy findITerm GCLK] getNet] getName}]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $leaf_buffers \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -max_skew $leaf_skew -apply_ndr none
clock_tree_synthesis -clk_nets $tap_nets -buf_list $leaf_buffers \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -max_skew $leaf_skew -apply_ndr none
report_cts -out_file $reports/4_1_cts.rpt

# The spare flops are sinks now, and no repair may size or move them.
set_dont_touch [get_cells spare_*_flop]

# The tree builder legalizes the registers that it drives, so later moves
# count from here.
legalize_begin



set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# Every tap is delayed until its sinks arrive with the latest tap's, and a lane
# tap until the lane's own insertion brings its registers there too. Global
# routing balances again on its own wires.

set taps [concat $north_taps $south_taps $lane_taps $gate_taps]
balance_taps clk $taps placement $reports/4_1_clock_balance.rpt

# Repair leaves the trunk, its taps and delays as they are.
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach copy $gate_copies {
    set_dont_touch [get_cells [$copy getName]]
}

legalize "tree and balance" $reports/4_1_sink_moves.rpt
estimate_parasitics -placement

report_clock_levels clk {ss ff} $reports/4_1_clock_levels_before_repair.rpt

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again before timing is repaired.

read_constraints
estimate_parasitics -placement

legalize_begin
repair_design
repair_timing -setup -hold -hold_margin 0.10

legalize "repair" $reports/4_1_sink_moves.rpt 0

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_levels clk {ss ff} $reports/4_1_clock_levels.rpt

set summary [open $reports/4_1_cts_timing.rpt w]
puts $summary [format "%-8s %10s %12s %8s" check "worst (ns)" "total (ns)" corner]
puts $summary [format "%-8s %10.3f %12.3f %8s" setup \
    [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] ss]
foreach corner {ff ss} {
    puts $summary [format "%-8s %10.3f %12.3f %8s" hold \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] $corner]
}
puts $summary [format "%-8s %10d" "gate copies" [llength $gate_copies]]
puts $summary [format "%-8s %10d" "delays" [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_delay_*]]]
close $summary
report_design_area >> $reports/4_1_cts_timing.rpt

save_stage
