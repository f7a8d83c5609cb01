# ==============================================================================
# b4_finish.tcl  Derivative top: final database, DEF, netlist, SPEF
# ==============================================================================

source flow/setup.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(FLOW_BLOCK_VIEWS)/rpn_fft_$corner.lib
}
read_db $::env(FLOW_IN)/6_route.odb
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out/sirtaki_rpn.odb
write_def $out/sirtaki_rpn.def
write_verilog -remove_cells {sg13g2_fill_*} $out/sirtaki_rpn.v

# ==============================================================================
# Extracted timing, functional mode
# ==============================================================================
# The top alone, with the partition by its timing model. Paths through the
# partition are judged by the flat run of both levels.
set ::clock_tree_built 1
read_sdc constraints/sirtaki_rpn_func.sdc
set_propagated_clock [all_clocks]
write_sdc $out/sirtaki_rpn.sdc

# The nominal extraction, and each corner's wires from it
# (flow/corner_spef.tcl), which the timing below and the flat timing of
# both levels read
source flow/corner_spef.tcl
write_corner_spefs $out/sirtaki_rpn
read_corner_spefs $out/sirtaki_rpn

set summary [open $reports/summary.rpt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        foreach group {clk axil_clk rd_clk asynchronous {path delay}} {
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
report_check_types -min_pulse_width -violators > $reports/pulse_width.rpt
