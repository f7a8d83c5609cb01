# ==============================================================================
# b4_flat_timing.tcl  Both placed levels timed flat, one corner a session
# ==============================================================================

set corner $::env(FLOW_CORNERS)
set top    $::env(FLOW_TOP)
set block  $::env(FLOW_BLOCK)
set out    $::env(FLOW_OUT)
set inputs [list $top/4_place.v $top/4_place_$corner.spef $block/rpn_fft.v $block/rpn_fft_$corner.spef \
                 $::env(FLOW_SDC)]
foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} {
        puts stderr "flat timing: $file is missing or empty"
        exit 1
    }
}
if {$corner ni {slow fast}} {
    puts stderr "flat timing: corner $corner is neither slow nor fast"
    exit 1
}

source flow/setup.tcl
read_verilog $block/rpn_fft.v
read_verilog $top/4_place.v
link_design -hier sirtaki_rpn
read_sdc $::env(FLOW_SDC)

# The partition's SRAM clock taps lead its registers as in its own
# constraints, until its tree is built
set_clock_latency -0.4 [get_pins {u_fft/*/A_CLK}]

# ==============================================================================
# Parasitics of each level's placement
# ==============================================================================
# Every driver must be annotated by one of the two files, since a net that
# neither file covers would be timed without its wire. The placement estimate leaves
# out the ideal clock nets, nets of constant value (ties and the buffers on
# them) and outputs that drive nothing, so only those may go without.
read_spef $top/4_place_$corner.spef
read_spef -path u_fft $block/rpn_fft_$corner.spef

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}

proc unannotated_reason {name} {
    global clock_sources
    if {$name in $clock_sources} { return clock }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        if {[get_property $pin is_clock] || [llength [get_property $pin clocks]]} { return clock }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { return constant }
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_ports $name]]
    } else {
        return ""
    }
    if {![llength $net]} { return unconnected }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {![llength $loads] && ![llength $ports]} { return unconnected }
    return ""
}

sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set section ""
set counts [dict create unannotated -1 partial -1]
set excused [dict create clock 0 constant 0 unconnected 0]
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
        puts stderr "flat timing: annotation report line not understood: $line"
        exit 1
    }
}
if {[dict get $counts unannotated] < 0 || [dict get $counts partial] < 0} {
    puts stderr "flat timing: the annotation report was not understood"
    exit 1
}
puts [format "annotation: %d drivers without parasitics (%d clock, %d constant, %d unconnected), %d in part" \
    [dict get $counts unannotated] [dict get $excused clock] [dict get $excused constant] \
    [dict get $excused unconnected] [dict get $counts partial]]
if {[llength $missing]} {
    puts stderr "flat timing: [llength $missing] drivers lack parasitics, such as [lrange $missing 0 9]"
    exit 1
}

# ==============================================================================
# Boundary paths and overall
# ==============================================================================
# Setup at the slow corner and hold at the fast one. A boundary path starts
# at a register of one level and passes the partition's edge into the other.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set partition_inputs  [get_pins -of_objects [get_cells u_fft] -filter "direction == input"]
set partition_outputs [get_pins -of_objects [get_cells u_fft] -filter "direction == output"]
if {![llength $partition_inputs] || ![llength $partition_outputs]} {
    puts stderr "flat timing: u_fft has no boundary pins"
    exit 1
}

set summary [open $out/summary_$corner.rpt w]
foreach {name through} [list "into u_fft" $partition_inputs "out of u_fft" $partition_outputs all {}] {
    set options [expr {[llength $through] ? [list -through $through] : {}}]
    set file $out/${check}_[string map {" " _} $name].rpt
    report_checks -path_delay $delay {*}$options -group_path_count 20 -endpoint_path_count 1 \
        -format end -digits 3 > $file
    report_checks -path_delay $delay {*}$options -group_path_count 3 -fields {slew capacitance fanout} \
        -digits 3 >> $file
    set worst [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        puts stderr "flat timing: no $check path $name"
        exit 1
    }
    set path [lindex $worst 0]
    set failing [find_timing_paths -path_delay $delay {*}$options -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach failed $failing { set tns [expr {$tns + [sta::time_sta_ui [$failed slack]]}] }
    puts $summary [format "%-5s %-6s %-13s %8.3f ns  TNS %9.3f ns  %5d endpoints  %s -> %s" $corner $check $name \
        [sta::time_sta_ui [$path slack]] $tns [llength $failing] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
close $summary
