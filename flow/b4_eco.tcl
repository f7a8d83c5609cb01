# ==============================================================================
# b4_eco.tcl  Derivative top: ECO rounds on the routed database
# ==============================================================================

source flow/setup.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(FLOW_BLOCK_VIEWS)/rpn_fft_$corner.lib
}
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

read_wires eco_in
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/electrical_before.rpt

set existing [snapshot]
remove_fillers
global_route -start_incremental

# ==============================================================================
# Clock sinks with slow edges
# ==============================================================================
# As in the base: sign-off holds register clock pins to 150 ps at the
# typical corner, about 1.2 times the slow corner's slew. A register over
# clock_slew moves to a near leaf of its branch with room and an arrival
# within arrival_window, if it lies over far_sink from its driver, or
# else its leaf driver takes the next size up. A register 229 um from a
# leaf already at the largest size kept 173 ps at the typical corner, so
# where no leaf is found, one within wide_window is taken, up to the kit's
# fanout limit of 8. The SRAMs and the partition hang on taps of their own
# and are left to the tree stage.
set clock_slew     0.12
set far_sink       200.0
set arrival_window 0.03
set wide_window    0.10
set leaf_loads     7
set releafed [dict create]
set moved_sinks 0

proc driver_distance {net inst} {
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    lassign [$inst getLocation] x y
    expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}
}

proc leaf_arrival {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_max_rise]
        }
    }
    return ""
}

set leaves [dict create]
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> branch]} continue
    dict lappend leaves $branch $net
}

set slow_sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    if {[get_property $pin slew_max] <= $clock_slew} continue
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set term [$inst findITerm [get_property $pin lib_pin_name]]
    if {$term eq "NULL"} { set term [$inst findITerm CLK] }
    lappend slow_sinks [list $term [get_property $pin slew_max]]
}

set upsized {}
foreach sink $slow_sinks {
    lassign $sink term slew
    set inst [$term getInst]
    set net  [$term getNet]
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> branch]} continue
    set distance [driver_distance $net $inst]
    set moved 0
    if {$distance > $far_sink} {
        set arrival [get_property [get_pins "[$inst getName]/[[$term getMTerm] getName]"] arrival_max_rise]
        set best {}
        foreach {window reach room} [list $arrival_window 0.5 $leaf_loads $wide_window 0.75 [expr {$leaf_loads + 1}]] {
            foreach leaf [dict get $leaves $branch] {
                if {$leaf eq $net || [llength [$leaf getITerms]] > $room} continue
                set leaf_time [leaf_arrival $leaf]
                if {$leaf_time eq "" || abs($leaf_time - $arrival) > $window} continue
                set gap [driver_distance $leaf $inst]
                if {$gap >= $distance * $reach} continue
                if {$best eq "" || $gap < [lindex $best 1]} { set best [list $leaf $gap $leaf_time] }
            }
            if {$best ne ""} break
        }
        if {$best ne ""} {
            lassign $best leaf gap leaf_time
            $term disconnect
            $term connect $leaf
            dict set releafed [$net getName] $net
            dict set releafed [$leaf getName] $leaf
            puts [format "eco: clock sink %s slew %.3f ns, %.0f um from %s, moved to %s at %.0f um" \
                [$inst getName] $slew $distance [$net getName] [$leaf getName] $gap]
            set moved 1
            incr moved_sinks
        }
    }
    if {$moved} continue
    set driver [[$net getFirstOutput] getInst]
    if {$driver in $upsized} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]} {
        puts [format "eco: clock sink %s slew %.3f ns, driver %s is %s, left" [$inst getName] $slew [$driver getName] $master]
        continue
    }
    set next [dict get {1 2 2 4 4 8 8 16 16 16} $size]
    if {$next == $size} {
        puts [format "eco: clock sink %s slew %.3f ns, driver %s is at its largest size, left" [$inst getName] $slew [$driver getName]]
        continue
    }
    replace_cell [get_cells [$driver getName]] ${family}_$next
    lappend upsized $driver
    puts [format "eco: clock sink %s slew %.3f ns, %.0f um from %s, driver %s sized from %s to %s_%d" \
        [$inst getName] $slew $distance [$net getName] [$driver getName] $master $family $next]
}
puts "eco: [llength $slow_sinks] clock sinks over $clock_slew ns, $moved_sinks moved to another leaf, [llength $upsized] leaf drivers sized up"

# ==============================================================================
# Port buffers
# ==============================================================================
# Every input but a clock reaches the logic through one buffer of its own,
# which repair may have taken away.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set loads [lmap load [$net getITerms] {
        if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set load
    }]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1} {
        set first [[[[lindex $loads 0] getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $first] || [string match sg13g2_dlygate* $first]} continue
    }
    set name [string map {[ _ ] {}} [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
        -buffer_name ${name}_in -net_name ${name}_in
    puts "eco: buffer on input [$port getName]"
    incr port_buffers
}
puts "eco: $port_buffers input ports buffered"

# ==============================================================================
# Slew, capacitance, setup and hold
# ==============================================================================
# The clock tree keeps its skew target: no register clock is delayed here.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
legalize_changed $existing
reroute_changed $existing $releafed $reports/drc.rpt

# ==============================================================================
# Second round on the ECO's own wires
# ==============================================================================
# As in the base: the ECO's detailed route also moves neighbours of the
# rerouted nets, so ends under 20 ps of hold are repaired once more on the
# extracted wires, and loads are held to 80 % of their limit, since
# sign-off takes 1.12 times the rules' capacitance at the slow corner.
# Setup that the first round left short is repaired here too.
read_wires hold_in
set worst_hold  [sta::worst_slack -min]
set worst_setup [sta::worst_slack -max]
puts [format "eco round 2: worst setup slack %.3f ns, hold %.3f ns on the extracted wires" $worst_setup $worst_hold]
set existing [snapshot]
remove_fillers
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 15
if {$worst_setup < 0.0} {
    repair_timing -setup -setup_margin 0.05
}
if {$worst_hold < 0.02} {
    repair_timing -hold -hold_margin 0.05
}
legalize_changed $existing
reroute_changed $existing {} $reports/drc_hold.rpt

write_db $out/6_route.odb
write_def $out/6_route.def

# ==============================================================================
# Timing after the ECO, extracted
# ==============================================================================
read_wires route
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/electrical.rpt
report_cell_usage > $reports/cell_usage.rpt
check_antennas -report_file $reports/antenna.rpt
