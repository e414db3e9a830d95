# ------------------------------------------------------------------------------
# handoff_load.tcl: one corner of a level with sign-off parasitics
# ------------------------------------------------------------------------------
# The figures of the set come from OpenROAD's timer, the one that sign-off
# runs, on the routed DEF. The router's own timer reads an output delay with
# -reference_pin from the early clock arrival with reconvergence credit, where
# sign-off's reads the late one without, and its output slacks differed by up
# to 0.45 ns. The router still writes the timing views from the database,
# since its views keep the early clock-to-output times, which OpenROAD's leave
# out.

set kit_libs [dict create ss SLOW_LIB ff FAST_LIB tt TYP_LIB]

proc env_words {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# Kit and macro views of the session's corner alone, the layout (a DEF or a
# database), parasitics and constraints
proc load_handoff {} {
    set corner [string range $::env(CORNER) 0 1]
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef [env_words EXTRA_LEFS] {
        read_lef $lef
    }
    define_corners $corner
    read_liberty -corner $corner $::env([dict get $::kit_libs $corner])
    foreach lib [env_words EXTRA_LIBS_[string toupper $corner]] {
        read_liberty -corner $corner $lib
    }
    if {[file extension $::env(IN)] eq ".odb"} {
        read_db $::env(IN)
    } else {
        read_def $::env(IN)
    }

    read_handoff_spef

    set ::clock_tree_built 1
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    return $corner
}

# The timer takes a net that the SPEF does not name as an ideal wire, so a file
# of another level or with names that miss the layout would pass unseen. The
# SPEF must therefore name this design and annotate every net that has a load.
proc read_handoff_spef {} {
    set file $::env(SPEF)
    set design ""
    set channel [open $file]
    while {[gets $channel line] >= 0 && $design eq ""} {
        regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design
    }
    close $channel
    if {$design ne [current_design]} {
        error "handoff_load: $file describes '$design', not [current_design]"
    }

    read_spef $file

    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set block [ord::get_db_block]
    set drivers 0
    set open {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {[regexp {^Found (\d+) } $name -> count]} {
            incr drivers $count
            continue
        }
        if {$name eq ""} {
            continue
        }

        # Loads are counted in the database: the timer's pattern search takes
        # 60 ms a net on the top.
        set term [$block findITerm $name]
        if {$term eq "NULL"} {
            set term [$block findBTerm $name]
        }
        if {$term eq "NULL"} {
            error "handoff_load: unannotated driver '$name' is no pin or port"
        }
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach load [$net getITerms] {
            incr loads [$load isInputSignal]
        }
        foreach load [$net getBTerms] {
            incr loads [expr {[$load getIoType] eq "OUTPUT"}]
        }
        if {$loads} {
            lappend open $name
        }
    }
    if {[llength $open]} {
        error "handoff_load: $file leaves [llength $open] loaded nets without parasitics, driven by [join [lrange $open 0 4] {, }]"
    }
    puts "handoff_load: $file annotates every loaded net ($drivers drivers without loads left out)"
}
