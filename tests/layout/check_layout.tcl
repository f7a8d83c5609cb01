# ==============================================================================
# check_layout.tcl  Routed clock trees and signal layers held to targets
# ==============================================================================
# One corner a session (FLOW_CORNERS), since a session with several mixes
# their clock arrivals.

if {![info exists ::env(FLOW_CORNERS)] || [llength $::env(FLOW_CORNERS)] != 1} {
    puts "FAIL  corner                 FLOW_CORNERS must name exactly one corner"
    exit 1
}
set corner $::env(FLOW_CORNERS)

source flow/setup.tcl
read_db $::env(FLOW_IN)/sirtaki_rpn.odb

set block  [ord::get_db_block]
set out    $::env(CHECK_OUT)
set misses 0
file mkdir $out

# A miss whose item has a row in signoff/pending (a key without a colon) is
# open, not failed, and printed as such.
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^([^\s#:]+)\s} $line -> key]} { lappend pending $key }
    }
    close $handle
}
proc result {ok item text} {
    global misses pending
    set listed [expr {$item in $pending}]
    if {$ok} {
        puts [format "%-5s %-22s %s" pass $item $text]
    } elseif {$listed} {
        puts [format "%-5s %-22s %s (listed in signoff/pending)" OPEN $item $text]
    } else {
        puts [format "%-5s %-22s %s" FAIL $item $text]
        incr misses
    }
}

# ==============================================================================
# Clock skew and insertion delay
# ==============================================================================
# Skew is the spread of arrivals over every register clock pin of a clock,
# with extracted wires and without the OCV derates, so it is the tree's own.
# The SRAM clock pins are tapped ahead of the registers on purpose and are
# reported apart. The skew bound on clk is this design's own target, the
# bound that the tree is built to.
set skew_limit {clk 0.3}
set skew {}

set ::clock_tree_built 1
read_sdc constraints/sirtaki_rpn_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/sirtaki_rpn_$corner.spef
read_spef $out/sirtaki_rpn_$corner.spef

proc arrival_figures {clock kind pins} {
    set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
    set late  [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean  [expr {[::tcl::mathop::+ 0.0 {*}$late] / [llength $pins]}]
    set late  [tcl::mathfunc::max {*}$late]
    puts [format "%-9s %-10s %6d %9.3f %9.3f %9.3f %9.3f" $clock $kind [llength $pins] $early $mean $late [expr {$late - $early}]]
    expr {$late - $early}
}

puts [format "%-9s %-10s %6s %9s %9s %9s %9s" clock sinks count early mean late skew]
foreach clock {clk axil_clk rd_clk} {
    set pins [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
        set pin
    }]
    if {![llength $pins]} {
        result 0 clock_skew "$clock has no register clock pins"
        continue
    }
    dict set skew $clock [arrival_figures $clock registers $pins]
}
set sram_pins [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK && name !~ *BIST*"]
if {[llength $sram_pins]} {
    arrival_figures clk "sram pins" $sram_pins
    set latest [lindex [lsort -real -decreasing -index 1 [lmap pin $sram_pins {list [get_full_name $pin] [get_property $pin arrival_max_rise]}]] 0]
    puts [format "latest sram clock pin %s at %.3f ns" {*}$latest]
} else {
    result 0 clock_skew "no SRAM clock pins found"
}
# ==============================================================================
# SRAM clock leads
# ==============================================================================
# Each SRAM clock pin must lead the registers that take that port's read
# data, by at most the 0.5 ns that the floorplan allows, so that its read
# data has the whole cycle. The registers are found through the buffers and
# inverter pairs that repair put on the data outputs.
set lead_window 0.5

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
    foreach port {A B} {
        set clock_term [$macro findITerm ${port}_CLK]
        if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
        set registers {}
        foreach term [$macro getITerms] {
            if {![string match ${port}_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
            lappend registers {*}[read_register_pins [$term getNet] 3]
        }
        set registers [lsort -unique $registers]
        set pin_name "[$macro getName]/${port}_CLK"
        if {![llength $registers]} {
            puts [format "info  sram_lead              %s has no read registers (write port)" $pin_name]
            continue
        }
        set arrivals [lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]
        set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
        set lead [expr {$mean - [get_property [get_pins $pin_name] arrival_max_rise]}]
        lappend leads $lead
        result [expr {$lead >= 0.0 && $lead <= $lead_window}] sram_lead \
            [format "%s leads its %d read registers by %.3f ns, window 0 to %.1f ns" $pin_name [llength $registers] $lead $lead_window]
    }
}
if {[llength $leads]} {
    puts [format "sram leads at the %s corner: least %.3f ns, most %.3f ns over %d read ports" $corner \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
} else {
    result 0 sram_lead "no SRAM read port found"
}

dict for {clock limit} $skew_limit {
    result [expr {[dict get $skew $clock] <= $limit}] clock_skew \
        [format "%s register skew %.3f ns at the %s corner, target %.3f ns" $clock [dict get $skew $clock] $corner $limit]
}

# ==============================================================================
# Signal routing layers
# ==============================================================================
# Signals and clocks keep to Metal1 to Metal5, the fifth routing level, so
# nothing of theirs reaches TopMetal1 or TopMetal2.
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set shapes_on {}
set above {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        dict incr shapes_on [$layer getName]
        if {[$layer getRoutingLevel] > $top_level && [llength $above] < 5} {
            lappend above "[$net getName] on [$layer getName]"
        }
    }
}
puts "signal shapes by layer (vias by their top layer): $shapes_on"
set highest [lindex [lsort -integer [lmap name [dict keys $shapes_on] {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}]] end]
result [expr {[dict size $shapes_on] > 0}] signal_layers "[dict size $shapes_on] layers carry signal shapes"
result [expr {$highest ne "" && $highest <= $top_level}] signal_layers \
    "highest signal routing level $highest, Metal5 is $top_level[expr {[llength $above] ? ": [join $above {, }]" : ""}]"

puts "layout check at the $corner corner: $misses misses"
if {$misses} { exit 1 }
