# ------------------------------------------------------------------------------
# clock_tree.tcl: lane clock tree and timing repair behind it
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/clock_report.tcl
load_stage
source flow/lane/settings.tcl

set reports $::env(REPORT_DIR)

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# The lane's share of the clock is 2.5 ns of insertion and 0.3 ns of skew at
# ss. Most registers sit behind the 226 clock gates, 224 of them on one tile
# word of 32 flops spread over up to 250 um, so the deepest branch is the pin
# tree, a gate and a tree below it, and all others are balanced to it. Clock
# inverters make faster stages than buffers, and leaf clusters of 32 match the
# words; both shortened that branch. The builder spends skew on data paths
# unless it is bounded, and its bound holds a reserve for routing. Wide wires
# stay on the builder's default half of the levels: on every level they
# crowded the global routes and lengthened the routed tree.

set clock_buffers {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
                   sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set max_skew 0.25
set max_slew 0.20

# Word gates
# A gate on one word drives its flops through a short tree of its own, and the
# builder would size it down to sdlclkp_1, the slowest stage of the branch. It
# is held at sdlclkp_4. The two gates of the multiply-add pipelines drive 720
# flops each through a deep tree and are left to the builder.
set word_gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
    set output [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    if {[llength [get_pins -of_objects $output -filter "direction == input"]] <= 64} {
        replace_cell $gate sky130_fd_sc_hd__sdlclkp_4
        set_dont_touch $gate
        incr word_gates
    }
}
puts "clock_tree: $word_gates word gates held at sdlclkp_4"

# Gate nets
# A set or tile gate drives only the word gates below it, whose clock pins
# have no slew target, so the net is held unbuffered. A buffer there made the
# deepest branch (set gate, word gate, leaf) one stage longer, and the lane's
# insertion is the latency that the top's tree balances to.
set gate_nets 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
    set output [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set loads [get_pins -of_objects $output -filter "direction == input"]
    set gate_loads [lsearch -all -inline [lmap load $loads {get_property [get_cells -of_objects $load] ref_name}] *sdlclkp*]
    if {[llength $loads] > 0 && [llength $gate_loads] == [llength $loads]} {
        set_dont_touch $output
        incr gate_nets
    }
}
puts "clock_tree: $gate_nets gate nets that drive gates alone left unbuffered"

clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
    -max_skew $max_skew -max_slew $max_slew -sink_clustering_size 32
report_cts -out_file $reports/4_1_cts.rpt

# The spare flops are sinks now, and no repair may size or move them.
set_dont_touch [get_cells spare_*_flop]

# Far leaves
# The builder can stand a leaf beside its parent and reach its registers over
# one long wire: in a trial of the lane with spare cells a leaf of the root
# gate drove its 12 registers from 350 um away, at 151 ps of slew at tt, over
# the 150 ps limit. A leaf whose registers all lie over 150 um from it moves
# to their middle, so that its input carries the long wire instead, and a
# parent that drives this leaf alone takes the leaf's cell to drive that
# wire. Moved without it, the registers came 0.09 ns late, the latest of the
# lane, and the top's views moved with them.
set far_leaf 150.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf_leaf_* [[$driver getInst] getName]]} {
        continue
    }
    set leaf [$driver getInst]
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set xs {}
    set ys {}
    set nearest inf
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        set nearest [expr {min($nearest, hypot($x - $leaf_x, $y - $leaf_y) / $dbu)}]
    }
    if {[llength $xs] && $nearest > $far_leaf} {
        $leaf setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set input [[$leaf findITerm A] getNet]
        set parent [$input getFirstOutput]
        if {$parent ne "NULL" && [llength [$input getITerms]] == 2
            && [string match *clkbuf_* [[[$parent getInst] getMaster] getName]]} {
            [$parent getInst] swapMaster [$leaf getMaster]
        }
        incr moved_leaves
    }
}
puts "clock_tree: $moved_leaves leaves moved to the middle of their registers"

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again before timing is repaired.

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -hold -hold_margin 0.10

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_arrivals clk {ss ff} $reports/4_1_clock_arrivals.rpt

set summary [open $reports/4_1_cts_timing.rpt w]
puts $summary [format "%-8s %10s %12s %8s" check "worst (ns)" "total (ns)" corner]
puts $summary [format "%-8s %10.3f %12.3f %8s" setup \
    [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] ss]
foreach corner {ff ss} {
    puts $summary [format "%-8s %10.3f %12.3f %8s" hold \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] $corner]
}
close $summary
report_clock_skew -scenes ss >> $reports/4_1_cts_timing.rpt
report_clock_skew -scenes ff >> $reports/4_1_cts_timing.rpt
report_design_area >> $reports/4_1_cts_timing.rpt

save_stage
