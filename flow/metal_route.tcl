# ==============================================================================
# metal_route.tcl  Scratch routing of the metal-only change
# ==============================================================================
# The router rips up and moves neighbouring wires, so this session holds
# every other wire as fixed special wiring and routes the new connections
# alone. Only their wiring leaves the session.

source flow/setup.tcl
read_def $::env(FLOW_PATCHED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(FLOW_OUT)

# ==============================================================================
# New connections
# ==============================================================================
# A branch joins its net at a pin already on it, so it is routed as a net
# of its own between the two pins. A net routed again as a whole keeps its
# name.
set routed_nets {}
set branches {}
set window {}
set number 0
set tasks [open $::env(FLOW_TASKS)]
while {[gets $tasks task] >= 0} {
    lassign [lindex $task 0] net_name mode inst_name pin_name other_name other_pin
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "metal: connection $number names a net that the layout lacks"
    }
    if {$mode eq "whole"} {
        lappend routed_nets $net
        set terms [$net getITerms]
    } else {
        set iterm [$block findITerm $inst_name/$pin_name]
        set other [$block findITerm $other_name/$other_pin]
        if {$iterm eq "NULL" || $other eq "NULL"} {
            error "metal: connection $number names a pin that the layout lacks"
        }
        set route [odb::dbNet_create $block metal_route_$number]
        $iterm disconnect
        $iterm connect $route
        $other disconnect
        $other connect $route
        lappend routed_nets $route
        dict lappend branches $net_name [$other getBBox]
        set terms [list $iterm $other]
    }
    foreach term $terms {
        set box [[$term getInst] getBBox]
        lappend window [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    incr number
}
close $tasks

# Wires within 40 um of the change are held, the rest are left out
set margin 40000
set x_values [lmap {x1 y1 x2 y2} $window {list $x1 $x2}]
set y_values [lmap {x1 y1 x2 y2} $window {list $y1 $y2}]
set left   [expr {[tcl::mathfunc::min {*}[concat {*}$x_values]] - $margin}]
set right  [expr {[tcl::mathfunc::max {*}[concat {*}$x_values]] + $margin}]
set bottom [expr {[tcl::mathfunc::min {*}[concat {*}$y_values]] - $margin}]
set top    [expr {[tcl::mathfunc::max {*}[concat {*}$y_values]] + $margin}]
puts "metal: window $left $bottom $right $top"

# ==============================================================================
# Held wiring
# ==============================================================================
# The access of the pin that a branch starts from is left out, so that the
# router can reach that pin where its net already does. The splice checks
# that the two meet.
set held 0
set held_shapes 0
set held_wires {}
set left_out 0
set left_open 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed_nets $net] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
            set start_pins {}
            if {[dict exists $branches [$net getName]]} {
                set start_pins [dict get $branches [$net getName]]
            }
            set swire [odb::dbSWire_create $net ROUTED]
            lappend held_wires $swire
            set shapes [odb::dbWireShapeItr]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set level [[$via getBottomLayer] getRoutingLevel]
                    set via_box [$via getBBox]
                    set x [expr {[$shape xMin] - [$via_box xMin]}]
                    set y [expr {[$shape yMin] - [$via_box yMin]}]
                } else {
                    set level [[$shape getTechLayer] getRoutingLevel]
                }
                set open 0
                foreach start_pin $start_pins {
                    if {$level <= 2
                        && [$shape xMax] >= [$start_pin xMin] - 500 && [$shape xMin] <= [$start_pin xMax] + 500
                        && [$shape yMax] >= [$start_pin yMin] - 500 && [$shape yMin] <= [$start_pin yMax] + 500} {
                        set open 1
                    }
                }
                if {$open} {
                    incr left_open
                    continue
                }
                if {[$shape isVia]} {
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr held_shapes
            }
            incr held
        } else {
            incr left_out
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
puts "metal: held $held nets with $held_shapes shapes, left out $left_out, $left_open shapes open at branch starts"

# ==============================================================================
# Routing
# ==============================================================================
set_routing_layers -signal Metal1-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
    -output_drc $out/metal_route_drc.rpt -verbose 1

foreach net $routed_nets {
    if {[$net getWire] eq "NULL"} {
        error "metal: [$net getName] has no wiring"
    }
    set box [[$net getWire] getBBox]
    if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} {
        error "metal: [$net getName] leaves the held window"
    }
    puts "metal: routed [$net getName] [expr {[[$net getWire] getLength] / 1000.0}] um"
}
# Only the new wiring leaves the session
foreach swire $held_wires {
    odb::dbSWire_destroy $swire
}
write_def $out/metal_routed.def
