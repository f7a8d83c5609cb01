# ==============================================================================
# b4_func_eco.tcl  Derivative top: sizing on the functional constraints
# ==============================================================================
# The ECO rounds time the layout with the test controls free. In func mode
# test_mode is held at 0, so a reset pin's bound ends at the gate that the
# held control blocks, and those ends exist in func mode alone. repair_timing
# finds them there but takes back every move, so a buffer or inverter with a
# slow output edge or under weak_size on such a path takes the next size
# until every path keeps path_margin at the slow corner's wires.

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

set path_margin 0.1
set slow_edge   0.3
set weak_size   4
set next_size   {1 2 2 4 4 8 8 16}

proc short_ends {} {
    find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $::path_margin -sort_by_slack
}

proc report_ends {label} {
    set ends [short_ends]
    puts "func eco: $label, [llength $ends] ends under $::path_margin ns"
    foreach end $ends {
        puts [format "func eco: %-6s %8.3f ns  %s -> %s" $label [sta::time_sta_ui [$end slack]] \
            [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
    }
}

# ==============================================================================
# Sizing
# ==============================================================================
read_wires func_in
report_ends before

set existing [snapshot]
remove_fillers
global_route -start_incremental
for {set round 1} {$round <= 4} {incr round} {
    set sized 0
    foreach end [short_ends] {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set cell   [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {![regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} $master -> family size]} continue
            if {[get_property $pin slew_max] < $slow_edge && $size >= $weak_size} continue
            if {![dict exists $next_size $size]} continue
            set bigger $family[dict get $next_size $size]
            replace_cell $cell $bigger
            puts [format "func eco: round %d, %s %s -> %s, output edge %.3f ns" $round \
                [get_full_name $cell] $master $bigger [get_property $pin slew_max]]
            incr sized
        }
    }
    if {!$sized} break
}

# ==============================================================================
# Reset bypass muxes
# ==============================================================================
# Synthesis leaves each reset synchronizer's test bypass as a mux at the top
# level, and the placer can put it far from its synchronizer, so the pin's
# wire crosses the die on a chain of buffers. A mux whose path from a reset
# pin is still short loses that chain and moves beside the flop that drives
# its other data input through buffers, which stands by the pin. The reset tree behind it
# has ample margin for the longer wire, which repair_design buffers again.
set reset_pins {rst_n s_axil_aresetn rd_rst_n}
set moved_muxes 0
foreach end [short_ends] {
    set mux [get_cells -of_objects [$end pin]]
    if {![string match sg13g2_mux2_* [get_property $mux ref_name]]} continue
    if {[get_full_name [$end startpoint]] ni $reset_pins} continue
    set chain {}
    foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} { lappend chain [get_full_name $cell] }
    }
    set inst   [$block findInst [get_full_name $mux]]
    set source [[[$inst findITerm A0] getNet] getFirstOutput]
    for {set hop 0} {$hop < 10 && $source ne "NULL"} {incr hop} {
        set driver [$source getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set source [[[$driver findITerm A] getNet] getFirstOutput]
    }
    if {$source eq "NULL"} continue
    lassign [[$source getInst] getLocation] x y
    if {[llength $chain]} { remove_buffers {*}$chain }
    $inst setLocation [expr {$x + 20000}] $y
    $inst setPlacementStatus PLACED
    puts [format "func eco: %s moved beside %s, %d buffers removed" [get_full_name $mux] \
        [[$source getInst] getName] [llength $chain]]
    incr moved_muxes
}
if {$moved_muxes} {
    repair_design -slew_margin 15 -cap_margin 15
}

legalize_changed $existing
reroute_changed $existing {} $reports/drc_func.rpt

write_db $out/6_route.odb
write_def $out/6_route.def

# ==============================================================================
# Functional ends after the sizing, extracted
# ==============================================================================
read_wires route
report_ends after
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3 > $reports/setup_func.rpt
