# ------------------------------------------------------------------------------
# patch_paths.tcl: routed slack of the paths through the ECO's spares
# ------------------------------------------------------------------------------

source flow/common/load.tcl
set ::clock_tree_built 1
read_views
read_db $::env(IN)
foreach corner {ss ff} {
    read_spef -corner $corner [file rootname $::env(IN)]_$corner.spef
}
read_constraints

set block [ord::get_db_block]
set out $::env(OUT)

# Patch pins: the outputs of spares that drive a load, and the data of spare
# flops that left their tie
set pins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z]\d+)_([a-z0-9]+)$} $name -> cluster kind] || $kind in {tie diode}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$kind eq "flop"} {
            if {[[$iterm getMTerm] getName] eq "D" && [$net getName] ne "spare_${cluster}_tie_lo"} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
}

set report [open $out w]
puts $report "Paths through the patch, routed and extracted ($::env(MODE) mode)"
puts $report [format "    %-28s %8d" "patch pins" [llength $pins]]
if {[llength $pins]} {
    foreach {check kind corner} {setup max ss hold min ff} {
        set ends [find_timing_paths -through $pins -path_delay $kind -scenes $corner -group_path_count 1000 \
            -endpoint_path_count 1]
        set slacks [lmap end $ends {expr {[$end slack] * 1e9}}]
        set worst [expr {[llength $slacks] ? [format "worst slack %.3f ns" [tcl::mathfunc::min {*}$slacks]] : ""}]
        puts $report [format "    %-28s %8d %s" "$check at $corner, endpoints" [llength $ends] $worst]
    }
}
close $report

if {[llength $pins]} {
    report_checks -through $pins -path_delay max -scenes ss -format end -group_path_count 50 >> $out
    report_checks -through $pins -path_delay min -scenes ff -format end -group_path_count 50 >> $out
    report_checks -through $pins -path_delay max -scenes ss -fields {slew capacitance fanout} >> $out
    report_checks -through $pins -path_delay min -scenes ff -fields {slew capacitance fanout} >> $out
}
