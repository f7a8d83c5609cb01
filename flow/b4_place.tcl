# ==============================================================================
# b4_place.tcl  Derivative top: placement, scan stitching, placed timing
# ==============================================================================

source flow/setup.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(FLOW_BLOCK_VIEWS)/rpn_fft_$corner.lib
}
read_db $::env(FLOW_IN)/3_grid.odb
read_sdc $::env(FLOW_SDC)

# The partition's timing model carries its clk insertion delay as its clock
# tree path, and with ideal clocks the timer already takes its clk pin that
# much early, as the top's tree will tap it. No latency is set on the pin.

set out $::env(FLOW_OUT)

set_global_routing_layer_adjustment Metal1-Metal5 0.3
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

# ==============================================================================
# First placement, for the scan order
# ==============================================================================
global_placement -density 0.78 -keep_resize_below_overflow 0 -skip_routability

source flow/b4_place_hooks.tcl
foreach lane {u_lane_a u_lane_b} {
    reserve_update_room $lane
    create_spares $lane
}

source flow/b4_scan_stitch.tcl

# ==============================================================================
# Timing- and route-driven placement
# ==============================================================================
# The tie nets reach every flop without a reset and every unused input all
# over the core. They are kept whole through the timing-driven placement,
# whose buffers would otherwise carry them across the partition and pull
# cells to its far side. Repair then gives them tie cells by cluster.
set block [ord::get_db_block]
set tie_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    if {[string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend tie_nets [[$iterm getNet] getName] }
    }
}
set_dont_touch [get_nets $tie_nets]
global_placement -skip_initial_place -timing_driven -routability_driven -density 0.78
unset_dont_touch [get_nets $tie_nets]

# The legalizer treats a region as a fence for every cell outside its group,
# repair buffers included, so the regions go before repair.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

foreach lane {u_lane_a u_lane_b} {
    gather_spares $lane
}

# The update rooms are partial blockages at 45 %, which the global
# placement has kept. The legalizer reads them as full blockages: with them
# in place it emptied both rooms, about 235 um by 365 um west of the
# partition's north-west corner, and moved the spares that stand at the
# rooms' centres up to 145 um out of them. They go before legalizing, so
# that the spares legalize in the rooms and the rooms' area serves the west
# band's cells.
set rooms 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr rooms
    }
}
puts "update rooms: $rooms partial blockages removed ahead of legalizing"

# ==============================================================================
# Electrical and timing repair, legal places
# ==============================================================================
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
write_verilog $out/4_place.v

# ==============================================================================
# Placed timing, slow corner
# ==============================================================================
# The estimate is also written as SPEF, one file a corner, for the flat
# timing of both levels.
estimate_parasitics -placement -spef_file $out/4_place.spef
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
        set failing [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach failed $failing { set tns [expr {$tns + [sta::time_sta_ui [$failed slack]]}] }
        puts $summary [format "%-14s %8.3f ns  TNS %9.3f ns  %5d endpoints  %s -> %s" $group \
            [sta::time_sta_ui [$path slack]] $tns [llength $failing] \
            [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
}

# Boundary paths through the partition's timing model: top registers into
# its inputs, and its outputs into top registers
set partition_inputs  [get_pins -of_objects [get_cells u_fft] -filter "direction == input"]
set partition_outputs [get_pins -of_objects [get_cells u_fft] -filter "direction == output"]
report_checks -path_delay max -to $partition_inputs -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3 > $reports/boundary_in.rpt
report_checks -path_delay max -to $partition_inputs -group_path_count 3 -fields {slew capacitance fanout} \
    -digits 3 >> $reports/boundary_in.rpt
report_checks -path_delay max -through $partition_outputs -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3 > $reports/boundary_out.rpt
report_checks -path_delay max -through $partition_outputs -group_path_count 3 -fields {slew capacitance fanout} \
    -digits 3 >> $reports/boundary_out.rpt
foreach {direction option pins} [list into -to $partition_inputs out_of -through $partition_outputs] {
    foreach group {all clk} {
        set groups [expr {$group eq "all" ? {} : [list -path_group $group]}]
        set worst [find_timing_paths -path_delay max $option $pins {*}$groups -group_path_count 1 -sort_by_slack]
        if {![llength $worst]} continue
        set path [lindex $worst 0]
        puts $summary [format "%-14s %8.3f ns  %-4s %s -> %s" "u_fft $direction" [sta::time_sta_ui [$path slack]] \
            $group [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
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
