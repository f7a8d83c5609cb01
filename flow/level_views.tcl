# ==============================================================================
# level_views.tcl  Hand-off views of a derivative level at one corner
# ==============================================================================

source flow/setup.tcl
set cell    $::env(FLOW_CELL)
set library $::env(FLOW_LIBRARY)
set out     $::env(FLOW_OUT)
set corner  [lindex $corners 0]

if {[llength $corners] != 1} {
    puts "Error: views are written with one corner loaded, not $corners"
    exit 1
}

# Partition by its own model at this corner
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
    read_liberty -corner $corner $::env(FLOW_BLOCK_VIEWS)/rpn_fft_$corner.lib
}
read_db $::env(FLOW_IN)/$cell.odb

set design [[ord::get_db_block] getName]
if {$design ne $cell} {
    puts "Error: the layout holds $design, not $cell"
    exit 1
}

set ::clock_tree_built 1
set ::views_without_drivers 1

# ==============================================================================
# Scan shift constraints
# ==============================================================================
if {[info exists ::env(FLOW_VIEW_MODE)] && $::env(FLOW_VIEW_MODE) eq "scan_shift"} {
    read_sdc constraints/${cell}_scan_shift.sdc
    set_propagated_clock [all_clocks]
    write_sdc $out/${cell}_scan_shift.sdc
    exit
}

# ==============================================================================
# Functional constraints and parasitics
# ==============================================================================
read_sdc constraints/${cell}_func.sdc
set_propagated_clock [all_clocks]

# A file of another corner differs only in its capacitance unit, so the
# scale is read back before the model is written from it.
source flow/corner_spef.tcl
set wires $::env(FLOW_IN)/${cell}_$corner.spef
if {![file exists $wires]} {
    puts "Error: $wires is missing"
    exit 1
}
set scale [corner_spef_scale $wires]
if {$scale != [dict get $corner_cap_scale $corner]} {
    puts "Error: $wires has capacitance scale $scale, not the $corner corner's"
    exit 1
}
read_spef $wires

# ==============================================================================
# Timing model, abstract and constraints
# ==============================================================================
write_timing_model -library_name ${library}_$corner -cell_name $cell $out/${cell}_$corner.lib
if {$corner ne "slow"} exit

write_sdc $out/${cell}_func.sdc

# The top's abstract blocks every layer it uses over the whole outline, as
# the released revisions' do. The partition keeps the abstract that the top
# was laid out with, which the make target copies.
if {[info exists ::env(FLOW_ABSTRACT)] && $::env(FLOW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $out/$cell.lef
}
