# ==============================================================================
# fft_clock.tcl  Insertion delay, skew and SRAM leads of rpn_fft
# ==============================================================================
# One corner a session (FLOW_CORNERS), since a session with several mixes
# their clock arrivals. FLOW_DB names the database and FLOW_SPEF its
# extracted wires; without it, wires are foretold from the extraction rules
# on the placement.

if {![info exists ::env(FLOW_CORNERS)] || [llength $::env(FLOW_CORNERS)] != 1} {
    puts "Error: FLOW_CORNERS must name exactly one corner"
    exit 1
}
set corner $::env(FLOW_CORNERS)

source flow/setup.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# Arrivals are the tree's own, without the on-chip variation derates
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
    set wires "extracted ([file tail $::env(FLOW_SPEF)])"
} else {
    source flow/route_layers.tcl
    set_extraction_rules_file $platform/rcx_patterns.rules
    estimate_parasitics -placement
    set wires "placement estimate from the extraction rules"
}

# ==============================================================================
# Register arrivals
# ==============================================================================
# L_p is the mean rising arrival over the register clock pins, counted from
# the clk pin. Skew is the spread from the earliest to the latest of them.
# The SRAM clock pins are tapped ahead of their registers and stand apart.
proc arrival_row {kind pins} {
    set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
    set late  [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean  [expr {[tcl::mathop::+ 0.0 {*}$late] / [llength $pins]}]
    set late  [tcl::mathfunc::max {*}$late]
    puts [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f" $kind [llength $pins] $early $mean $late [expr {$late - $early}]]
    list $mean [expr {$late - $early}]
}

set registers [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
    set pin
}]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK && name !~ *BIST*"]

puts "clk arrivals at the $corner corner, $wires wires"
puts [format "%-10s %6s %9s %9s %9s %9s" sinks count early mean late spread]
lassign [arrival_row registers $registers] insertion skew
arrival_row "sram pins" $sram_pins

# ==============================================================================
# SRAM clock leads
# ==============================================================================
# Each SRAM clock pin against the mean arrival of the registers that take
# its read data, found through the buffers and inverter pairs on its outputs
proc read_register_pins {net depth} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
            if {$depth == 0} continue
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[read_register_pins [$output getNet] [expr {$depth - 1}]]
                }
            }
        } elseif {[$cell findITerm CLK] ne "NULL"} {
            lappend found "[$cell getName]/CLK"
        }
    }
    return $found
}

set leads {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set clock_term [$macro findITerm A_CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
    set pins {}
    foreach term [$macro getITerms] {
        if {![string match A_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        lappend pins {*}[read_register_pins [$term getNet] 3]
    }
    set pins [lsort -unique $pins]
    if {![llength $pins]} continue
    set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
    lappend leads [expr {$mean - [get_property [get_pins "[$macro getName]/A_CLK"] arrival_max_rise]}]
}
puts [format "sram leads: least %.3f ns, most %.3f ns over %d read ports" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
puts [format "clk %s: insertion delay L_p %.3f ns, register skew %.3f ns" $corner $insertion $skew]
