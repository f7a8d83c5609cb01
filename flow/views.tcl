# ==============================================================================
# views.tcl  Hand-off views of one corner or mode
# ==============================================================================
# One session for each corner in FLOW_CORNERS, since with several corners
# loaded a view would take the clock-to-output delays of another.

source flow/setup.tcl
source flow/corner_spef.tcl
read_db $::env(FLOW_IN)/sirtaki_rpn.odb
set out      $::env(FLOW_OUT)
set revision $::env(FLOW_REVISION)
set mode     [expr {[info exists ::env(FLOW_VIEW_MODE)] ? $::env(FLOW_VIEW_MODE) : "func"}]
set corner   [lindex $corners 0]

if {[llength $corners] != 1} {
    puts "Error: views are written with one corner loaded, not $corners"
    exit 1
}
if {$mode ni {parasitics func scan_shift}} {
    puts "Error: FLOW_VIEW_MODE is parasitics, func or scan_shift, not $mode"
    exit 1
}

# Every revision hands over the cell sirtaki_rpn, so that the chip can swap them
set design [[ord::get_db_block] getName]
if {$design ne "sirtaki_rpn"} {
    puts "Error: the layout holds $design, not sirtaki_rpn"
    exit 1
}

# ==============================================================================
# Parasitics of every corner
# ==============================================================================
# One extraction, written at each corner's capacitance. The nominal file is
# no view of the hand-off and leaves the folder.
if {$mode eq "parasitics"} {
    write_corner_spefs $out/sirtaki_rpn
    file delete $out/sirtaki_rpn.spef
    exit
}

# ==============================================================================
# Parasitics of this corner
# ==============================================================================
# A file of another corner differs only in its capacitance unit, so the
# scale is read back before any view is written from it.
set wires $out/sirtaki_rpn_$corner.spef
if {![file exists $wires]} {
    puts "Error: $wires is missing"
    exit 1
}
set scale [corner_spef_scale $wires]
if {$scale != [dict get $corner_cap_scale $corner]} {
    puts "Error: $wires has capacitance scale $scale, not the $corner corner's"
    exit 1
}

set ::clock_tree_built 1
set ::views_without_drivers 1

# ==============================================================================
# Scan shift constraints
# ==============================================================================
if {$mode eq "scan_shift"} {
    read_sdc constraints/sirtaki_rpn_scan_shift.sdc
    set_propagated_clock [all_clocks]
    read_spef $wires
    write_sdc $out/sirtaki_rpn_scan_shift.sdc
    exit
}

# ==============================================================================
# Timing model, abstract and constraints
# ==============================================================================
read_sdc constraints/sirtaki_rpn_func.sdc
set_propagated_clock [all_clocks]
read_spef $wires
write_timing_model -library_name ${revision}_$corner -cell_name sirtaki_rpn $out/sirtaki_rpn_$corner.lib
if {$corner ne "slow"} exit

# The abstract blocks every layer that the block uses over its whole outline,
# so that the chip routes over it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $out/sirtaki_rpn.lef
write_sdc $out/sirtaki_rpn_func.sdc
