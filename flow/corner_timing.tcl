# ==============================================================================
# corner_timing.tcl  Routed layout timed on one corner's wires
# ==============================================================================

set corner $::env(FLOW_CORNERS)
set mode   $::env(FLOW_MODE)
set wires  $::env(FLOW_SPEF)
set out    $::env(FLOW_OUT)

if {[llength $corner] != 1 || $corner ni {slow typ fast}} {
    puts stderr "corner timing: FLOW_CORNERS must name one of slow, typ and fast, not '$corner'"
    exit 1
}
if {$mode ni {func scan_shift}} {
    puts stderr "corner timing: FLOW_MODE must be func or scan_shift, not '$mode'"
    exit 1
}
foreach file [list $::env(FLOW_IN)/sirtaki_rpn.odb $wires constraints/sirtaki_rpn_$mode.sdc] {
    if {![file exists $file] || [file size $file] == 0} {
        puts stderr "corner timing: $file is missing or empty"
        exit 1
    }
}

# ==============================================================================
# Corner of the wires
# ==============================================================================
# A file of another corner differs from this one in its capacitance unit
# alone, so the unit is read before the layout is loaded.
source flow/corner_spef.tcl
set wanted [dict get $corner_cap_scale $corner]
if {[catch {corner_spef_scale $wires} scale]} {
    puts stderr "corner timing: $scale"
    exit 1
}
if {$scale != $wanted} {
    puts stderr "corner timing: $wires has capacitance $scale times the extraction, not the $corner corner's $wanted"
    exit 1
}
puts "parasitics: $wires at $scale times the extraction, the $corner corner's capacitance"

# ==============================================================================
# Layout, constraints and wires
# ==============================================================================
source flow/setup.tcl
read_db $::env(FLOW_IN)/sirtaki_rpn.odb

# The port delays refer to the register nearest the mean clock arrival only
# once the tree is marked built. Without it they count from the ideal edge,
# and every port path is off by the tree's insertion delay.
set ::clock_tree_built 1
read_sdc constraints/sirtaki_rpn_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $wires

# ==============================================================================
# Annotation
# ==============================================================================
# Every driver must have its wire from the SPEF. Only nets of constant value
# and outputs that drive nothing may go without.
proc unannotated_reason {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { return constant }
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_ports $name]]
    } else {
        return ""
    }
    # A pin without a net reads back as the net NULL
    if {![llength $net] || $net eq "NULL"} { return unconnected }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {![llength $loads] && ![llength $ports]} { return unconnected }
    return ""
}

sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set section ""
set counts  [dict create unannotated -1 partial -1]
set excused [dict create constant 0 unconnected 0]
set missing {}
foreach line [split $report "\n"] {
    if {[regexp {^Found\s+(\d+)\s+unannotated drivers} $line -> count]} {
        set section unannotated
        dict set counts unannotated $count
    } elseif {[regexp {^Found\s+(\d+)\s+partially unannotated drivers} $line -> count]} {
        set section partial
        dict set counts partial $count
    } elseif {[string trim $line] eq ""} {
        continue
    } elseif {$section eq "unannotated"} {
        set reason [unannotated_reason [string trim $line]]
        if {$reason eq ""} { lappend missing [string trim $line] } else { dict incr excused $reason }
    } elseif {$section eq "partial"} {
        lappend missing [string trim $line]
    } else {
        puts stderr "corner timing: annotation report line not understood: $line"
        exit 1
    }
}
if {[dict get $counts unannotated] < 0 || [dict get $counts partial] < 0} {
    puts stderr "corner timing: the annotation report was not understood"
    exit 1
}
puts [format "annotation: %d drivers without parasitics (%d constant, %d unconnected), %d in part" \
    [dict get $counts unannotated] [dict get $excused constant] [dict get $excused unconnected] \
    [dict get $counts partial]]
if {[llength $missing]} {
    puts stderr "corner timing: [llength $missing] drivers lack parasitics, such as [lrange $missing 0 9]"
    exit 1
}

# ==============================================================================
# Setup and hold
# ==============================================================================
set summary [open $out/summary_${mode}_$corner.rpt w]
set negative 0
foreach check {setup hold} delay {max min} {
    set file $out/${check}_${mode}_$corner.rpt
    report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $file
    report_checks -path_delay $delay -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $file

    set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        puts stderr "corner timing: no $check path in $mode at the $corner corner"
        exit 1
    }
    set path  [lindex $worst 0]
    set slack [sta::time_sta_ui [$path slack]]
    set failing [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0]
    set tns 0.0
    foreach failed $failing { set tns [expr {$tns + [sta::time_sta_ui [$failed slack]]}] }

    set line [format "%-10s %-4s %-5s %8.3f ns  TNS %9.3f ns  %5d endpoints  %s -> %s" $mode $corner $check \
        $slack $tns [llength $failing] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    puts $summary $line
    puts $line
    if {$slack < 0} { incr negative }
}
close $summary

if {$negative} {
    puts stderr "corner timing: negative slack in $mode at the $corner corner"
    exit 1
}
