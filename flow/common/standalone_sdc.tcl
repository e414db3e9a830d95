# ------------------------------------------------------------------------------
# standalone_sdc.tcl: one mode's constraints resolved at one corner
# ------------------------------------------------------------------------------
# The port constraints look up the register nearest the mean clock arrival
# when they are read. Here they are read on the routed layout with the
# parasitics of one corner from the level's sign-off run, as sign-off reads
# them, and written out again with that register's name in place of the
# lookup, so that they need nothing outside. The register differs between
# corners, and so does the clock path that it shares with each port register
# (reconvergence credit), so every corner has a file of its own.

source flow/common/handoff_load.tcl
source flow/common/clock_arrival.tcl

set corner [load_handoff]

# ------------------------------------------------------------------------------
# Source text
# ------------------------------------------------------------------------------
# Continued lines are joined, so that each command stands on one line. Every
# use of the lookup must be a variable set from at_mean_arrival and expanded
# with {*}, which is the form that can be replaced word for word.

set lookup_source {^\s*source\s+\S*/sdc\.tcl\s*$}
set lookup_set    {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}

set sources {}
set lookups {}
foreach file $::env(SDC_FILES) {
    set channel [open $file]
    set lines [split [string map [list "\\\n" " "] [read $channel]] \n]
    close $channel
    dict set sources $file $lines
    foreach line $lines {
        if {[string match "#*" [string trim $line]]} {
            continue
        }
        if {[regexp $lookup_set $line -> variable clock]} {
            dict set lookups $variable $clock
        } elseif {![regexp $lookup_source $line] && [regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
            error "standalone_sdc: $file uses the clock arrival lookup in a form that is not resolved: [string trim $line]"
        }
    }
}
if {![dict size $lookups]} {
    error "standalone_sdc: no port delay in [join $::env(SDC_FILES) {, }] counts from the mean clock arrival"
}

# ------------------------------------------------------------------------------
# Reference register
# ------------------------------------------------------------------------------
# The lookup's register is taken as the constraints found it, and it must be
# the one that the sign-off run's constraints name (REFERENCE_SDC, written by
# its timer). Thousands of registers lie within a picosecond of the mean, so a
# timer whose delays differ by 1 ps finds another one, and the router's timer
# so moved the top's output slacks by up to 0.26 ns.

set channel [open $::env(REFERENCE_SDC)]
set reference_text [read $channel]
close $channel
if {![regexp -line {^current_design (\S+)$} $reference_text -> reference_design] || $reference_design ne [current_design]} {
    error "standalone_sdc: $::env(REFERENCE_SDC) holds no constraints of [current_design]"
}

set references {}
set details {}
foreach clock [lsort -unique [dict values $lookups]] {
    set period [get_property [get_clocks $clock] period]
    if {![regexp -line "^create_clock -name $clock -period (\\S+) " $reference_text -> reference_period]
        || abs($reference_period - $period) > 1e-6} {
        error "standalone_sdc: $::env(REFERENCE_SDC) gives $clock no period of $period ns"
    }
    set pattern "-clock \\\[get_clocks \\{$clock\\}\\\].* -reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]"
    set named {}
    foreach {line pin} [regexp -all -line -inline -- $pattern $reference_text] {
        dict set named $pin 1
    }
    if {[dict size $named] != 1} {
        error "standalone_sdc: $::env(REFERENCE_SDC) names [dict size $named] reference pins on $clock, not one"
    }

    set pin [lindex [at_mean_arrival $clock] 3]
    set reference [get_full_name $pin]
    set signoff_reference [lindex [dict keys $named] 0]
    if {$reference ne $signoff_reference} {
        error "standalone_sdc: the lookup names $reference on $clock, and the sign-off run named $signoff_reference"
    }
    lassign [dict get [rising_arrivals $clock [list $pin] $corner] $reference] early late
    dict set references $clock $reference
    dict set details $clock [list [mean_clock_arrival $clock] [expr {($early + $late) / 2}]]
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

proc resolved {line} {
    dict for {variable clock} $::lookups {
        set words "-clock $clock -reference_pin \[get_pins {[dict get $::references $clock]}\]"
        set line [string map [list "{*}\$$variable" $words] $line]
    }
    foreach {use variable} [regexp -all -inline {\$(\w+)} $line] {
        if {[dict exists $::lookups $variable]} {
            error "standalone_sdc: \$$variable is used without {*}: [string trim $line]"
        }
    }
    return $line
}

proc ruled {channel text} {
    puts $channel "# [string repeat - 78]"
    puts $channel "# $text"
    puts $channel "# [string repeat - 78]"
}

# Views take the constraints without set_driving_cell, which would fold the
# driver of every input, the clock port's too, into the arcs of the view.
proc write_constraints {file drivers} {
    set level [current_design]
    set channel [open $file w]
    ruled $channel "[file tail $file]: stand-alone constraints of $level, $::env(MODE), $::env(CORNER)"
    puts $channel "# Generated by flow/common/standalone_sdc.tcl from"
    puts $channel "#   [join $::env(SDC_FILES) "\n#   "]"
    puts $channel "# on $::env(IN) with the sign-off run's parasitics ([file tail $::env(SPEF)] of this set)."
    puts $channel "# Build: $::env(SOURCE)"
    if {!$drivers} {
        puts $channel "# Input drivers (set_driving_cell) are left out, for the timing views."
    }
    dict for {clock reference} $::references {
        lassign [dict get $::details $clock] mean middle
        puts $channel "#"
        puts $channel "# Port delays on $clock count from the mean clock arrival at its registers"
        puts $channel "# (without clock gates and macros), which was measured at the $::env(CORNER)"
        puts $channel [format "# corner on that layout as %.4f ns from the clock edge at the port, as the" $mean]
        puts $channel "# sign-off run measured it. They name the register nearest that mean, as the"
        puts $channel "# sign-off run's constraints do, as their reference pin:"
        puts $channel "#   $reference"
        puts $channel [format "# whose clock arrives at %.4f ns, midway between early and late." $middle]
        puts $channel "# These constraints hold at that corner only."
    }
    puts $channel ""

    dict for {source lines} $::sources {
        ruled $channel "From $source"
        set banner 1
        foreach line $lines {
            if {$banner && [string match "#*" $line]} {
                continue
            }
            set banner 0
            if {[regexp $::lookup_source $line]} {
                continue
            }
            if {[regexp $::lookup_set $line -> variable clock]} {
                puts $channel "# The mean clock arrival is given by the reference pin of $clock named above."
                continue
            }
            if {!$drivers && [regexp {^\s*set_driving_cell\M} $line]} {
                continue
            }
            puts $channel [resolved $line]
        }
    }
    close $channel
}

write_constraints $::env(OUT) 1
if {[info exists ::env(VIEW_OUT)]} {
    write_constraints $::env(VIEW_OUT) 0
}
