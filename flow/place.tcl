# ==============================================================================
# place.tcl  Global placement, scan stitching and placed timing
# ==============================================================================

source flow/setup.tcl
read_db $::env(FLOW_IN)/3_grid.odb
read_sdc $::env(FLOW_SDC)

set out $::env(FLOW_OUT)

# The placer reads routing capacity for its congestion estimate. A third
# less on every signal layer stands for the via and pin blockage that the
# tracks do not show, and matches what global routing will use.
set_global_routing_layer_adjustment Metal1-Metal5 0.3
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

# ==============================================================================
# First placement, for the scan order
# ==============================================================================
# Wire length alone and no netlist change: only the registers' places are
# wanted, and the full placement below starts from them.
global_placement -density 0.78 -keep_resize_below_overflow 0 -skip_routability

source flow/place_hooks.tcl
foreach lane {u_lane_a u_lane_b} {
    reserve_update_room $lane
}

source flow/scan_stitch.tcl

# ==============================================================================
# Timing- and route-driven placement
# ==============================================================================
# The west band starts at 72 % to bring the whole core to 62 %, so the
# target density of 0.78 sits above it and leaves the room that the clock
# tree and repair take later. The bank crossbar crowds the spine's wiring,
# so cells there are swollen by the router's congestion estimate; timing
# weights lean on the alignment loop and the port paths.
global_placement -skip_initial_place -timing_driven -routability_driven -density 0.78

# The band regions have done their work once the cells are spread. The
# legalizer treats a region as a fence for every cell outside its group,
# repair and clock buffers included, so the regions go before repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

foreach lane {u_lane_a u_lane_b} {
    place_spares $lane
}

# ==============================================================================
# Electrical and timing repair, legal places
# ==============================================================================
# The scan enable and test mode carry no timing, so their nets are named for
# buffering: the scan enable reaches every flop and gets a tree.
# Every port that switches gets its own buffer, which sign-off asks for.
# Each butterfly reads banks in both columns, so some of its nets cross the
# spine on weak drivers; setup repair here sizes and buffers them, so that
# the placed timing shows the placement rather than those drivers. The
# legalizer moves cells up to 250 um where repair crowded them, so a second
# round after it wins back what the moves cost.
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
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
set summary [open $reports/summary.rpt w]
foreach group {clk axil_clk rd_clk asynchronous {path delay}} {
    report_checks -path_delay max -path_group [list $group] -group_path_count 20 -format end -digits 3 \
        > $reports/setup_[string map {" " _} $group].rpt
    report_checks -path_delay max -path_group [list $group] -group_path_count 3 -fields {slew capacitance fanout} \
        -digits 3 >> $reports/setup_[string map {" " _} $group].rpt
    set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
    if {[llength $worst]} {
        set path [lindex $worst 0]
        puts $summary [format "%-14s %8.3f ns  %s -> %s" $group [sta::time_sta_ui [$path slack]] \
            [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
}
close $summary
report_tns -digits 3 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# ==============================================================================
# Global route of the placement, for its congestion alone
# ==============================================================================
source flow/route_layers.tcl
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
