# ------------------------------------------------------------------------------
# flat_timing.tcl: flat timing and clock over both levels
# ------------------------------------------------------------------------------

source flow/common/clock_report.tcl

set corner   $::env(CORNER)
set mode     $::env(MODE)
set out      $::env(OUT)
set failures {}

file mkdir $out
set summary [open $out/summary.rpt w]

proc note {text} {
    puts $::summary $text
    flush $::summary
    puts $text
}

# A failure that leaves nothing else to judge ends the session.
proc stop {text} {
    note "FAIL $text"
    note "RESULT FAIL"
    close $::summary
    error "flat_timing: $text"
}

# First line of the pending list whose key (first word) matches
proc pending_entry {key} {
    set channel [open $::env(PENDING)]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {[lindex [split [string trim $line]] 0] eq $key} {
            return [string trim $line]
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set cell_lib   $::env(CELL_LIB)
set macro_libs $::env(MACRO_LIBS)
set netlists   [list $::env(LANE_NETLIST) $::env(TOP_NETLIST)]
set top_spef   $::env(TOP_SPEF)
set lane_spef  $::env(LANE_SPEF)
set sdc_files  $::env(SDC_FILES)
set fault      [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

regexp {__(\w+)\.lib$} [file tail $cell_lib] -> corner_name
note "Flat timing of kcp_top in $mode at $corner_name"
note ""
note [format "%-14s %s" "cell library" $cell_lib]
note [format "%-14s %s" "bank library" $macro_libs]
note [format "%-14s %s" "netlists" [join $netlists ", "]]
note [format "%-14s %s" "parasitics" "$top_spef, $lane_spef at each lane"]
note [format "%-14s %s" "constraints" [join $sdc_files ", "]]
if {$fault ne ""} {
    note [format "%-14s %s" "fault" $fault]
}
note ""

if {$fault ni {"" lane_spef}} {
    stop "unknown fault $fault"
}

foreach file [concat $cell_lib $macro_libs $netlists $top_spef $lane_spef $sdc_files $::env(PENDING)] {
    if {![file readable $file]} {
        stop "missing input: $file"
    }
}

# Clock-path slew limit
# Only a limit in the constraints asks for the slew along the clock tree to be
# measured, and this check does not measure it, so such a limit fails here
# until a measurement exists.
set slew_limits {}
foreach file $sdc_files {
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    foreach line [split $text \n] {
        if {[regexp {^\s*set_max_transition\M.*-clock_path} $line]} {
            lappend slew_limits "[file tail $file]: [string trim $line]"
        }
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# One corner a session: with several loaded, the fast corner's clock paths
# would take the slow corner's delays.

define_corners $corner
read_liberty -corner $corner $cell_lib
foreach lib $macro_libs {
    read_liberty -corner $corner $lib
}

foreach netlist $netlists {
    read_verilog $netlist
}
link_design kcp_top

# Only filler and tap cells, which have no signal pins, may stay empty boxes.
set masters [dict create]
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical]} {
        dict set masters [get_property $cell ref_name] $cell
    }
}
set empty {}
dict for {master cell} $masters {
    if {[get_property $cell liberty_cell] eq "NULL" && ![regexp {__(fill|tapvpwrvgnd)_\d+$} $master]} {
        lappend empty $master
    }
}
if {[llength $empty]} {
    stop "cells without a timing view: [join $empty {, }]"
}

set lanes {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "kcp_lane"} {
        lappend lanes [get_full_name $cell]
    }
}
set lanes [lsort $lanes]
if {![llength $lanes]} {
    stop "no kcp_lane instance in the top netlist"
}
foreach lane $lanes {
    if {![get_property [get_cells $lane] is_hierarchical]} {
        stop "$lane is linked as a leaf cell, not as the lane's netlist"
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $top_spef
set spef_lanes $lanes
if {$fault eq "lane_spef"} {
    set spef_lanes [lrange $lanes 0 end-1]
}
foreach lane $spef_lanes {
    read_spef -path $lane $lane_spef
}

# A driver without parasitics fails unless nothing loads it: unconnected
# outputs (spare adder outputs, tie cells and antenna load cells) have no wire
# to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counts [dict create]
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        dict set counts $section $count
    } elseif {[regexp {^\s+(\S.*)$} $line -> name] && $section ne ""} {
        dict lappend unannotated $section $name
    } elseif {[string trim $line] ne ""} {
        stop "unparsed line of the annotation report: $line"
    }
}
foreach section {unannotated "partially unannotated"} {
    if {![dict exists $counts $section]} {
        stop "the annotation report has no count of $section drivers"
    }
}

set loaded {}
set dangling 0
foreach name [expr {[dict exists $unannotated unannotated] ? [dict get $unannotated unannotated] : {}}] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        stop "unannotated driver $name is no pin or port of the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_full_name $other] ne $name} {
                incr loads
            }
        }
        incr loads [llength [get_ports -quiet -of_objects $net]]
    }
    if {$loads} {
        lappend loaded $name
    } else {
        incr dangling
    }
}
set partial [dict get $counts "partially unannotated"]
note [format "Parasitics: %d lane instances read, %d unannotated drivers with loads, %d in part, %d unloaded drivers without a wire" \
    [llength $spef_lanes] [llength $loaded] $partial $dangling]
if {[llength $loaded] || $partial} {
    set examples [lrange [concat $loaded [expr {$partial ? [dict get $unannotated "partially unannotated"] : {}}]] 0 4]
    stop "unannotated nets: [llength $loaded] loaded drivers without parasitics and $partial in part (first: [join $examples {, }])"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The parasitics come first, so that the port budgets find the registers' mean
# arrival on the extracted wires.

set ::clock_tree_built 1
foreach file $sdc_files {
    read_sdc $file
}
set_propagated_clock [all_clocks]
set clock clk

with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
with_output_to_variable inputs {check_setup -verbose -no_input_delay}
set constraints [open $out/constraints.rpt w]
puts $constraints "Constraint checks (unconstrained endpoints, unclocked registers, several clocks, loops, generated clocks)"
puts $constraints [expr {[string trim $gaps] eq "" ? "none" : $gaps}]
puts $constraints "\nInputs without an input delay"
puts $constraints [expr {[string trim $inputs] eq "" ? "none" : $inputs}]
close $constraints
if {[string trim $gaps] ne ""} {
    stop "constraint gaps: [join [lrange [split [string trim $gaps] \n] 0 1] { }]"
}

# An input without an input delay passes only where another constraint
# times its paths, as set_max_delay does for rst_n.
set bounded {}
foreach line [lrange [split [string trim $inputs] \n] 1 end] {
    set name [string trim $line]
    if {![llength [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]]} {
        stop "input $name has no input delay and no timed path"
    }
    lappend bounded $name
}
note "Constraints: every endpoint is constrained and every register clocked"
if {[llength $bounded]} {
    note "  inputs timed by a path bound instead of an input delay: [join $bounded { }]"
}
note ""

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set slack_entry [pending_entry flat_timing]
note [format "%-6s %10s %10s %8s %10s" check "worst (ns)" "TNS (ns)" failing endpoints]
set listed {}
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side -scene $corner]
    set total [total_negative_slack -$side -scene $corner]
    set count [sta::endpoint_violation_count $side]
    note [format "%-6s %10.3f %10.3f %8d %10d" $check $worst $total $count [sta::endpoint_count]]
    if {$worst < 0} {
        set text [format "negative %s slack: %.3f ns, TNS %.3f ns at %d endpoints" $check $worst $total $count]
        if {$slack_entry ne ""} {
            lappend listed "LISTED $text (signoff/pending: flat_timing)"
        } else {
            lappend failures $text
        }
    }
}
note ""

# Worst endpoints of each check, overall and for each pair of levels that a
# path runs between
proc level_of {name} {
    foreach lane $::lanes {
        if {[string match $lane/* $name]} {
            return $lane
        }
    }
    return top
}

set paths $out/paths.rpt
file delete $paths
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count [sta::endpoint_count] \
        -endpoint_path_count 1]
    set ranked [lsort -real -index 0 [lmap end $ends {
        list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]}]]
    note "Worst $check endpoints"
    note [format "  %10s  %s" "slack (ns)" "endpoint (startpoint)"]
    foreach item [lrange $ranked 0 4] {
        lassign $item slack start end
        note [format "  %10.3f  %s (%s)" $slack $end $start]
    }

    set pairs [dict create]
    foreach item $ranked {
        lassign $item slack start end
        set pair "[level_of $start] > [level_of $end]"
        if {![dict exists $pairs $pair]} {
            dict set pairs $pair $item
        }
    }
    note "Worst $check slack by levels"
    note [format "  %-18s %10s  %s" levels "slack (ns)" endpoint]
    dict for {pair item} $pairs {
        note [format "  %-18s %10.3f  %s" $pair [lindex $item 0] [lindex $item 2]]
    }
    note ""
    report_checks -path_delay $side -scenes $corner -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 3 >> $paths
}

# ------------------------------------------------------------------------------
# Clock over both levels
# ------------------------------------------------------------------------------
# Sinks are every register and latch clock pin of the top and the lanes, less
# clock gates, and both clock pins of each bank. Insertion is the latest late
# arrival, measured from the clock edge at the clk port. Skew is the spread of
# the arrivals midway between early and late, as the flow's own reports take
# it, so that the derates on the shared trunk do not count as skew.

set sinks {}
foreach pin [all_registers -clock_pins] {
    set drives_clock 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            set drives_clock 1
        }
    }
    if {!$drives_clock} {
        lappend sinks $pin
    }
}
set latches [lmap pin [all_registers -clock_pins -level_sensitive] {get_full_name $pin}]

set banks [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {![llength $banks]} {
    stop "no bank in the top netlist"
}
foreach bank $banks {
    foreach name {clk0 clk1} {
        set pin [get_pins -quiet [get_full_name $bank]/$name]
        if {$pin eq ""} {
            stop "bank [get_full_name $bank] has no pin $name"
        }
        lappend sinks $pin
    }
}

set groups [dict create]
foreach {name times} [sink_arrivals $clock $sinks $corner] {
    if {[string match */clk0 $name] || [string match */clk1 $name]} {
        set kind "bank clock pins"
    } elseif {$name in $latches} {
        set kind "latches"
    } else {
        set kind "[level_of $name] registers"
    }
    dict lappend groups $kind [list $name {*}$times [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}
foreach lane $lanes {
    if {![dict exists $groups "$lane registers"]} {
        stop "no register clock pin found inside $lane"
    }
}

# {count insertion earliest latest skew spread} of {name early late middle} items
proc clock_figures {items} {
    set insertion [tcl::mathfunc::max {*}[lmap item $items {lindex $item 2}]]
    set earliest  [tcl::mathfunc::min {*}[lmap item $items {lindex $item 3}]]
    set latest    [tcl::mathfunc::max {*}[lmap item $items {lindex $item 3}]]
    set early     [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
    list [llength $items] $insertion $earliest $latest [expr {$latest - $earliest}] [expr {$insertion - $early}]
}

set port_net [get_nets -of_objects [get_ports $clock]]
set entry [tcl::mathfunc::max {*}[lmap {name times} [sink_arrivals $clock \
    [get_pins -of_objects $port_net -filter "direction == input"] $corner] {lindex $times 1}]]

proc clock_line {kind figures} {
    lassign $figures count insertion earliest latest skew spread
    format "%-20s %6d %15.3f %14.3f %12.3f %10.3f %12.3f" $kind $count $insertion $earliest $latest $skew $spread
}

set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit      $::env(SKEW_LIMIT)
set line_format "%-20s %6s %15s %14s %12s %10s %12s"
note "Clock $clock over both levels (arrivals in ns from the clock edge at the port, which its cells see at [format %.3f $entry] ns)"
note [format $line_format sinks count "insertion (ns)" "earliest (ns)" "latest (ns)" "skew (ns)" "spread (ns)"]
set all {}
foreach kind [lsort [dict keys $groups]] {
    set items [dict get $groups $kind]
    lappend all {*}$items
    note [clock_line $kind [clock_figures $items]]
}
set figures [clock_figures $all]
lassign $figures count insertion earliest latest skew spread
note [clock_line "all, both levels" $figures]
note [format $line_format limit "" $insertion_limit "" "" $skew_limit ""]
note "Midway arrivals give earliest, latest and skew; spread is the latest late less the earliest early arrival."

set by_late   [lsort -real -index 2 $all]
set by_middle [lsort -real -index 3 $all]
note "  latest late arrival  [format %.3f [lindex $by_late end 2]]  [lindex $by_late end 0]"
note "  earliest midway      [format %.3f [lindex $by_middle 0 3]]  [lindex $by_middle 0 0]"
note "  latest midway        [format %.3f [lindex $by_middle end 3]]  [lindex $by_middle end 0]"

set clock_report [open $out/clock.rpt w]
foreach {title items} [list "Earliest midway arrivals" [lrange $by_middle 0 9] \
                            "Latest midway arrivals" [lrange $by_middle end-9 end] \
                            "Latest late arrivals" [lrange $by_late end-9 end]] {
    puts $clock_report "$title\n[format "%-60s %10s %10s %10s" sink "early (ns)" "late (ns)" "midway (ns)"]"
    foreach item $items {
        puts $clock_report [format "%-60s %10.3f %10.3f %10.3f" {*}$item]
    }
    puts $clock_report ""
}
close $clock_report

set clock_entry [pending_entry flat_clock]
set clock_misses {}
if {$insertion > $insertion_limit} {
    set over [expr {[llength $by_late] - [lsearch -real -index 2 -bisect $by_late $insertion_limit] - 1}]
    lappend clock_misses [format "clock insertion %.3f ns over the %.1f ns limit at %s, %d sinks over" \
        $insertion $insertion_limit [lindex $by_late end 0] $over]
}
if {$skew > $skew_limit} {
    lappend clock_misses [format "clock skew %.3f ns over the %.1f ns limit, %s to %s" \
        $skew $skew_limit [lindex $by_middle 0 0] [lindex $by_middle end 0]]
}
foreach text $clock_misses {
    if {$clock_entry ne ""} {
        lappend listed "LISTED $text (signoff/pending: flat_clock)"
    } else {
        lappend failures $text
    }
}

# Port budgets count from the mean arrival at the registers read, which here
# include the lanes' registers as well as the top's own.
set top_flops [lmap item [dict get $groups "top registers"] {lindex $item 3}]
if {[info commands mean_clock_arrival] eq ""} {
    stop "the constraints do not load the mean clock arrival helper"
}
note [format "  port budgets count from %.3f ns, the mean over every register read flat (top registers alone: %.3f ns)" \
    [mean_clock_arrival $clock] [expr {[tcl::mathop::+ {*}$top_flops] / [llength $top_flops]}]]
note ""

if {[llength $slew_limits]} {
    lappend failures "clock-path slew limit set, which this check does not measure: [join $slew_limits {; }]"
} else {
    note "Clock-path slew: the constraints set no limit (no set_max_transition -clock_path), so it is not measured."
    note ""
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach line $listed {
    note $line
}
foreach text $failures {
    note "FAIL $text"
}
if {[llength $failures]} {
    note "RESULT FAIL"
    close $summary
    error "flat_timing: [llength $failures] failures"
}
note "RESULT PASS"
close $summary
