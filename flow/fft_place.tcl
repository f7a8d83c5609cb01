# ==============================================================================
# fft_place.tcl  Placement, scan stitching and placed timing of rpn_fft
# ==============================================================================

source flow/setup.tcl
read_db $::env(FLOW_IN)/3_grid.odb
read_sdc $::env(FLOW_SDC)

set out $::env(FLOW_OUT)

# The placer's congestion estimate takes the capacity that the global route
# will have. The crossbar's north-south wires fill the spine's vertical
# layers, where that route leaves Metal2 a third of its tracks, so a
# uniform estimate would understate the spine's crowding.
source flow/route_layers.tcl

# ==============================================================================
# First placement, for the scan order
# ==============================================================================
# Wire length alone and no netlist change: only the registers' places are
# wanted, and the full placement below starts from them.
global_placement -density 0.78 -keep_resize_below_overflow 0 -skip_routability

source flow/fft_scan_stitch.tcl

# ==============================================================================
# Timing- and route-driven placement
# ==============================================================================
global_placement -skip_initial_place -timing_driven -routability_driven -density 0.78

# ==============================================================================
# Electrical and timing repair, legal places
# ==============================================================================
# The scan enable reaches every flop and gets a tree. Every port that
# switches gets its own buffer, which sign-off asks for. The legalizer moves
# cells where repair crowded them, so a second round after it wins back
# what the moves cost.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

write_db $out/4_place.odb
write_def $out/4_place.def

# ==============================================================================
# Placed timing, slow corner
# ==============================================================================
# Boundary paths are reported apart from the register paths inside: from
# the inputs to the registers, and from the registers to the outputs.
estimate_parasitics -placement
group_path -name inputs  -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

set reports $out/reports
file mkdir $reports
set summary [open $reports/summary.rpt w]
foreach group {clk inputs outputs asynchronous} {
    report_checks -path_delay max -path_group $group -group_path_count 20 -format end -digits 3 \
        > $reports/setup_$group.rpt
    report_checks -path_delay max -path_group $group -group_path_count 3 -fields {slew capacitance fanout} \
        -digits 3 >> $reports/setup_$group.rpt
    set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts $summary [format "%-13s no paths" $group]
        continue
    }
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    set worst [lindex $paths 0]
    puts $summary [format "%-13s WNS %8.3f ns  TNS %9.3f ns  %5d of %5d ends failing  %s -> %s" $group \
        [sta::time_sta_ui [$worst slack]] $total $failing [llength $paths] \
        [get_full_name [$worst startpoint]] [get_full_name [$worst pin]]]
}
close $summary
report_tns -digits 3 >> $reports/summary.rpt
report_wns -digits 3 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_cell_usage > $reports/cell_usage.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# ==============================================================================
# Global route of the placement, for its congestion alone
# ==============================================================================
# The verbose route prints the overflow of each layer.
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
