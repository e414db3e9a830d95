# ------------------------------------------------------------------------------
# global_route.tcl: top global routes, antenna diodes and timing on them
# ------------------------------------------------------------------------------

source flow/common/load.tcl
source flow/common/clock_report.tcl
source flow/top/clock_levels.tcl
source flow/top/legalize.tcl
source flow/top/north_writes.tcl
set ::clock_tree_built 1
load_stage
source flow/top/settings.tcl

set_thread_count $::env(ROUTE_THREADS)
set reports $::env(REPORT_DIR)

# ------------------------------------------------------------------------------
# Capacity
# ------------------------------------------------------------------------------
# met1 carries the rails and most pin access, and met2 the rest of it, so the
# lower layers give up the largest shares. met5 keeps only the room between
# the horizontal supply straps.

set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15

global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# Diodes go in on the global routes with 30% of margin below each ratio, since
# every later cure costs a detailed route of its own. The nets into the banks
# and lanes count too: the bank view gives each input a gate area.

repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

# ------------------------------------------------------------------------------
# Clock balance on global routes
# ------------------------------------------------------------------------------
# Placement estimates miss the trunk's real wires by up to 0.6 ns from west to
# east, so the taps are balanced again on the global routes.

set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(north|south|lane)_\d+(_gates)?$} [$inst getName]]} {
        lappend taps $inst
    }
}
file delete $reports/5_1_sink_moves.rpt
global_route -start_incremental
legalize_begin
if {[balance_taps clk $taps global_routing $reports/5_1_clock_balance.rpt] > 0} {
    legalize "balance" $reports/5_1_sink_moves.rpt 0
}
# A copy whose few registers lie close to it drives them through one buffer
# where a copy of a spread group needs two, and repair sizes those buffers up,
# so its registers arrive early: the port 0 read registers of bank 4 came
# 0.55 ns before the taps' mean. Once the taps are balanced, such copies get
# delay cells up to the latest tap.
set copies {}
foreach inst [$block getInsts] {
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
        lappend copies $inst
    }
}
legalize_begin
if {[balance_early_copies clk $taps $copies global_routing $reports/5_1_copy_balance.rpt] > 0} {
    legalize "early copies" $reports/5_1_sink_moves.rpt 0
}
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_levels clk {ss ff} $reports/5_1_clock_levels.rpt

# ------------------------------------------------------------------------------
# Timing on global routes
# ------------------------------------------------------------------------------

# The bank inputs and long nets reach the slew and load limits only on real
# wires, which run longer than placement's estimates. Repair keeps a fifth of
# each limit, and 0.1 ns of setup, for what extraction adds to the routes. Hold
# repair puts small cells in front of bank inputs, so the electrical repair
# runs again after it.
set slew_margin 20
set cap_margin  20

estimate_parasitics -global_routing
legalize_begin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin 0.10 -hold_margin 0.05
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
legalize "repair" $reports/5_1_sink_moves.rpt 0

# Late long nets on the upper layers
# The detailed router moves nets between layers by slack, up a layer pair for
# late nets and down for early ones, so that estimates on the global routes
# read late long nets up to 0.6 ns slow and the timing ECO judged its rounds
# on figures far from the routed ones (T5). Long nets within 0.5 ns of a miss
# are held on met3 to met5 for both routers, and the global routes are made
# again.
source flow/common/late_nets.tcl
source tools/route_hooks.tcl
hold_nets_on_layers [late_long_nets 0.5 300] met3-met5
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_north_writes $reports/5_1_north_writes.rpt ss

set summary [open $reports/5_1_global_route_timing.rpt w]
puts $summary [format "%-8s %10s %12s %8s" check "worst (ns)" "total (ns)" corner]
puts $summary [format "%-8s %10.3f %12.3f %8s" setup \
    [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] ss]
foreach corner {ff ss} {
    puts $summary [format "%-8s %10.3f %12.3f %8s" hold \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] $corner]
}
close $summary

set paths $reports/5_1_global_route_paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} > $paths
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} >> $paths
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $paths
report_wire_length -summary -global_route >> $paths
report_design_area >> $paths

save_stage
