# ==============================================================================
# metal_finish.tcl  Database, netlist and timing of the metal-only layout
# ==============================================================================
# The spliced DEF is the layout. This session only reads it, so the DEF
# keeps every shape of the start that the change did not touch.

source flow/setup.tcl
set out $::env(FLOW_OUT)
read_def $out/sirtaki_rpn.def
set reports $out/reports
file mkdir $reports

write_db $out/sirtaki_rpn.odb
write_verilog -remove_cells {sg13g2_fill_*} $out/sirtaki_rpn.v

# ==============================================================================
# Extracted timing, functional mode
# ==============================================================================
set ::clock_tree_built 1
read_sdc constraints/sirtaki_rpn_func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/sirtaki_rpn.spef
read_spef -corner slow $out/sirtaki_rpn.spef
read_spef -corner fast $out/sirtaki_rpn.spef

set summary [open $reports/summary.rpt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        foreach group {clk axil_clk rd_clk} {
            set worst [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] -group_path_count 1]
            if {![llength $worst]} continue
            set path [lindex $worst 0]
            puts $summary [format "%-5s %-4s %-10s %8.3f ns  %s -> %s" $corner $delay $group \
                [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        }
    }
}
close $summary

# Paths through the rewired gates
set gates {}
set edits [open $::env(FLOW_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set gate [lindex $line 0]
    if {[lsearch -exact $gates $gate] < 0} {
        lappend gates $gate
    }
}
close $edits
set changed [open $reports/changed_paths.rpt w]
foreach gate $gates {
    foreach corner {slow fast} {
        foreach delay {max min} {
            set paths [find_timing_paths -through [get_pins $gate/Y] -path_delay $delay -corner $corner -group_path_count 1]
            if {![llength $paths]} {
                error "metal: no timed path through $gate/Y"
            }
            set path [lindex $paths 0]
            set line [format "metal: path %-14s %-5s %-4s %8.3f ns  %s -> %s" $gate $corner $delay \
                [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
            puts $line
            puts $changed $line
        }
    }
}
close $changed

# ==============================================================================
# Antennas
# ==============================================================================
check_antennas -report_file $reports/antenna.rpt
