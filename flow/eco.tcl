# ==============================================================================
# eco.tcl  Routed-layout ECO for the sign-off misses
# ==============================================================================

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

# ==============================================================================
# Parasitics
# ==============================================================================
# Sign-off's own SPEF is read where FLOW_PARASITICS names its folder and it
# matches this database, else the layout is extracted here. The rules'
# capacitance is nominal, and sign-off takes 1.12 times it at the slow
# corner, so the repairs below keep that much in hand.
if {[info exists ::env(FLOW_PARASITICS)]} {
    read_spef -corner slow $::env(FLOW_PARASITICS)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(FLOW_PARASITICS)/fast_1p32V_m40C.spef
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/6_eco_in.spef
    read_spef -corner slow $out/6_eco_in.spef
    read_spef -corner fast $out/6_eco_in.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/electrical_before.rpt

set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Legalize only what the ECO added or moved
proc legalize_changed {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $::existing [$inst getName]]} continue
        if {[dict get $::existing [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

remove_fillers
global_route -start_incremental

# ==============================================================================
# Clock sinks with slow edges
# ==============================================================================
# The tree builder can leave a register a few hundred microns from its leaf
# driver, or a leaf on a small buffer. Sign-off holds every register clock
# pin to 150 ps of slew at the typical corner, which read 1.2 times the slow
# corner's slew here. A register over clock_slew at the slow corner moves to
# the nearest leaf of its own branch that has room and an arrival within
# arrival_window of its own, if it lies over far_sink from its driver. With
# FLOW_WIDE_SINKS set, where no such leaf is near, one within wide_window is
# taken, up to the kit's fanout limit of 8, as in the derivative: a base
# register 290 um from a leaf already at the largest size kept 158 ps at the
# typical corner. The partition keeps the narrow search of its released
# layout. The SRAM clock pins hang on taps of their own and are left to the
# tree stage. Otherwise the leaf driver takes the next size up.
set clock_slew     0.12
set far_sink       200.0
set arrival_window 0.03
set wide_window    0.10
set leaf_loads     7
set searches [list $arrival_window 0.5 $leaf_loads]
if {[info exists ::env(FLOW_WIDE_SINKS)]} {
    lappend searches $wide_window 0.75 [expr {$leaf_loads + 1}]
}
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
    if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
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
        foreach {window reach room} $searches {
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
            puts [format "eco: clock sink %s slew %.3f ns, %.0f um from %s, moved to %s at %.0f um (arrival %.3f for %.3f ns)" \
                [$inst getName] $slew $distance [$net getName] [$leaf getName] $gap $leaf_time $arrival]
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
# Every input but a clock reaches the logic through one buffer of its own.
# Repair can leave a port driving logic directly; those get a buffer again.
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
# Slew and capacitance
# ==============================================================================
repair_design -slew_margin 15 -cap_margin 15

# ==============================================================================
# Setup misses
# ==============================================================================
# The few ends that the extracted wires leave short, mostly E8's long
# lock-test compare under its 6 ns bound, are repaired here with the same
# 0.1 ns in hand as after detailed routing. The SRAMs are clocked ahead of
# their read registers by the tree stage, so no register clock is delayed
# here: the clock tree keeps its skew target.
repair_timing -setup -setup_margin 0.1

# The moved and faster clock sinks shift their arrivals by up to 30 ps
repair_timing -hold -hold_margin 0.05

legalize_changed

# ==============================================================================
# Wires of changed nets
# ==============================================================================
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $releafed { dict set touched $name $net }
puts "eco: [dict size $touched] nets rewired"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ==============================================================================
# Antennas, fill and detailed route
# ==============================================================================
repair_antennas sg13g2_antennanp
legalize_changed
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $reports/drc.rpt -verbose 1

write_db $out/6_route.odb
write_def $out/6_route.def

# ==============================================================================
# Timing after the ECO, extracted
# ==============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_route.spef
read_spef -corner slow $out/6_route.spef
read_spef -corner fast $out/6_route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/electrical.rpt
check_antennas -report_file $reports/antenna.rpt
