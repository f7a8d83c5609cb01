# ==============================================================================
# b4_antenna.tcl  Derivative top: antenna rounds on the routed database
# ==============================================================================
# The partition's abstract gives the gate area behind most of its inputs on
# the layer through which the gate joins the pin inside the partition
# (Metal3 for 58 of its 138 inputs, Metal4 and Metal5 for 8). The router's
# antenna check then counts none of the top's wires below that layer
# against the gate. Sign-off reads the gate as joined at the pin's own
# layer, so that a long Metal1 or Metal2 run from such a pin to a diode
# that only Metal4 joins breaks the rule there and nowhere in the flow.
# This stage enters the same gate area on each pin's own layer too, so
# that the check below reads the partition's inputs as sign-off does, and
# repairs what it finds: diodes, legalized among the cells that stand,
# and a route of the nets that changed, until the check reads no violation
# or the rounds are spent, which stops the stage.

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

set rounds 3

# ==============================================================================
# The partition's inputs, read at their pins' layer
# ==============================================================================
set tech      [[ord::get_db] getTech]
set partition [[ord::get_db] findMaster rpn_fft]
set entered 0
foreach mterm [$partition getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || ![$mterm hasDefaultAntennaModel]} continue
    set model [$mterm getDefaultAntennaModel]
    set gate  [$model getGateArea]
    if {![llength $gate]} continue
    set layers {}
    foreach entry $gate { lappend layers [[lindex $entry 1] getName] }
    set pin_layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                dict set pin_layers [$layer getName] $layer
            }
        }
    }
    if {[dict size $pin_layers] != 1} {
        error "antenna: input [$mterm getName] of rpn_fft has pins on [dict keys $pin_layers], not on one layer"
    }
    lassign [dict keys $pin_layers] pin_layer
    if {$pin_layer in $layers} continue
    # The largest area of any layer, entered once on the pin's layer
    set area 0
    foreach entry $gate { set area [expr {max($area, [lindex $entry 0])}] }
    $model addGateAreaEntry $area [dict get $pin_layers $pin_layer]
    incr entered
}
puts "antenna: gate area entered on the pin's layer of $entered partition inputs"

# ==============================================================================
# Rounds
# ==============================================================================
set found [check_antennas -report_file $reports/antenna_before.rpt]
puts "antenna: before, $found nets break a rule"
for {set round 1} {$round <= $rounds && $found > 0} {incr round} {
    set existing [snapshot]
    remove_fillers
    global_route -start_incremental
    repair_antennas sg13g2_antennanp
    legalize_changed $existing
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $existing [$inst getName]]} { incr added }
    }
    puts "antenna: round $round, $added diodes added"
    reroute_changed $existing {} $reports/drc_antenna_$round.rpt
    set found [check_antennas -report_file $reports/antenna_$round.rpt]
    puts "antenna: round $round, $found nets break a rule"
}
if {$found > 0} {
    write_db $out/6_antenna_left.odb
    error "antenna: $found nets still break a rule after $rounds rounds ($reports/antenna_$rounds.rpt)"
}

write_db $out/6_route.odb
