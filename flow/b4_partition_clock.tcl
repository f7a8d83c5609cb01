# ==============================================================================
# b4_partition_clock.tcl  Spread of the partition's register clock arrivals
# ==============================================================================
# One corner a session (FLOW_CORNERS). The partition's routed netlist and
# extracted wires, timed alone from its clk pin. The timing model's clk arc
# gives the latest register, so the top needs the spread below it to put the
# partition's registers in the middle of its own.

set corner $::env(FLOW_CORNERS)
foreach file [list $::env(FLOW_BLOCK_NETLIST) $::env(FLOW_BLOCK_SPEF)] {
    if {![file exists $file] || [file size $file] == 0} {
        puts stderr "partition clock: $file is missing or empty"
        exit 1
    }
}

source flow/setup.tcl
read_verilog $::env(FLOW_BLOCK_NETLIST)
link_design rpn_fft
create_clock -name clk -period 8.0 [get_ports clk]
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_BLOCK_SPEF)

set pins [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
    set pin
}]
if {![llength $pins]} {
    puts stderr "partition clock: no register clock pins"
    exit 1
}
set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
set late  [lmap pin $pins {get_property $pin arrival_max_rise}]
set mean  [expr {[tcl::mathop::+ 0.0 {*}$late] / [llength $late]}]
set late  [tcl::mathfunc::max {*}$late]

set report [open $::env(FLOW_OUT)/partition_clock_$corner.rpt w]
puts $report [format "%s registers %d early %.4f mean %.4f late %.4f" $corner [llength $pins] $early $mean $late]
close $report
puts [format "partition clock %s: %d registers, early %.3f mean %.3f late %.3f ns from its pin" \
    $corner [llength $pins] $early $mean $late]
