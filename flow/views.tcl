# ==============================================================================
# views.tcl  Hand-off timing view of one corner, LEF and copies
# ==============================================================================
# One session for each corner in FLOW_CORNERS: with several corners loaded,
# a view would take the clock-to-output delays of another.

source flow/setup.tcl
read_db $::env(FLOW_IN)/sirtaki_rpn.odb
set out    $::env(FLOW_OUT)
set corner [lindex $corners 0]

set ::clock_tree_built 1
set ::views_without_drivers 1

# Scan shift: its constraints alone, flattened
if {[info exists ::env(FLOW_VIEW_MODE)] && $::env(FLOW_VIEW_MODE) eq "scan_shift"} {
    read_sdc constraints/sirtaki_rpn_scan_shift.sdc
    set_propagated_clock [all_clocks]
    write_sdc $out/sirtaki_rpn_scan_shift.sdc
    exit
}

read_sdc constraints/sirtaki_rpn_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_IN)/sirtaki_rpn.spef

write_timing_model -library_name sirtaki_rpn_$corner $out/sirtaki_rpn_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $out/sirtaki_rpn.lef
    write_sdc $out/sirtaki_rpn_func.sdc
}
