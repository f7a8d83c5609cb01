# ==============================================================================
# liberty_ports.tcl  Liberty view of one corner against the layout
# ==============================================================================

source tests/views/procs.tcl
set views     $::env(VIEWS_DIR)
set out       $::env(CHECK_OUT)
set corner    $::env(CHECK_CORNER)
set tolerance 0.050

# ==============================================================================
# Top level around the block
# ==============================================================================
# The block is the only cell of a top level made from the view netlist's ports
set netlist [open $views/$view_cell.v]
set declarations {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule)\b} $line]} {
        break
    }
}
close $netlist
result [expr {[llength $declarations] > 0}] netlist_ports "[llength $declarations] port declarations in the view netlist"

set top [open $out/views_top_$corner.v w]
puts $top "module views_top ([join [lmap port $declarations {lindex $port 2}] {, }]);"
foreach port $declarations { puts $top "  [join $port { }];" }
set connections [lmap port $declarations {format .%s(%s) [lindex $port 2] [lindex $port 2]}]
puts $top "  $view_cell u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top

log_begin $out/liberty_link_$corner.log
set read [catch {
    read_liberty $views/${view_cell}_$corner.lib
    read_verilog $out/views_top_$corner.v
    link_design views_top
} error]
log_end
result [expr {!$read}] liberty_read "${view_cell}_$corner.lib [expr {$read ? $error : {read and linked}}]"
if {$read} finish

set warnings [log_warnings $out/liberty_link_$corner.log]
result [expr {![llength $warnings]}] liberty_link \
    "[llength $warnings] warnings linking the view to the netlist's ports [lindex $warnings 0]"

# ==============================================================================
# Cell, ports and clock pins
# ==============================================================================
set cell    [get_lib_cells -quiet */$view_cell]
set library [expr {[llength $cell] == 1 ? [get_name [get_property $cell library]] : "none"}]
result [expr {$library eq "$::env(CHECK_REVISION)_$corner"}] liberty_cell "cell $view_cell in library $library"

set missing {}
foreach port $declarations {
    if {![llength [get_lib_pins -quiet */$view_cell/[lindex $port 2]]]} { lappend missing [lindex $port 2] }
}
set found [expr {[llength $declarations] - [llength $missing]}]
result [expr {![llength $missing]}] liberty_ports \
    "$found of [llength $declarations] netlist ports in the view [join $missing { }]"

# Clock pins, each with the insertion delay of the block's tree for the
# chip's tree to balance
set model [open $views/${view_cell}_$corner.lib]
set text [read $model]
close $model
foreach pin [dict get $view_setting clock_pins] {
    set lib_pin [get_lib_pins -quiet */$view_cell/$pin]
    set clock [expr {[llength $lib_pin] && [get_property $lib_pin is_clock]}]
    set tree 0
    set minimum_period($pin) ""
    if {[regexp -indices [format {\n *pin\("%s"\) \{} $pin] $text start]} {
        set end [string first "\n    pin(" $text [lindex $start 1]]
        if {$end < 0} { set end end }
        set block [string range $text [lindex $start 0] $end]
        set tree [string match "*max_clock_tree_path*" $block]
        regexp {minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)} $block -> minimum_period($pin)
    }
    result [expr {$clock && $tree}] clock_pin/$pin \
        "[expr {$clock ? {clock pin} : {no clock pin}}], [expr {$tree ? {with} : {without}}] insertion delay arcs"
}

# ==============================================================================
# Port timing against the layout
# ==============================================================================
# The view holds the block's OCV derate in its input checks but not in its
# clock-to-output arcs, which take the chip's derate. The SDC's derate is
# therefore set here as the chip sets it.
set commands [sdc_commands $views/${view_cell}_func.sdc]
set ports    [port_clocks $commands]
foreach command [sdc_select $commands {create_clock set_propagated_clock set_case_analysis set_load set_timing_derate}] {
    eval $command
}
probe_port_delays $ports
set model_slacks [port_slacks $ports]

# Shortest period and pulse widths that the view allows at each clock pin,
# against the clocks of the mode, as the chip's timer checks them
foreach command [sdc_select $commands create_clock] {
    if {![regexp {\-name (\S+) -period (\S+).*\[get_ports \{(\S+)\}\]} $command -> clock period pin]} {
        error "clock not understood: $command"
    }
    set minimum [expr {[info exists minimum_period($pin)] ? $minimum_period($pin) : ""}]
    result [expr {$minimum ne "" && $minimum <= $period}] period/$pin \
        "minimum period [expr {$minimum eq {} ? {missing} : $minimum}] ns, $clock $period ns"
}
sta::redirect_string_begin
report_check_types -min_period -min_pulse_width -violators
set violations [regexp -all {VIOLATED} [sta::redirect_string_end]]
result [expr {!$violations}] clock_checks "$violations period or pulse width violations at the clock pins"

set layout_slacks {}
set table [open $out/layout_$corner.tsv]
while {[gets $table line] >= 0} {
    lassign [split $line \t] port direction clock setup hold
    dict set layout_slacks $port [list $setup $hold]
}
close $table

set groups [dict get $view_setting groups]
proc group_of {port} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns { if {[string match $pattern $port]} { return $group } }
    }
    return other
}

set report [open $out/ports_$corner.tsv w]
puts $report [join {port group direction clock check layout_ns view_ns difference_ns} \t]
set worst {}
set untimed 0
dict for {port setting} $ports {
    lassign $setting direction clock
    set group  [group_of $port]
    set period [get_property [get_clocks $clock] period]
    if {![dict exists $layout_slacks $port]} {
        result 0 port/$port "not timed in the layout session"
        continue
    }
    foreach check {setup hold} layout [dict get $layout_slacks $port] view [dict get $model_slacks $port] {
        if {$layout eq "-" && $view eq "-"} {
            incr untimed
            continue
        }
        if {$layout eq "-" || $view eq "-"} {
            result 0 port/$port "$check timed in [expr {$layout eq {-} ? {the view} : {the layout}}] only"
            continue
        }
        # Requirements as the chip reads them: setup before and hold after
        # the clock edge at the pin, and the longest and shortest delay out
        if {$check eq "setup"} {
            set layout_figure [expr {$period - $layout}]
            set view_figure   [expr {$period - $view}]
        } elseif {$direction eq "input"} {
            set layout_figure [expr {-$layout}]
            set view_figure   [expr {-$view}]
        } else {
            set layout_figure $layout
            set view_figure   $view
        }
        set difference [expr {$view_figure - $layout_figure}]
        puts $report [join [list $port $group $direction $clock $check \
            [format %.3f $layout_figure] [format %.3f $view_figure] [format %.3f $difference]] \t]
        set key [list $group $direction $check]
        if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 1])} {
            dict set worst $key [list $port $difference $layout_figure $view_figure]
        }
    }
}
close $report

foreach key [lsort [dict keys $worst]] {
    lassign $key group direction check
    lassign [dict get $worst $key] port difference layout_figure view_figure
    set text [format "%-6s %-5s worst %-22s layout %7.3f view %7.3f ns, %+.3f ns" \
        $direction $check $port $layout_figure $view_figure $difference]
    result [expr {abs($difference) <= $tolerance}] ports/$group $text
}
note ports/untimed "$untimed port checks untimed in both, under the mode's case analysis"

finish
