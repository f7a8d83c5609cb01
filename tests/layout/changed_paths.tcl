# ==============================================================================
# changed_paths.tcl  Slack through the gates that the metal-only stage rewired
# ==============================================================================
# A report for the run record: one corner a session (FLOW_CORNERS), since a
# session with several mixes their clock arrivals, and one mode (CHECK_MODE,
# func or scan_shift). It reads the metal-only layout's database and the
# SPEF that the stage extracted with the kit's one set of rules, and gives
# the worst setup and hold path through the output of each gate that
# flow/metal_edits.tsv names. In func mode a gate without a timed path stops
# the report with status 1; in scan_shift the read path is under the mode's
# case analysis, so a gate without a timed path is reported as such.

foreach name {FLOW_CORNERS FLOW_IN FLOW_EDITS CHECK_MODE} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}
if {[llength $::env(FLOW_CORNERS)] != 1} {
    puts "Error: FLOW_CORNERS must name exactly one corner"
    exit 1
}
set corner $::env(FLOW_CORNERS)
set mode   $::env(CHECK_MODE)
if {$mode ni {func scan_shift}} {
    puts "Error: CHECK_MODE is func or scan_shift, not $mode"
    exit 1
}
set spef $::env(FLOW_IN)/sirtaki_rpn.spef
if {![file exists $spef] || [file size $spef] == 0} {
    puts "Error: $spef is missing or empty"
    exit 1
}

source flow/setup.tcl
read_db $::env(FLOW_IN)/sirtaki_rpn.odb
set ::clock_tree_built 1
read_sdc constraints/sirtaki_rpn_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set gates {}
set edits [open $::env(FLOW_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set gate [lindex $line 0]
    if {[lsearch -exact $gates $gate] < 0} {
        lappend gates $gate
    }
}
close $edits
if {![llength $gates]} {
    puts "Error: no gate in $::env(FLOW_EDITS)"
    exit 1
}

set status 0
foreach gate $gates {
    set pins [get_pins -quiet $gate/Y]
    if {![llength $pins]} {
        puts "Error: no pin $gate/Y in the layout"
        exit 1
    }
    foreach delay {max min} {
        set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            if {$mode eq "func"} {
                puts "Error: no timed path through $gate/Y in func mode"
                set status 1
            } else {
                puts [format "path  %-14s %-10s %-5s %-4s untimed under the mode's case analysis" \
                    $gate $mode $corner $delay]
            }
            continue
        }
        set path [lindex $paths 0]
        puts [format "path  %-14s %-10s %-5s %-4s %8.3f ns  %s -> %s" $gate $mode $corner $delay \
            [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
}
exit $status
