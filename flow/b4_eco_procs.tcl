# ==============================================================================
# b4_eco_procs.tcl  Procedures of the routed-database ECO rounds
# ==============================================================================
# Sourced by the ECO stages of both derivative levels, after the database
# and constraints are read. They share block, out and the cell snapshot.

source flow/corner_spef.tcl

# ==============================================================================
# Parasitics
# ==============================================================================
# Each round reads the layout's own extraction at each loaded corner, with
# the corner's capacitance (flow/corner_spef.tcl): repairs at the slow
# corner see the maximum RC that the chip can have, and hold repairs at the
# fast corner the minimum.
proc read_wires {name} {
    global out
    write_corner_spefs $out/6_$name
    read_corner_spefs $out/6_$name
}

# Cells as they stand, for legalizing only what a round adds or changes
proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

proc unchanged {cells inst} {
    expr {[dict exists $cells [$inst getName]]
          && [dict get $cells [$inst getName]] eq [list [$inst getLocation] [[$inst getMaster] getName]]}
}

proc legalize_changed {cells} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![unchanged $cells $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# A route must end clean: the router gets up to two more calls from its own
# wires, and a route still unclean is saved for study and stops the stage,
# since extraction keeps no parasitics on shorted nets.
proc route_clean {stage drc_file} {
    detailed_route -output_drc $drc_file -verbose 1
    for {set call 2} {$call <= 3 && [detailed_route_num_drvs] > 0} {incr call} {
        puts "route: $stage, [detailed_route_num_drvs] violations left, call $call"
        detailed_route -output_drc $drc_file -verbose 1
    }
    set left [detailed_route_num_drvs]
    puts "route: $stage, $left violations left"
    if {$left > 0} {
        write_db $::env(FLOW_OUT)/6_route_unclean.odb
        write_def $::env(FLOW_OUT)/6_route_unclean.def
        error "detailed route of the $stage left $left violations ($drc_file)"
    }
}

# The nets of every added or changed cell lose their wires, and the router
# lays them again
proc reroute_changed {cells extra drc_file} {
    set touched $extra
    foreach inst [$::block getInsts] {
        if {[unchanged $cells $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    puts "eco: [dict size $touched] nets rewired"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    if {[dict size $touched]} {
        repair_antennas sg13g2_antennanp
        legalize_changed $cells
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    if {[dict size $touched]} {
        route_clean "reroute of [dict size $touched] nets" $drc_file
    }
    dict size $touched
}
