# ==============================================================================
# b4_flat_timing.tcl  Both levels timed flat, one corner and mode a session
# ==============================================================================
# FLOW_CHECKS names the checks (setup, hold or both). Without FLOW_CLOCK_TREE
# the clocks are ideal, as on the placed levels.

set corner  $::env(FLOW_CORNERS)
set mode    $::env(FLOW_MODE)
set checks  $::env(FLOW_CHECKS)
set out     $::env(FLOW_OUT)
set built   [expr {[info exists ::env(FLOW_CLOCK_TREE)] && $::env(FLOW_CLOCK_TREE)}]
set inputs [list $::env(FLOW_TOP_NETLIST) $::env(FLOW_TOP_SPEF) $::env(FLOW_BLOCK_NETLIST) \
                 $::env(FLOW_BLOCK_SPEF) $::env(FLOW_SDC)]
foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} {
        puts stderr "flat timing: $file is missing or empty"
        exit 1
    }
}
if {[llength $corner] != 1 || $corner ni {slow typ fast}} {
    puts stderr "flat timing: FLOW_CORNERS must name one of slow, typ and fast, not '$corner'"
    exit 1
}
if {![llength $checks] || [llength [lsearch -all -not -inline -regexp $checks {^(setup|hold)$}]]} {
    puts stderr "flat timing: FLOW_CHECKS must name setup, hold or both, not '$checks'"
    exit 1
}

source flow/setup.tcl

# With FLOW_EXTRACTED, each SPEF must hold the layout's extraction at this
# corner's capacitance (flow/corner_spef.tcl), as its header's unit gives.
set extracted [expr {[info exists ::env(FLOW_EXTRACTED)] && $::env(FLOW_EXTRACTED)}]
if {$extracted} {
    source flow/corner_spef.tcl
    set wanted [dict get $corner_cap_scale $corner]
    foreach file [list $::env(FLOW_TOP_SPEF) $::env(FLOW_BLOCK_SPEF)] {
        if {[catch {corner_spef_scale $file} scale]} {
            puts stderr "flat timing: $scale"
            exit 1
        }
        if {$scale != $wanted} {
            puts stderr "flat timing: $file has capacitance $scale times the extraction, not the $corner corner's $wanted"
            exit 1
        }
        puts "parasitics: $file at $scale times the extraction, the $corner corner's capacitance"
    }
}

read_verilog $::env(FLOW_BLOCK_NETLIST)
read_verilog $::env(FLOW_TOP_NETLIST)
link_design -hier sirtaki_rpn
if {$built} { set ::clock_tree_built 1 }
read_sdc $::env(FLOW_SDC)
if {$built} {
    set_propagated_clock [all_clocks]
} else {
    # The partition's SRAM clock taps lead its registers as in its own
    # constraints, until its tree is built
    set_clock_latency -0.4 [get_pins {u_fft/*/A_CLK}]
}

# ==============================================================================
# Parasitics of each level
# ==============================================================================
# Every driver must be annotated by one of the two files, since a net that
# neither covers would be timed without its wire. Only nets of constant
# value and outputs that drive nothing may go without, and before the trees
# also the ideal clock nets, which the placement estimate leaves out.
read_spef $::env(FLOW_TOP_SPEF)
read_spef -path u_fft $::env(FLOW_BLOCK_SPEF)

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}

proc unannotated_reason {name} {
    global clock_sources built
    if {!$built && $name in $clock_sources} { return clock }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        if {!$built && ([get_property $pin is_clock] || [llength [get_property $pin clocks]])} { return clock }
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
# A boundary path starts at a register of one level and passes the
# partition's edge into the other.
set partition_inputs  [get_pins -of_objects [get_cells u_fft] -filter "direction == input"]
set partition_outputs [get_pins -of_objects [get_cells u_fft] -filter "direction == output"]
if {![llength $partition_inputs] || ![llength $partition_outputs]} {
    puts stderr "flat timing: u_fft has no boundary pins"
    exit 1
}
# The partition's record-buffer read address, the boundary bus with the
# least hold margin at sign-off, is reported on its own
set read_address [get_pins -quiet u_fft/rb_rd_addr*]
if {![llength $read_address]} {
    puts stderr "flat timing: u_fft has no rb_rd_addr pins"
    exit 1
}

set summary [open $out/summary_${mode}_$corner.rpt w]
set negative 0
foreach check $checks {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach {name through} [list "into u_fft" $partition_inputs "out of u_fft" $partition_outputs \
                                 "read address" $read_address all {}] {
        set options [expr {[llength $through] ? [list -through $through] : {}}]
        set file $out/${check}_${mode}_${corner}_[string map {" " _} $name].rpt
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
        set slack [sta::time_sta_ui [$path slack]]
        set failing [find_timing_paths -path_delay $delay {*}$options -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach failed $failing { set tns [expr {$tns + [sta::time_sta_ui [$failed slack]]}] }
        set line [format "%-10s %-5s %-6s %-13s %8.3f ns  TNS %9.3f ns  %5d endpoints  %s -> %s" $mode $corner \
            $check $name $slack $tns [llength $failing] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        puts $summary $line
        puts $line
        if {$slack < 0} { incr negative }
    }
}
close $summary
if {$negative} {
    puts stderr "flat timing: negative slack in $mode at the $corner corner"
    exit 1
}
