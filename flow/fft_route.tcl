# ==============================================================================
# fft_route.tcl  Global route, repair, antennas, fill and detailed route of rpn_fft
# ==============================================================================

source flow/setup.tcl
read_db $::env(FLOW_IN)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/route_layers.tcl

# Estimates foretell extraction from the kit's rules, as in the tree stage,
# so that repair sees the tree as it was balanced
set_extraction_rules_file $platform/rcx_patterns.rules

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

# ==============================================================================
# Global route and repair on its wires
# ==============================================================================
# The first route is judged on its congestion report; repair on the routed
# wires then sizes and buffers, and the changed nets are routed again.
# Extracted wires read up to 0.25 ns slower than these estimates and hold
# up to 0.13 ns shorter, so setup is repaired with 0.3 ns in hand and hold
# with 0.15 ns.
global_route -congestion_report_file $reports/congestion.rpt
# Later routes write the same report, so this one is kept apart
file rename -force $reports/congestion.rpt $reports/congestion_global.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Slew and load are repaired here, with the released ECO's margins, and
# not left to the ECO: buffers that the ECO put on bank nets fell in the
# crowded entries of the east column's channels, and its route did not
# close there.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ==============================================================================
# Antennas and fill
# ==============================================================================
# Fill goes in before detailed routing, where it routes clean. Only plain
# fill cells are used: the kit's decap cells break its Metal1 spacing rule.
repair_antennas sg13g2_antennanp
detailed_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ==============================================================================
# Detailed route
# ==============================================================================
# A router call can stop with a few dozen shorts on Metal5, where crossbar
# wires run along the pin edges of the east column's banks, and a further
# call goes on from its wires. Each route gets up to two more calls. A
# route still unclean is saved for study and stops the stage, since
# extraction keeps no parasitics on shorted nets.
proc route_clean {stage} {
    global out reports
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    for {set call 2} {$call <= 3 && [detailed_route_num_drvs] > 0} {incr call} {
        puts "route: $stage, [detailed_route_num_drvs] violations left, call $call"
        detailed_route -output_drc $reports/drc.rpt -verbose 1
    }
    set left [detailed_route_num_drvs]
    puts "route: $stage, $left violations left"
    if {$left > 0} {
        write_db $out/6_route_unclean.odb
        write_def $out/6_route_unclean.def
        error "detailed route of the $stage left $left violations ($reports/drc.rpt)"
    }
}

route_clean "first pass"

# ==============================================================================
# Repair on extracted wires
# ==============================================================================
# The estimates of the global route leave a few ends of setup and hold up to
# 0.15 ns short once the wires are extracted. One round of repair on the
# extracted wires changes a few cells, and the router mends their nets.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_route.spef
read_spef -corner slow $out/6_route.spef
read_spef -corner fast $out/6_route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
route_clean "repair pass"

write_db $out/6_route.odb
write_def $out/6_route.def

# ==============================================================================
# Routed timing, extracted
# ==============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_route.spef
read_spef -corner slow $out/6_route.spef
read_spef -corner fast $out/6_route.spef
set summary [open $reports/summary.rpt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        foreach group {clk asynchronous} {
            set worst [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] -group_path_count 1]
            if {![llength $worst]} continue
            set path [lindex $worst 0]
            puts $summary [format "%-5s %-4s %-14s %8.3f ns  %s -> %s" $corner $delay $group \
                [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        }
    }
}
close $summary
report_tns -digits 3 >> $reports/summary.rpt
report_tns -min -digits 3 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_cell_usage > $reports/cell_usage.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_antennas -report_file $reports/antenna.rpt
