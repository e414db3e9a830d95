# ------------------------------------------------------------------------------
# detail_route.tcl: top detailed routing on met1 to met5
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/clock_report.tcl
source flow/top/clock_levels.tcl
source flow/top/legalize.tcl
set ::clock_tree_built 1
load_stage
source flow/top/settings.tcl

set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORT_DIR)

detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1

# Antennas
# The diodes of global routing leave a few nets over their ratio once wires
# are real. Each round puts diodes on those and routes again.

set diode_rounds 3
for {set round 0} {$round < $diode_rounds} {incr round} {
    if {[check_antennas -report_file $reports/5_2_antennas.rpt] == 0} {
        break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $reports/5_2_route_drc.rpt \
        -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
}
# A gate inside a register region gets no diode from the repair, since the
# region keeps other cells out, and a diode does not cure a long met5 run (the
# scan links that cross a bank). Such a gate gets a buffer with a five times
# larger input gate in front of it, placed beside it in its region, and the net
# is routed again.
proc violating_pins {report} {
    set channel [open $report]
    set pins {}
    set pin ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin [string map {\\ {}} $name]
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            lappend pins $pin
            set pin ""
        }
    }
    close $channel
    lsort -unique $pins
}

if {[check_antennas -report_file $reports/5_2_antennas.rpt] > 0} {
    set block [ord::get_db_block]
    legalize_begin
    foreach name [violating_pins $reports/5_2_antennas.rpt] {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            error "detail_route: no pin $name"
        }
        set gate [$iterm getInst]
        lassign [$gate getLocation] x y
        # A spare flop is held from every repair, and its scan input takes
        # the buffer like any other: the flop itself keeps its cell and place.
        set held [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 \
            -load_pins [list [sta::db_to_sta_pin $iterm]] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name antenna_buffer -net_name antenna_net]
        $gate setDoNotTouch $held
        if {[$gate getRegion] ne "NULL"} {
            [$gate getRegion] addInst [sta::sta_to_db_inst $buffer]
        }
    }
    global_connect
    file delete $reports/5_2_sink_moves.rpt
    legalize "antenna buffers" $reports/5_2_sink_moves.rpt 0
    detailed_route -output_drc $reports/5_2_route_drc.rpt \
        -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
}
check_antennas -report_file $reports/5_2_antennas.rpt

# Tree on the routed wires, at ss
set spef [file rootname $::env(OUT)]_ss.spef
extract_parasitics -ext_model_file $::env(RCX_MAX)
write_spef $spef
read_spef -corner ss $spef
report_clock_levels clk {ss} $reports/5_2_clock_levels.rpt

save_stage
