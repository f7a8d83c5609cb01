# ==============================================================================
# b4_route.tcl  Derivative top: global route, repair, fill, detailed route
# ==============================================================================

source flow/setup.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(FLOW_BLOCK_VIEWS)/rpn_fft_$corner.lib
}
read_db $::env(FLOW_IN)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/route_layers.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

set block   [ord::get_db_block]
set out     $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

# ==============================================================================
# Antenna diodes at the partition's edge
# ==============================================================================
# The partition's abstract gives the gate area behind each input and the
# drivers' area behind each output, but most inputs' gates on the layer
# through which they join the pin inside the partition, above the pin's
# own, where the router counts none of the top's lower wires against them
# (flow/b4_antenna.tcl enters them on the pin's layer after the route). A
# diode stands beside each input pin and beside each top gate that an
# output pin drives, and the legalizer takes them out of the keep-out.
set partition [$block findInst u_fft]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net name x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master [string map {[ _ ] _ . _ \\ {}} $name]_antenna]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}

foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { add_diode $net u_fft_$pin_name $x $y }
    } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $partition} continue
            lassign [[$load getInst] getLocation] x y
            add_diode $net [[$load getInst] getName]_[[$load getMTerm] getName] $x $y
        }
    }
}
puts "partition edge: $diodes antenna diodes"
detailed_placement
global_connect
check_placement

# ==============================================================================
# Global route and repair on its wires
# ==============================================================================
# As in the base: extracted wires read up to 0.25 ns slower than these
# estimates and hold up to 0.13 ns shorter, so setup is repaired with
# 0.3 ns in hand and hold with 0.15 ns.
global_route -congestion_report_file $reports/congestion.rpt
file rename -force $reports/congestion.rpt $reports/congestion_global.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The tree's gated branches once more on the routed guides: the readout
# FIFO's slot gates, whose 65 registers lie up to 270 um from their
# leaves, came out 0.15 ns after the mean once routed, where the
# placement's wires had them within 0.04 ns.
set gate_estimate {estimate_parasitics -global_routing}
set gate_rounds   1
source flow/b4_gate_window.tcl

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
# Plain fill cells only: the kit's decap cells break its Metal1 spacing rule.
repair_antennas sg13g2_antennanp
detailed_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ==============================================================================
# Detailed route
# ==============================================================================
# A route must end clean: the router gets up to two more calls from its own
# wires, and a route still unclean is saved for study and stops the stage,
# since extraction keeps no parasitics on shorted nets.
proc route_clean {stage drc_file} {
    detailed_route -output_drc $drc_file -verbose 1
    for {set call 2} {$call <= 3 && [detailed_route_num_drvs] > 0} {incr call} {
        puts "route: $stage, [detailed_route_num_drvs] violations left, call $call"
        detailed_route -output_drc $drc_file -verbose 1
    }
    set left [detailed_route_num_drvs]
    puts "route: $stage, $left violations left"
    if {$left > 0} {
        write_db $::env(FLOW_OUT)/6_route_unclean.odb
        write_def $::env(FLOW_OUT)/6_route_unclean.def
        error "detailed route of the $stage left $left violations ($drc_file)"
    }
}

route_clean "first pass" $reports/drc.rpt

# ==============================================================================
# Repair on extracted wires
# ==============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_route.spef
read_spef -corner slow $out/6_route.spef
read_spef -corner fast $out/6_route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
route_clean "repair pass" $reports/drc.rpt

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
report_design_area >> $reports/summary.rpt
report_cell_usage > $reports/cell_usage.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_antennas -report_file $reports/antenna.rpt
