# ==============================================================================
# corner_slew.tcl  SRAM input slews on the slow corner's wires
# ==============================================================================
# The corner round repairs slew on the resizer's own wire estimate. On the
# slow corner's extracted wires that left an address pin of a cross-spectrum
# bank at 0.629 ns against the macro pin's 0.5952 ns. Every SRAM input pin
# over limit_fraction of its limit there gets a buffer of its own beside it,
# so the long wire ends at a cell input, whose limit is far higher.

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

set sram_slew_limit 0.5952
set limit_fraction  0.9

proc sram_misses {} {
    set misses {}
    foreach inst [$::block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            if {[get_property $pin slew_max] > $::limit_fraction * $::sram_slew_limit} {
                lappend misses [list $pin $iterm [get_property $pin slew_max]]
            }
        }
    }
    return $misses
}

# ==============================================================================
# Buffers at the pins
# ==============================================================================
read_wires slew_in
set misses [sram_misses]
puts [format "corner slew: %d SRAM input pins over %.3f ns at the slow corner" [llength $misses] [expr {$limit_fraction * $sram_slew_limit}]]

set existing [snapshot]
remove_fillers
global_route -start_incremental
set count 0
foreach miss $misses {
    lassign $miss pin iterm slew
    lassign [$iterm getAvgXY] found x y
    set name slew_sram_$count
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_4 -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts [format "corner slew: %s at %.3f ns, buffer %s" [get_full_name $pin] $slew $name]
    incr count
}
if {$count} {
    legalize_changed $existing
    reroute_changed $existing {} $reports/drc_slew.rpt
    write_db $out/6_route.odb
    write_def $out/6_route.def

    # Pins after the buffers, extracted
    read_wires slew_out
    puts "corner slew: [llength [sram_misses]] SRAM input pins over the margin after the buffers"
}
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/electrical_slew.rpt
