# ==============================================================================
# fft_finish.tcl  Final database, DEF, netlist and extracted timing of rpn_fft
# ==============================================================================

source flow/setup.tcl
read_db $::env(FLOW_IN)/6_route.odb
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out/rpn_fft.odb
write_def $out/rpn_fft.def
write_verilog -remove_cells {sg13g2_fill_*} $out/rpn_fft.v

# ==============================================================================
# Extracted timing, functional mode
# ==============================================================================
set ::clock_tree_built 1
read_sdc constraints/rpn_fft_func.sdc
set_propagated_clock [all_clocks]
write_sdc $out/rpn_fft.sdc

# The nominal extraction, and each corner's wires from it
# (flow/corner_spef.tcl), which the timing below, the views and the flat
# timing of both levels read
source flow/corner_spef.tcl
write_corner_spefs $out/rpn_fft
read_corner_spefs $out/rpn_fft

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
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 > $reports/clock_latency_$corner.rpt
}
report_design_area >> $reports/summary.rpt
report_cell_usage > $reports/cell_usage.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 >> $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
