# ==============================================================================
# views.tcl  Hand-off views of one corner or mode
# ==============================================================================
# One session for each corner in FLOW_CORNERS, since with several corners
# loaded a view would take the clock-to-output delays of another.

source flow/setup.tcl
read_db $::env(FLOW_IN)/sirtaki_rpn.odb
set out      $::env(FLOW_OUT)
set revision $::env(FLOW_REVISION)
set corner   [lindex $corners 0]

# Both revisions hand over the cell sirtaki_rpn, so that the chip can swap them
set design [[ord::get_db_block] getName]
if {$design ne "sirtaki_rpn"} {
    puts "Error: the layout holds $design, not sirtaki_rpn"
    exit 1
}

set ::clock_tree_built 1
set ::views_without_drivers 1

# ==============================================================================
# Scan shift constraints
# ==============================================================================
if {[info exists ::env(FLOW_VIEW_MODE)] && $::env(FLOW_VIEW_MODE) eq "scan_shift"} {
    read_sdc constraints/sirtaki_rpn_scan_shift.sdc
    set_propagated_clock [all_clocks]
    write_sdc $out/sirtaki_rpn_scan_shift.sdc
    exit
}

# ==============================================================================
# Functional constraints and parasitics
# ==============================================================================
read_sdc constraints/sirtaki_rpn_func.sdc
set_propagated_clock [all_clocks]

# The platform has one set of extraction rules, with no corners, so one SPEF
# serves all three. The slow session extracts it and the others read it.
if {$corner eq "slow"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/sirtaki_rpn.spef
}
read_spef $out/sirtaki_rpn.spef

# ==============================================================================
# Timing model, abstract and constraints
# ==============================================================================
write_timing_model -library_name ${revision}_$corner -cell_name sirtaki_rpn $out/sirtaki_rpn_$corner.lib

# The abstract blocks every layer that the block uses over its whole outline,
# so that the chip routes over it on TopMetal2 alone.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/sirtaki_rpn.lef
    write_sdc $out/sirtaki_rpn_func.sdc
}
