# ==============================================================================
# clock_arrivals.tcl  clk register arrivals by region, gating and depth
# ==============================================================================
# One corner a session (FLOW_CORNERS). FLOW_DB names the database and
# ARRIVALS_SPEF its extracted wires, else wires are foretold from the
# extraction rules on a global route (ARRIVALS_GLOBAL_ROUTE) or the
# placement. The register list with places goes to ARRIVALS_CSV.

if {![info exists ::env(FLOW_CORNERS)] || [llength $::env(FLOW_CORNERS)] != 1} {
    puts "FAIL  FLOW_CORNERS must name exactly one corner"
    exit 1
}
set corner $::env(FLOW_CORNERS)

source flow/setup.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/sirtaki_rpn_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

if {[info exists ::env(ARRIVALS_SPEF)]} {
    read_spef $::env(ARRIVALS_SPEF)
    set wires extracted
} elseif {[info exists ::env(ARRIVALS_GLOBAL_ROUTE)]} {
    source flow/route_layers.tcl
    set_extraction_rules_file $platform/rcx_patterns.rules
    global_route
    estimate_parasitics -global_routing
    set wires "global route estimate"
} else {
    source flow/route_layers.tcl
    set_extraction_rules_file $platform/rcx_patterns.rules
    estimate_parasitics -placement
    set wires "placement estimate from the extraction rules"
}

# ==============================================================================
# Regions from the macros as placed
# ==============================================================================
set edge_gap 20.0
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} continue
    set box [$inst getBBox]
    lappend banks [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
set column_x0 [expr {[tcl::mathfunc::min {*}[lmap b $banks {lindex $b 0}]] - $edge_gap}]
set column_y1 [expr {[tcl::mathfunc::max {*}[lmap b $banks {lindex $b 1}]] + $edge_gap}]

proc region_of {x y} {
    global column_x0 column_y1
    if {$x < $column_x0} { return west }
    if {$y > $column_y1} { return north }
    return centre
}

# ==============================================================================
# Tree structure above each leaf net
# ==============================================================================
# Depth counts the cells between the port and the register, clock gates
# included. The gate is the nearest clock gate above the register.
set depth_of {}
set gate_of  {}
proc climb {net} {
    global depth_of gate_of
    set name [$net getName]
    if {[dict exists $depth_of $name]} { return }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        dict set depth_of $name 0
        dict set gate_of $name ungated
        return
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *slgcp* $master]} {
        set input [[$cell findITerm CLK] getNet]
    } else {
        set input NULL
        foreach term [$cell getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set input [$term getNet]
                break
            }
        }
    }
    if {$input eq "NULL"} {
        dict set depth_of $name 0
        dict set gate_of $name ungated
        return
    }
    climb $input
    dict set depth_of $name [expr {[dict get $depth_of [$input getName]] + 1}]
    if {[string match *slgcp* $master]} {
        dict set gate_of $name [$cell getName]
    } else {
        dict set gate_of $name [dict get $gate_of [$input getName]]
    }
}

# ==============================================================================
# Arrivals
# ==============================================================================
set rows {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [get_property $pin instance]
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
    set db_inst [$block findInst [get_full_name $inst]]
    set net [[$db_inst findITerm CLK] getNet]
    climb $net
    lassign [$db_inst getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    lappend rows [list [get_property $pin arrival_max_rise] [region_of $x $y] \
        [dict get $gate_of [$net getName]] [dict get $depth_of [$net getName]] $x $y [get_full_name $pin]]
}

proc summary {title rows index} {
    set groups {}
    foreach row $rows { dict lappend groups [lindex $row $index] [lindex $row 0] }
    puts [format "%-44s %6s %8s %8s %8s %8s" $title count early mean late spread]
    foreach key [lsort -dictionary [dict keys $groups]] {
        set values [dict get $groups $key]
        set early [tcl::mathfunc::min {*}$values]
        set late  [tcl::mathfunc::max {*}$values]
        set mean  [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
        puts [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f" $key [llength $values] $early $mean $late [expr {$late - $early}]]
    }
    puts ""
}

puts "clk register arrivals at the $corner corner, $wires wires, [llength $rows] pins"
puts ""
summary region $rows 1
summary "clock gate" $rows 2
summary depth $rows 3
set all [lmap row $rows {lindex $row 0}]
puts [format "all registers: early %.3f late %.3f spread %.3f" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

if {[info exists ::env(ARRIVALS_CSV)]} {
    set csv [open $::env(ARRIVALS_CSV) w]
    puts $csv "arrival_ns,region,gate,depth,x_um,y_um,pin"
    foreach row $rows { puts $csv [join $row ,] }
    close $csv
}
