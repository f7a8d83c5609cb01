# ==============================================================================
# b4_skew.tcl  Derivative top: late clock leaves lose their repeaters
# ==============================================================================
# The tree builder gives a gated branch whose registers lie far apart a
# buffer of fanout one on each long arm, between the branch's root buffer
# and a leaf. On the held outline the arms of one readout FIFO slot's
# branch reach their registers up to 0.26 ns after the mean arrival of the
# top's clk registers at the slow corner, on extracted wires without
# derates, past the design's own register skew of 0.3 ns over both levels,
# and such an arm is faster driven by the root buffer alone: each buffer of
# fanout one on the clock path of a register later than late_margin after
# the mean, whose load is another buffer, is removed, its net rerouted and
# the arrivals timed again on the corners' extraction.

source flow/setup.tcl
read_db $::env(FLOW_IN)/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/sirtaki_rpn_func.sdc
set_propagated_clock [all_clocks]
source flow/route_layers.tcl

set block   [ord::get_db_block]
set out     $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

source flow/b4_eco_procs.tcl

set late_margin 0.15

# Rising arrivals at the top's clk register clock pins at the slow corner,
# as {arrival pin}, with the SRAMs left out
proc register_arrivals {} {
    set rows {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
        lappend rows [list [get_property $pin arrival_max_rise] $pin]
    }
    lsort -real -index 0 $rows
}

proc report_arrivals {label} {
    set rows [register_arrivals]
    set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap row $rows {lindex $row 0}]] / [llength $rows]}]
    puts [format "skew: %-6s %d registers, early %.3f ns, mean %.3f ns, late %.3f ns at %s" $label \
        [llength $rows] [lindex $rows 0 0] $mean [lindex $rows end 0] [get_full_name [lindex $rows end 1]]]
    return [list $mean $rows]
}

# The buffer that drives a net, or NULL
proc net_buffer {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} { return NULL }
    return $cell
}

proc loads {net} {
    lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

# ==============================================================================
# Arrivals as routed
# ==============================================================================
read_wires skew_in
unset_timing_derate
lassign [report_arrivals before] mean rows

set repeaters [dict create]
foreach row $rows {
    lassign $row arrival pin
    if {$arrival <= $mean + $late_margin} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    # Up the clock path: the leaf, then each buffer above it
    while {[set cell [net_buffer $net]] ne "NULL"} {
        set input [[$cell findITerm A] getNet]
        set above [net_buffer $input]
        set load  [loads [[$cell findITerm X] getNet]]
        if {$above ne "NULL" && [llength $load] == 1
            && [string match sg13g2_buf_* [[[[lindex $load 0] getInst] getMaster] getName]]} {
            dict set repeaters [$cell getName] $cell
        }
        set net $input
    }
}
puts "skew: [dict size $repeaters] repeaters of fanout one on late registers' clock paths: [dict keys $repeaters]"

# ==============================================================================
# Removal and route
# ==============================================================================
set existing [snapshot]
set rewired [dict create]
if {[dict size $repeaters]} {
    remove_fillers
    global_route -start_incremental
    dict for {name cell} $repeaters {
        set input  [[$cell findITerm A] getNet]
        set output [[$cell findITerm X] getNet]
        foreach iterm [loads $output] {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        dict set rewired [$input getName] $input
    }
    legalize_changed $existing
    reroute_changed $existing $rewired $reports/drc_skew.rpt
}

write_db $out/6_route.odb
write_def $out/6_route.def

# ==============================================================================
# Arrivals after, extracted
# ==============================================================================
read_wires route
unset_timing_derate
report_arrivals after
dict for {name net} $rewired {
    foreach iterm [loads $net] {
        set pin [sta::db_to_sta_pin $iterm]
        puts [format "skew: %s at %.3f ns, slew %.3f ns at the slow corner" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
}
