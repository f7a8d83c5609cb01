# ==============================================================================
# eco_change.tcl  Functional ECO of the loop on the routed base
# ==============================================================================

source flow/setup.tcl
read_db $::env(FLOW_BASE)/sirtaki_rpn.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/route_layers.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set out     $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

# A null ECO changes no connection and runs every other step
set null_eco [expr {[info exists ::env(FLOW_ECO_NULL)] && $::env(FLOW_ECO_NULL)}]

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc fail {text} {
    puts "eco: FAIL $text"
    exit 1
}

proc plain {name} {
    string map {\\ {}} $name
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

proc microns {point} {
    format "%.2f %.2f" [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# ==============================================================================
# Parasitics and the base's timing
# ==============================================================================
# Each loaded corner reads the extraction at its own capacitance
# (flow/corner_spef.tcl), as sign-off and the hand-off views time it.
source flow/corner_spef.tcl
proc extract {name} {
    global out
    write_corner_spefs $out/$name
    read_corner_spefs $out/$name
}

# Worst setup slack at the slow corner into the update registers and the
# counter of each lane, and from the step and the counter into the delay
# register, then the worst hold slack at the fast corner into both
proc report_update_timing {title} {
    global lanes reports
    set file [open $reports/update_timing_$title.rpt w]
    foreach lane $lanes {
        foreach {label from to check} [list \
                "into delay_q"              {}                          $lane.delay_q*      max \
                "into pulse_count"          {}                          $lane.pulse_count*  max \
                "step_e7 to delay_q"        $lane.u_detector.step_e7*   $lane.delay_q*      max \
                "pulse_count to delay_q"    $lane.pulse_count*          $lane.delay_q*      max \
                "hold into delay_q"         {}                          $lane.delay_q*      min \
                "hold into pulse_count"     {}                          $lane.pulse_count*  min] {
            set ends [get_pins -quiet $to/D]
            if {![llength $ends]} continue
            set corner [expr {$check eq "max" ? "slow" : "fast"}]
            set options [list -corner $corner -path_delay $check -to $ends -group_path_count 1]
            if {$from ne ""} {
                set starts [get_cells -quiet $from]
                if {![llength $starts]} continue
                lappend options -from $starts
            }
            set paths [find_timing_paths {*}$options]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            set line [format "eco: %-6s %-8s %-24s slack %7.3f ns  %s -> %s" $title $lane $label \
                [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
            puts $line
            puts $file $line
        }
    }
    close $file
    set ends [get_pins -quiet [lmap lane $lanes {list $lane.delay_q*/D $lane.pulse_count*/D}]]
    report_checks -corner slow -path_delay max -to $ends -group_path_count 4 -digits 3 \
        -fields {cap slew fanout} >> $reports/update_timing_$title.rpt
}

extract 6_eco_in

# ==============================================================================
# Base layout as found
# ==============================================================================
set existing [dict create]
set base_fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr base_fillers
        continue
    }
    dict set existing [$inst getName] [list [$inst getLocation] [$master getName]]
}
puts "eco: base layout holds [dict size $existing] cells and $base_fillers fillers"

set lanes {}
foreach name [dict keys $existing] {
    if {[regexp {^(.+)\.u_detector\.step_e7\[\d+\]} [plain $name] -> lane] && $lane ni $lanes} {
        lappend lanes $lane
    }
}
set lanes [lsort $lanes]
if {![llength $lanes]} { fail "no step_e7 registers, so no lane" }
puts "eco: lanes $lanes"

report_update_timing before

# ==============================================================================
# Scan chains
# ==============================================================================
# A chain runs from each scan_in port through the SCD pins. Repair can put
# buffers, delay cells and inverters on a link.
proc scan_next {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
        if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            set output [output_iterm $inst]
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            set next [scan_next [$output getNet]]
            if {$next ne ""} { return $next }
        }
    }
    return ""
}

proc chain_lengths {} {
    global block
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [plain [$bterm getName]] -> index]} {
            lappend ports [list $index $bterm]
        }
    }
    if {![llength $ports]} { fail "no scan_in ports" }
    set lengths [dict create]
    foreach port [lsort -integer -index 0 $ports] {
        lassign $port index bterm
        set net [$bterm getNet]
        set count 0
        while {$net ne "NULL"} {
            set flop [scan_next $net]
            if {$flop eq ""} break
            incr count
            if {$count > 100000} { fail "scan chain $index does not end" }
            set net [[$flop findITerm Q] getNet]
        }
        dict set lengths $index $count
    }
    return $lengths
}

proc chain_of {flop} {
    global block
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [plain [$bterm getName]] -> index]} continue
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set next [scan_next $net]
            if {$next eq ""} break
            if {$next eq $flop} { return $index }
            set net [[$next findITerm Q] getNet]
        }
    }
    return "none"
}

set chains_before [chain_lengths]
puts "eco: scan chain lengths before: [dict values $chains_before]"

# ==============================================================================
# Objects of each lane
# ==============================================================================
# The step loads are the adder inputs that each step_e7 bit drives, each with
# the parity of the inverters between them and the flop. A repair buffer or
# inverter whose loads are all adder inputs moves with them. One that also
# carries a scan link stays, and only its adder loads move: on the first
# release 1.1 layout the link from lane B's step_e7[11] ran through the
# adder's own inverter and a repair inverter to the next flop's SCD.
proc feeds_scan {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL" && [feeds_scan [$output getNet]]} { return 1 }
        }
    }
    return 0
}

proc step_loads {net {parity 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [output_iterm $inst]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master] && $output ne ""
            && [$output getNet] ne "NULL" && [feeds_scan [$output getNet]]} {
            set next [expr {[string match sg13g2_inv* $master] ? 1 - $parity : $parity}]
            lappend loads {*}[step_loads [$output getNet] $next]
        } else {
            lappend loads [list $iterm $parity]
        }
    }
    return $loads
}

set lane_data [dict create]
foreach lane $lanes {
    set tag [string map {u_lane_ spare_} $lane]
    set steps [dict create]
    set gate ""
    set spare_gates {}
    set spare_flops {}
    set registers {}
    set tie_low ""
    set tie_high ""
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[regexp "^[string map {. \\.} $lane]\\.u_detector\\.step_e7\\\[(\\d+)\\\](\\$.*)?\$" $name -> bit]} {
            dict set steps $bit $inst
        } elseif {[regexp "^[string map {. \\.} $lane]\\.gate_e7(\\$.*)?\$" $name]} {
            lappend gate $inst
        } elseif {[string match ${tag}_* $name]} {
            if {$master eq "sg13g2_tielo"} {
                set tie_low [[$inst findITerm L_LO] getNet]
            } elseif {$master eq "sg13g2_tiehi"} {
                set tie_high [[$inst findITerm L_HI] getNet]
            } elseif {[$inst findITerm RESET_B] ne "NULL"} {
                lappend spare_flops $inst
            } else {
                lappend spare_gates $inst
            }
        } elseif {[string match $lane.* $name] && [$inst findITerm RESET_B] ne "NULL"} {
            lappend registers $inst
        }
    }

    if {[lsort -integer [dict keys $steps]] ne {0 1 2 3 4 5 6 7 8 9 10 11}} {
        fail "$lane: step_e7 bits found [lsort -integer [dict keys $steps]], not 0 to 11"
    }
    if {[llength $gate] != 1} { fail "$lane: [llength $gate] gate_e7 registers" }
    if {$tie_low eq "" || $tie_high eq ""} { fail "$lane: no tie cells ${tag}_*" }
    if {![llength $registers]} { fail "$lane: no lane registers with a reset" }
    puts "eco: $lane gate_e7 [plain [[lindex $gate 0] getName]], net [plain [[[[lindex $gate 0] findITerm Q] getNet] getName]]"

    set loads [dict create]
    set step_inputs 0
    dict for {bit inst} $steps {
        set net [[$inst findITerm Q] getNet]
        set found [step_loads $net]
        dict set loads $bit $found
        if {[llength $found]} { incr step_inputs }
        puts "eco: $lane step_e7\[$bit\] [plain [$inst getName]] net [plain [$net getName]], adder loads\
            [lmap load $found {lassign $load iterm parity; plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName][expr {$parity ? " inverted" : ""}]"}]"
    }
    if {$step_inputs != 12} { fail "$lane: $step_inputs step inputs of the adder found, not 12" }

    set free_gates {}
    foreach inst $spare_gates {
        set output [output_iterm $inst]
        if {$output eq "" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1} {
            lappend free_gates $inst
        }
    }
    set free_flops [lmap inst $spare_flops {
        if {[[$inst findITerm RESET_B] getNet] ne $tie_high} continue
        set inst
    }]
    set counts [dict create]
    foreach inst $free_gates { dict incr counts [[$inst getMaster] getName] }
    puts "eco: $lane spares [llength $spare_gates] gates, [llength $free_gates] free:\
        [join [lmap {master count} $counts {list $master $count}] {, }]"
    puts "eco: $lane spares [llength $spare_flops] flops, [llength $free_flops] free"

    dict set lane_data $lane [dict create tag $tag steps $steps gate [lindex $gate 0] loads $loads \
        free_gates $free_gates free_flops $free_flops registers $registers \
        tie_low $tie_low tie_high $tie_high]
}

# ==============================================================================
# Step logic netlist
# ==============================================================================
# The new module holds the fan-in cones of the counter and of the selected
# step, so it is synthesized alone, with the E8 budget, from the cell types
# of the spares. Synthesis needs a buffer among its cells, which the spares
# can lack.
proc read_cone {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    if {![regexp {module\s+\S+\s*\([^;]*\);(.*)endmodule} $text -> body]} { fail "no module in $file" }
    if {[regexp {\massign\M} $body]} { fail "$file connects ports by assign, which the stage does not map" }
    set cells {}
    foreach {- master name pins} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\)\s*;} $body] {
        set connections [dict create]
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()\s]+)\s*\)} $pins] {
            dict set connections $pin $net
        }
        lappend cells [list $name $master $connections]
    }
    if {[llength $cells] != [regexp -all {\msg13g2_\w+\s+\S+\s*\(} $body]} { fail "cells of $file not all read" }
    return $cells
}

proc register_names {file lane} {
    set names [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*sg13g2_\w+\s+\\(\S+)\s} $line -> name]
                && [regexp "^[string map {. \\.} $lane]\\.pulse_count\\\[(\\d+)\\\]\\$" $name -> bit]} {
            if {[dict exists $names $bit]} { fail "$lane: two registers for pulse_count\[$bit\] in $file" }
            dict set names $bit $name
        }
    }
    close $handle
    return $names
}

set cone_cells {}
if {!$null_eco} {
    set cone_dir $out/cone
    file mkdir $cone_dir
    set masters [lsort -unique [concat {*}[lmap lane $lanes {
        lmap inst [dict get $lane_data $lane free_gates] {[$inst getMaster] getName}
    }]]]
    if {![llength [lsearch -all -regexp $masters {^sg13g2_buf_}]]} { lappend masters sg13g2_buf_2 }
    set handle [open $cone_dir/cells.txt w]
    puts $handle $masters
    close $handle

    set module $::env(FLOW_ECO_MODULE)
    puts "eco: synthesis of $module from $masters"
    if {[catch {exec {*}$::env(FLOW_CONE_SYNTHESIS) $module $cone_dir/$module.v flow/eco_step.sdc \
                $cone_dir/cells.txt {*}$::env(FLOW_ECO_RTL) > $cone_dir/synth.log 2>@1} message]} {
        fail "synthesis of $module: $message"
    }
    set cone_cells [read_cone $cone_dir/$module.v]
    set counts [dict create]
    foreach cell $cone_cells { dict incr counts [lindex $cell 1] }
    puts "eco: $module holds [llength $cone_cells] cells:\
        [join [lmap {master count} $counts {list $master $count}] {, }]"
}

# ==============================================================================
# Room, legalization and fill
# ==============================================================================
# Unchanged cells and fillers stay locked. A new cell goes into the nearest
# run of fillers that is wide enough, which are removed for it. The gaps
# left are filled again.
proc base_record {inst} {
    global existing renamed
    set name [$inst getName]
    if {[dict exists $renamed $name]} { set name [dict get $renamed $name] }
    if {[dict exists $existing $name]} { return [dict get $existing $name] }
    return ""
}

proc is_filler {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc index_fillers {} {
    global block filler_rows room_runs
    set filler_rows [dict create]
    set room_runs [dict create]
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} { dict lappend filler_rows [lindex [$inst getLocation] 1] $inst }
    }
}

proc row_runs {row_y} {
    global filler_rows room_runs
    if {[dict exists $room_runs $row_y]} { return [dict get $room_runs $row_y] }
    set runs {}
    set start ""
    set entries [lmap filler [dict get $filler_rows $row_y] { list [lindex [$filler getLocation] 0] $filler }]
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry x filler
        set x1 [expr {$x + [[$filler getMaster] getWidth]}]
        if {$start ne "" && $x == $end} {
            set end $x1
        } else {
            if {$start ne ""} { lappend runs [list $start $end] }
            set start $x
            set end $x1
        }
    }
    if {$start ne ""} { lappend runs [list $start $end] }
    dict set room_runs $row_y $runs
    return $runs
}

# Nearest place for a cell of this width, as {distance x row}
proc find_room {point width} {
    global filler_rows row_height site_width
    lassign $point target_x target_y
    set rows [lmap row_y [dict keys $filler_rows] {
        list [expr {abs($row_y + $row_height / 2 - $target_y)}] $row_y
    }]
    set best {}
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry gap row_y
        if {[llength $best] && $gap >= [lindex $best 0]} break
        foreach run [row_runs $row_y] {
            lassign $run start end
            if {$end - $start < $width} continue
            set x [expr {min(max($target_x - $width / 2, $start), $end - $width)}]
            set x [expr {$start + ($x - $start) / $site_width * $site_width}]
            set cost [expr {abs($x + $width / 2 - $target_x) + $gap}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $row_y] }
        }
    }
    return $best
}

set fillers_removed 0
proc remove_fillers_at {row_y x0 x1} {
    global filler_rows room_runs fillers_removed
    if {![dict exists $filler_rows $row_y]} return
    set kept {}
    foreach filler [dict get $filler_rows $row_y] {
        set filler_x [lindex [$filler getLocation] 0]
        if {$filler_x + [[$filler getMaster] getWidth] > $x0 && $filler_x < $x1} {
            odb::dbInst_destroy $filler
            incr fillers_removed
        } else {
            lappend kept $filler
        }
    }
    dict set filler_rows $row_y $kept
    dict unset room_runs $row_y
}

proc take_room {inst point} {
    global row_orients
    set width [[$inst getMaster] getWidth]
    set room [find_room $point $width]
    if {![llength $room]} { fail "no room for [$inst getName]" }
    lassign $room cost x row_y
    remove_fillers_at $row_y $x [expr {$x + $width}]
    $inst setOrient [dict get $row_orients $row_y]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
}

proc lock_unchanged {} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![is_filler $inst]} {
            set record [base_record $inst]
            if {$record eq "" || $record ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc legalize_changed {} {
    set locked [lock_unchanged]
    detailed_placement
    unlock $locked
}

# ==============================================================================
# Change of each lane
# ==============================================================================
set touched [dict create]
set reused {}
set created {}
set renamed [dict create]

set row_orients [dict create]
foreach row [$block getRows] { dict set row_orients [[$row getBBox] yMin] [$row getOrient] }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set step_reach 25000

index_fillers
global_route -start_incremental

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

proc reconnect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { fail "net $name exists already" }
    touch $net
    return $net
}

# Point of a cell from its neighbours, with the lane's registers, the adder
# inputs and the cells already placed fixed
proc relax {cells connections anchors fixed} {
    set points [dict create]
    set start [mean_point [concat {*}[dict values $anchors]]]
    foreach cell $cells { dict set points $cell [expr {[dict exists $fixed $cell] ? [dict get $fixed $cell] : $start}] }
    for {set round 0} {$round < 50} {incr round} {
        foreach cell $cells {
            if {[dict exists $fixed $cell]} continue
            set near {}
            foreach net [dict get $connections $cell] {
                if {[dict exists $anchors $net]} { lappend near {*}[dict get $anchors $net] }
                foreach other [dict get $::cone_net_cells $net] {
                    if {$other ne $cell} { lappend near [dict get $points $other] }
                }
            }
            if {[llength $near]} { dict set points $cell [mean_point $near] }
        }
    }
    return $points
}

if {!$null_eco} {
    set cone_net_cells [dict create]
    set connections [dict create]
    set drivers [dict create]
    foreach cell $cone_cells {
        lassign $cell name master pins
        dict set connections $name [lsort -unique [dict values $pins]]
        foreach net [lsort -unique [dict values $pins]] { dict lappend cone_net_cells $net $name }
        dict for {pin net} $pins {
            if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} { dict set drivers $net $cell }
        }
    }

    # Cells in the fan-in of the selected step
    set step_cells {}
    set nets [lsearch -all -inline -glob [dict keys $drivers] step_selected*]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {![dict exists $drivers $net]} continue
        lassign [dict get $drivers $net] name master pins
        if {$name in $step_cells} continue
        lappend step_cells $name
        dict for {pin input} $pins {
            if {$input ne $net} { lappend nets $input }
        }
    }
    puts "eco: [llength $step_cells] of [llength $cone_cells] cells lie on the way to the adder"

    foreach lane $lanes {
        set data [dict get $lane_data $lane]
        set adder_points [concat {*}[lmap {bit loads} [dict get $data loads] {
            lmap load $loads {center [[lindex $load 0] getInst]}
        }]]
        set adder [mean_point $adder_points]

        # Counter flops: five free spares, on one leaf where one has five
        set registers [register_names $::env(FLOW_ECO_NETLIST) $lane]
        if {[lsort -integer [dict keys $registers]] ne {0 1 2 3 4}} {
            fail "$lane: counter registers [lsort -integer [dict keys $registers]] in the ECO netlist, not 0 to 4"
        }
        set free [lsort -index 1 -integer [lmap inst [dict get $data free_flops] {
            list $inst [distance [center $inst] $adder]
        }]]
        if {[llength $free] < 5} { fail "$lane: [llength $free] free spare flops, not 5" }
        set leaves [dict create]
        foreach entry $free { dict lappend leaves [[[lindex $entry 0] findITerm CLK] getNet] $entry }
        set chosen {}
        set best_cost ""
        dict for {leaf entries} $leaves {
            if {[llength $entries] < 5} continue
            set cost 0
            foreach entry [lrange $entries 0 4] { incr cost [lindex $entry 1] }
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set chosen [lmap entry [lrange $entries 0 4] {lindex $entry 0}]
            }
        }
        if {![llength $chosen]} { set chosen [lmap entry [lrange $free 0 4] {lindex $entry 0}] }

        # Lane reset net, from the lane register nearest the counter flops
        set middle [mean_point [lmap inst $chosen {center $inst}]]
        set nearest ""
        foreach inst [dict get $data registers] {
            set gap [distance [center $inst] $middle]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $inst
                set nearest_gap $gap
            }
        }
        set reset [[$nearest findITerm RESET_B] getNet]
        puts "eco: $lane reset net [plain [$reset getName]] from [plain [$nearest getName]]"

        # Layout nets and places of the module's ports
        set port_nets [dict create gate_e7 [[[dict get $data gate] findITerm Q] getNet] \
            1'b0 [dict get $data tie_low] 1'b1 [dict get $data tie_high]]
        set anchors [dict create gate_e7 [list [center [dict get $data gate]]]]
        dict for {bit inst} [dict get $data steps] {
            dict set port_nets step_e7\[$bit\] [[$inst findITerm Q] getNet]
            dict set anchors step_e7\[$bit\] [list [center $inst]]
            set net [new_net $lane.u_eco_step.step_selected_$bit]
            dict set port_nets step_selected\[$bit\] $net
            set points [lmap load [dict get $data loads $bit] {center [[lindex $load 0] getInst]}]
            dict set anchors step_selected\[$bit\] $points
        }
        set counter_flops [dict create]
        for {set bit 0} {$bit < 5} {incr bit} {
            set flop [lindex $chosen $bit]
            dict set counter_flops $bit $flop
            dict set port_nets pulse_count\[$bit\] [[$flop findITerm Q] getNet]
            dict set anchors pulse_count\[$bit\] [list [center $flop]]
            set net [new_net $lane.u_eco_step.pulse_count_next_$bit]
            dict set port_nets pulse_count_next\[$bit\] $net
            dict set anchors pulse_count_next\[$bit\] [list [center $flop]]
        }

        # Cells onto the nearest free spare of their type. On the way to the
        # adder only a spare within step_reach of the cell's point is taken,
        # because that path has little time for wire and the spares can
        # stand over 100 um from the adder.
        set names [lmap cell $cone_cells {lindex $cell 0}]
        set points [relax $names $connections $anchors {}]
        set spares [dict create]
        foreach inst [dict get $data free_gates] { dict lappend spares [[$inst getMaster] getName] $inst }
        set fixed [dict create]
        set instances [dict create]
        foreach master [lsort -unique [lmap cell $cone_cells {lindex $cell 1}]] {
            set pairs {}
            foreach cell $cone_cells {
                lassign $cell name
                if {[lindex $cell 1] ne $master} continue
                set point [dict get $points $name]
                foreach inst [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}] {
                    set gap [distance $point [center $inst]]
                    if {$name in $step_cells && $gap > $step_reach} continue
                    lappend pairs [list $name $inst $gap]
                }
            }
            foreach pair [lsort -integer -index 2 $pairs] {
                lassign $pair name inst gap
                if {[dict exists $instances $name] || $inst in $::reused} continue
                $inst setDoNotTouch 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                        touch [$iterm getNet]
                        $iterm disconnect
                    }
                }
                lappend ::reused $inst
                dict set instances $name $inst
                dict set fixed $name [center $inst]
                puts "eco: $lane $name $master on spare [$inst getName] at [microns [center $inst]],\
                    [format %.1f [expr {$gap / 1000.0}]] um from its point"
            }
        }

        # The rest as new cells in the free room nearest their points, which
        # follow each cell placed. The cells on the way to the adder go
        # first and take the nearest room.
        set order {}
        foreach cell $cone_cells { if {[lindex $cell 0] in $step_cells} { lappend order $cell } }
        foreach cell $cone_cells { if {[lindex $cell 0] ni $step_cells} { lappend order $cell } }
        foreach cell $order {
            lassign $cell name master
            if {[dict exists $instances $name]} continue
            set points [relax $names $connections $anchors $fixed]
            set inst [odb::dbInst_create $block [$db findMaster $master] $lane.u_eco_step.$name]
            if {$inst eq "NULL"} { fail "$lane: cell $lane.u_eco_step.$name not made" }
            take_room $inst [dict get $points $name]
            lappend ::created $inst
            dict set instances $name $inst
            dict set fixed $name [center $inst]
            puts "eco: $lane $name $master new as [$inst getName] at [microns [center $inst]],\
                [format %.1f [expr {[distance [center $inst] [dict get $points $name]] / 1000.0}]] um from its point"
        }

        # Connections of the module
        set internal [dict create]
        foreach cell $cone_cells {
            lassign $cell name master pins
            set inst [dict get $instances $name]
            dict for {pin net} $pins {
                if {[dict exists $port_nets $net]} {
                    set target [dict get $port_nets $net]
                } else {
                    if {![dict exists $internal $net]} {
                        dict set internal $net [new_net $lane.u_eco_step.[string trim $net _]]
                    }
                    set target [dict get $internal $net]
                }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} { fail "$lane: $master has no pin $pin" }
                $iterm connect $target
                touch $target
            }
        }

        # Counter flops: next state, lane reset, counter names
        dict for {bit flop} $counter_flops {
            set old [plain [$flop getName]]
            reconnect [$flop findITerm D] [dict get $port_nets pulse_count_next\[$bit\]]
            reconnect [$flop findITerm RESET_B] $reset
            touch [[$flop findITerm Q] getNet]
            set name [string map {[ \\[ ] \\]} [dict get $registers $bit]]
            set base_name [$flop getName]
            if {![$flop rename $name]} { fail "$lane: $old not renamed $name" }
            dict set renamed [$flop getName] $base_name
            set leaf [[$flop findITerm CLK] getNet]
            puts "eco: $lane pulse_count\[$bit\] on spare $old at [microns [center $flop]], renamed\
                [plain [$flop getName]], leaf [plain [$leaf getName]], chain [chain_of $flop]"
        }

        # Adder step inputs onto the selected step, through a new inverter
        # where they sat behind an odd number of inverters on a scan link.
        # The inverter and its output net take different names, since a
        # netlist can't hold a cell and a wire of one name.
        dict for {bit loads} [dict get $data loads] {
            set selected [dict get $port_nets step_selected\[$bit\]]
            set inverted NULL
            foreach load $loads {
                lassign $load iterm parity
                if {!$parity} {
                    reconnect $iterm $selected
                    continue
                }
                if {$inverted eq "NULL"} {
                    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] $lane.u_eco_step.step_inverter_$bit]
                    if {$inverter eq "NULL"} { fail "$lane: inverter of step_selected\[$bit\] not made" }
                    set inverted [new_net $lane.u_eco_step.step_inverted_$bit]
                    [$inverter findITerm A] connect $selected
                    [$inverter findITerm Y] connect $inverted
                    take_room $inverter [center [$iterm getInst]]
                    lappend ::created $inverter
                    touch $selected
                    touch $inverted
                    puts "eco: $lane step_selected\[$bit\] inverted by [$inverter getName] for loads behind a scan link"
                }
                reconnect $iterm $inverted
            }
        }

        foreach {port net} $port_nets {
            if {[string match 1'b* $port]} continue
            set drivers 0
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { incr drivers }
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$drivers != 1 || !$loads} { fail "$lane: port $port on [plain [$net getName]] has $drivers drivers and $loads loads" }
        }
        dict set lane_data $lane counter_flops $counter_flops
        dict set lane_data $lane reset $reset
    }
}

# Wires of every changed net and of every net on a changed or moved cell go,
# and the router lays them again
set rerouted [dict create]
proc clear_wires {} {
    global block touched rerouted
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} continue
        set record [base_record $inst]
        if {$record ne "" && $record eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set rerouted $name 1
    }
}

proc route_changes {name} {
    global fillers reports
    global_route -end_incremental
    filler_placement -prefix ECO_FILL_ $fillers
    global_connect
    check_placement
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    extract $name
    index_fillers
}

legalize_changed
clear_wires
route_changes 6_eco_route

# ==============================================================================
# Repair of the changed nets
# ==============================================================================
# Every other net and every unchanged cell is kept from repair for this
# step, so that slew, load, setup and hold are mended on the new logic
# alone. Setup repair may size and buffer but moves no cell and leaves the
# clock tree, which its last steps would change. The fillers around the new
# logic go first, since repair counts them as cells and finds no room.
set repair_reach 15000
foreach inst [concat $created $reused] {
    set box [$inst getBBox]
    dict for {row_y row_fillers} $filler_rows {
        if {abs($row_y - [$box yMin]) <= $repair_reach} {
            remove_fillers_at $row_y [expr {[$box xMin] - $repair_reach}] [expr {[$box xMax] + $repair_reach}]
        }
    }
}

set kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $rerouted [$net getName]]} continue
    $net setDoNotTouch 1
    lappend kept_nets $net
}
set kept_cells {}
set before_repair [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || $inst in $reused || [base_record $inst] eq ""} continue
    $inst setDoNotTouch 1
    lappend kept_cells $inst
}

set touched [dict create]
set locked [lock_unchanged]
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15

# Setup margin for the update paths, which sign-off times with more wire
# capacitance than this extraction. Other ends under the margin are set
# aside for the repair, because it stops at the worst end that it may not
# change and would then never reach the lanes.
set setup_margin 0.3
set update_ends [get_pins -quiet [lmap lane $lanes {list $lane.delay_q*/D $lane.pulse_count*/D}]]
set set_aside {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path pin] ni $update_ends} { lappend set_aside [$path pin] }
}
puts "eco: [llength $set_aside] other ends under the setup margin of $setup_margin ns set aside for repair"
if {[llength $set_aside]} { set_false_path -setup -to $set_aside }
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
if {[llength $set_aside]} { unset_path_exceptions -setup -to $set_aside }

# Repair can price a larger size above its gain and stop short of the
# margin. The new cells on the worst update path are then sized up one at
# a time, the size that gains most first.
proc worst_update_path {ends} {
    lindex [find_timing_paths -path_delay max -to $ends -sort_by_slack -group_path_count 1] 0
}

# Where no size gains, a new cell that drives a long wire on the worst
# update path (an edge over 0.25 ns) gets a buffer at its loads. On the
# first release 1.1 layout a
# step select gate, which has one size only, drove 71 fF to the adder with a
# 1.1 ns edge.
set update_buffers 0

proc buffer_update_path {path ends} {
    global block update_buffers
    set before [sta::time_sta_ui [$path slack]]
    foreach pin [[$path path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst isDoNotTouch] || [base_record $inst] ne ""} continue
        set driver [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$driver getNet]
        if {$net eq "NULL" || [get_property $pin slew_max] < 0.25} continue
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {![llength $loads]} continue
        set point [mean_point [lmap iterm $loads {center [$iterm getInst]}]]
        set name eco_update_buffer_$update_buffers
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
            -location [list [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]] \
            -buffer_name $name -net_name ${name}_net
        # The buffer takes a number after the name given
        set buffer NULL
        foreach candidate [$block getInsts] {
            if {[string match ${name}* [$candidate getName]]} { set buffer $candidate }
        }
        if {$buffer eq "NULL"} { fail "buffer on [plain [$net getName]] not found" }
        set driven   [[$buffer findITerm A] getNet]
        set net      [[$buffer findITerm X] getNet]
        set trial [sta::time_sta_ui [[worst_update_path $ends] slack]]
        if {$trial > $before + 0.001} {
            incr update_buffers
            lappend ::created $buffer
            touch $net
            touch $driven
            puts [format "eco: buffered %s at its loads, worst update slack %.3f ns" [plain [$net getName]] $trial]
            return 1
        }

        # No gain: the driver takes its loads back
        $driver disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $driven
        $driver connect $net
    }
    return 0
}

proc size_update_paths {ends margin} {
    set count 0
    while {$count < 100} {
        set path [worst_update_path $ends]
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack >= $margin} break
        set best {}
        set best_slack $slack
        foreach pin [[$path path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set cell [$pin instance]
            set inst [sta::sta_to_db_inst $cell]
            if {[$inst isDoNotTouch] || [base_record $inst] ne ""} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.+)_(\d+)$} $master -> family drive]} continue
            set drives [lsort -unique -integer [lmap lib_cell [get_lib_cells -quiet */${family}_*] {
                if {![regexp "^${family}_(\\d+)\$" [get_name $lib_cell] -> size] || $size <= $drive} continue
                set size
            }]]
            foreach size $drives {
                replace_cell $cell ${family}_$size
                set trial [sta::time_sta_ui [[worst_update_path $ends] slack]]
                if {$trial > $best_slack + 0.001} {
                    set best [list $cell $master ${family}_$size]
                    set best_slack $trial
                }
                replace_cell $cell $master
            }
        }
        if {![llength $best]} {
            if {![buffer_update_path $path $ends]} break
            incr count
            continue
        }
        lassign $best cell master size
        replace_cell $cell $size
        incr count
        puts [format "eco: sized %s from %s to %s, worst update slack %.3f ns" [get_full_name $cell] $master $size $best_slack]
    }
    set slack [sta::time_sta_ui [[worst_update_path $ends] slack]]
    if {$slack < $margin} {
        puts [format "eco: worst update slack %.3f ns stays under the margin of %.3f ns at %s" $slack $margin \
            [get_full_name [[worst_update_path $ends] pin]]]
    }
}

# Each lane on its own, so that a lane whose worst path stops gaining does
# not leave the other's unworked: on the first release 1.1 layout lane B
# stalled 0.2 ns under the margin and lane A came out of routing with 0.03 ns.
foreach lane $lanes {
    size_update_paths [get_pins -quiet [list $lane.delay_q*/D $lane.pulse_count*/D]] $setup_margin
}
repair_timing -hold -hold_margin 0.05
unlock $locked
foreach net $kept_nets { $net setDoNotTouch 0 }
foreach inst $kept_cells { $inst setDoNotTouch 0 }

set repaired [lmap inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    if {[dict exists $before_repair $name] && [dict get $before_repair $name] eq [[$inst getMaster] getName]} continue
    plain $name
}]
puts "eco: repair changed [llength $repaired] cells: $repaired"
legalize_changed
clear_wires
route_changes 6_route

# Routing the repaired cells costs the update paths up to 0.1 ns more than
# the repair foresaw, which left 0.03 ns on the first release 1.1 layout.
# Up to two more rounds size and buffer on the routed wires while an update
# path holds under 0.1 ns.
for {set round 1} {$round <= 2} {incr round} {
    set floor [sta::time_sta_ui [[worst_update_path $update_ends] slack]]
    puts [format "eco: routed round %d, worst update slack %.3f ns" $round $floor]
    if {$floor >= 0.1} break
    foreach inst [concat $created $reused] {
        set box [$inst getBBox]
        dict for {row_y row_fillers} $filler_rows {
            if {abs($row_y - [$box yMin]) <= $repair_reach} {
                remove_fillers_at $row_y [expr {[$box xMin] - $repair_reach}] [expr {[$box xMax] + $repair_reach}]
            }
        }
    }
    global_route -start_incremental
    foreach lane $lanes {
        size_update_paths [get_pins -quiet [list $lane.delay_q*/D $lane.pulse_count*/D]] $setup_margin
    }
    legalize_changed
    clear_wires
    route_changes 6_route
}

write_db $out/6_route.odb
write_def $out/6_route.def

# ==============================================================================
# What the change did
# ==============================================================================
set added {}
set moved {}
set resized {}
set present [dict create]
set eco_fillers 0
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        if {[string match ECO_FILL_* [$inst getName]]} { incr eco_fillers }
        continue
    }
    set record [base_record $inst]
    set name [plain [$inst getName]]
    if {$record eq ""} {
        lappend added $name
        continue
    }
    set base_name [$inst getName]
    if {[dict exists $renamed $base_name]} { set base_name [dict get $renamed $base_name] }
    dict set present $base_name 1
    if {[lindex $record 0] ne [$inst getLocation]} { lappend moved $name }
    if {[lindex $record 1] ne [[$inst getMaster] getName]} { lappend resized $name }
}
set removed [lmap name [dict keys $existing] {
    if {[dict exists $present $name]} continue
    plain $name
}]
puts "eco: cells added [llength $added]: $added"
puts "eco: cells moved [llength $moved]: $moved"
puts "eco: cells resized [llength $resized]: $resized"
puts "eco: cells removed [llength $removed]: $removed"
puts "eco: cells renamed [dict size $renamed]:\
    [join [lmap {name base_name} $renamed {list [plain $base_name] [plain $name]}] {, }]"
puts "eco: spares reused [llength $reused]"
puts "eco: fillers removed $fillers_removed, placed $eco_fillers"
puts "eco: nets rerouted [dict size $rerouted]"
set budget [expr {[llength $added] + [llength $moved]}]
puts "eco: cells added and moved $budget of 300"

# ==============================================================================
# Clock leaves and scan chains
# ==============================================================================
# The counter flops stay on the leaves that they had as spares. Skew is the
# flop's clock arrival less the mean of the leaf's other sinks.
foreach lane $lanes {
    if {![dict exists $lane_data $lane counter_flops]} continue
    dict for {bit flop} [dict get $lane_data $lane counter_flops] {
        set clock [$flop findITerm CLK]
        set leaf [$clock getNet]
        set others {}
        set fanout 0
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            if {$iterm ne $clock} { lappend others [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] }
        }
        set arrival [get_property [sta::db_to_sta_pin $clock] arrival_max_rise]
        set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
        puts [format "eco: %s pulse_count\[%d\] leaf %s fanout %d, arrival %.3f ns, skew %+.3f ns to the mean of the leaf's other sinks (%.3f to %.3f)" \
            $lane $bit [plain [$leaf getName]] $fanout $arrival [expr {$arrival - $mean}] \
            [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]]
    }
}

set chains_after [chain_lengths]
dict for {index length} $chains_after {
    puts "eco: scan chain $index length $length, base [dict get $chains_before $index]"
}
if {$chains_after ne $chains_before} { fail "scan chain lengths changed" }

# ==============================================================================
# Timing after the change, extracted
# ==============================================================================
report_update_timing after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_tns -min -digits 3
set ends [get_pins -quiet [lmap lane $lanes {list $lane.pulse_count*/D}]]
if {[llength $ends]} {
    report_checks -corner fast -path_delay min -to $ends -group_path_count 4 -digits 3 > $reports/counter_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/electrical.rpt
check_antennas -report_file $reports/antenna.rpt

if {$budget > 300} { fail "$budget cells added and moved, over the budget of 300" }
