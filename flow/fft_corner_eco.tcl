# ==============================================================================
# fft_corner_eco.tcl  rpn_fft: setup and hold repair on the corners' wires
# ==============================================================================
# The released ECO steps before this one repair on the nominal extraction
# at both corners. At the slow corner the chip can have 1.12 times that
# capacitance, which cost the twiddle tables' read paths and unit 3's
# butterfly up to 0.32 ns, and at the fast corner 0.88 times, which takes
# hold margin from the ports. This round reads each corner's own wires
# (flow/corner_spef.tcl) and repairs what they leave short, with margins
# kept in hand, then a second round on its own extracted wires. Wires of
# the changed nets are laid again; every other wire stays.

source flow/setup.tcl
read_db $::env(FLOW_IN)/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/route_layers.tcl

set block   [ord::get_db_block]
set out     $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

source flow/b4_eco_procs.tcl

set setup_margin 0.05
set hold_margin  0.03

proc worst {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return 1e9 }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

proc corner_summary {label} {
    foreach corner $::corners {
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            puts [format "corner eco %-6s %-4s %-3s %8.3f ns  %s -> %s" $label $corner $delay \
                [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        }
    }
}

# ==============================================================================
# First round
# ==============================================================================
read_wires corner_in
corner_summary before
report_tns -digits 3

set existing [snapshot]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize_changed $existing
reroute_changed $existing {} $reports/drc_corner.rpt

# ==============================================================================
# Second round on the round's own wires
# ==============================================================================
# The reroute also moves neighbours, so what it leaves under the margins is
# repaired once more.
read_wires corner_round
corner_summary round
set worst_setup [worst max]
set worst_hold  [worst min]
if {$worst_setup < $setup_margin || $worst_hold < $hold_margin} {
    set existing [snapshot]
    remove_fillers
    global_route -start_incremental
    if {$worst_setup < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
    if {$worst_hold < $hold_margin}   { repair_timing -hold -hold_margin $hold_margin }
    legalize_changed $existing
    reroute_changed $existing {} $reports/drc_corner_round.rpt
}

write_db $out/6_route.odb
write_def $out/6_route.def

# ==============================================================================
# Timing after the round, on the corners' wires
# ==============================================================================
read_wires corner_out
corner_summary after
report_tns -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup_corner.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/hold_corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/electrical_corner.rpt
check_antennas -report_file $reports/antenna_corner.rpt
