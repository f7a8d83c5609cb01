# ==============================================================================
# eco.tcl  Routed-layout ECO for the sign-off misses
# ==============================================================================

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

# ==============================================================================
# Parasitics
# ==============================================================================
# Sign-off's own SPEF is read where FLOW_PARASITICS names its folder and it
# matches this database, else the layout is extracted here. The rules'
# capacitance is nominal, and sign-off takes 1.12 times it at the slow
# corner, so the repairs below keep that much in hand.
if {[info exists ::env(FLOW_PARASITICS)]} {
    read_spef -corner slow $::env(FLOW_PARASITICS)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(FLOW_PARASITICS)/fast_1p32V_m40C.spef
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/6_eco_in.spef
    read_spef -corner slow $out/6_eco_in.spef
    read_spef -corner fast $out/6_eco_in.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/electrical_before.rpt

set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Legalize only what the ECO added or moved
proc legalize_changed {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $::existing [$inst getName]]} continue
        if {[lindex [dict get $::existing [$inst getName]] 0] ne [$inst getLocation]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

remove_fillers
global_route -start_incremental

# ==============================================================================
# Port buffers
# ==============================================================================
# These three data inputs reached logic directly in the routed layout.
foreach bit {109 120 123} {
    set port [$block findBTerm "s_axis_smp_tdata\[$bit\]"]
    insert_buffer -net [[$port getNet] getName] -buffer_cell sg13g2_buf_2 \
        -buffer_name s_axis_smp_tdata_${bit}_in -net_name s_axis_smp_tdata_${bit}_in
}

# ==============================================================================
# SRAM read port of record buffer 1
# ==============================================================================
# The macro's read access leaves its pin registers 0.15 ns or less, while
# every path out of them has over 1.5 ns and their hold from the macro is
# long. One buffer on each clock leaf delays the capture of the short bits.
set sram_reg  {u_record_buf.g_macro[1].u_sram.b_read_data}
set late_bits {2 9 13 15 16 17 18 19 21 22 25 27 29 30 31}
set leaves [dict create]
foreach bit $late_bits {
    set clock_pin [$block findITerm "$sram_reg\[$bit\]\$_DFF_P_/CLK"]
    dict lappend leaves [[$clock_pin getNet] getName] "$sram_reg\\\[$bit\\\]\$_DFF_P_/CLK"
}
set leaf_index 0
dict for {leaf pins} $leaves {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $pins] \
        -buffer_name record_read_skew_$leaf_index -net_name record_read_skew_$leaf_index
    incr leaf_index
}

# ==============================================================================
# Slew and capacitance
# ==============================================================================
repair_design -slew_margin 15 -cap_margin 15

legalize_changed

# ==============================================================================
# Wires of changed nets
# ==============================================================================
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
puts "eco: [dict size $touched] nets rewired"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ==============================================================================
# Antennas, fill and detailed route
# ==============================================================================
repair_antennas sg13g2_antennanp
legalize_changed
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $reports/drc.rpt -verbose 1

write_db $out/6_route.odb
write_def $out/6_route.def

# ==============================================================================
# Timing after the ECO, extracted
# ==============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_route.spef
read_spef -corner slow $out/6_route.spef
read_spef -corner fast $out/6_route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_tns -min -digits 3
report_checks -corner slow -path_delay max -to [get_pins "$sram_reg\\\[*\\\]\$_DFF_P_/D"] \
    -group_path_count 8 -format end -digits 3 > $reports/sram_read.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/electrical.rpt
check_antennas -report_file $reports/antenna.rpt
