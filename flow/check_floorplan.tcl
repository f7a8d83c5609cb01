# ==============================================================================
# check_floorplan.tcl  Placed design held to the floorplan and scan targets
# ==============================================================================
# Reads the placed database and the flow's scripts and fails on any miss:
# region utilization and units in their regions, macro orientation and
# spacing, keep-outs, pin edges, scan chains and routing layers.

source flow/setup.tcl
read_db $::env(FLOW_IN)/4_place.odb
read_sdc $::env(FLOW_SDC)

set block   [ord::get_db_block]
set misses  0

proc result {ok item text} {
    global misses
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
    if {!$ok} { incr misses }
}

proc box_um {box} {
    list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
        lappend cells $inst
    }
}

# ==============================================================================
# Macros: orientation, pin channels, pinless gaps
# ==============================================================================
# Every SRAM has its pins on its south edge in R0, so MX faces them north.
set pin_channel 80.0
set edge_gap    20.0
set tolerance   0.5
foreach macro $macros {
    set name   [$macro getName]
    set orient [$macro getOrient]
    result [expr {$orient in {R0 MX}}] orientation "$name $orient"
    set here [box_um [$macro getBBox]]
    lassign $here x0 y0 x1 y1
    if {$orient eq "R0"} {
        set front [list $x0 [expr {$y0 - $pin_channel + $tolerance}] $x1 $y0]
    } else {
        set front [list $x0 $y1 $x1 [expr {$y1 + $pin_channel - $tolerance}]]
    }
    set around [list [expr {$x0 - $edge_gap + $tolerance}] [expr {$y0 - $edge_gap + $tolerance}] \
                     [expr {$x1 + $edge_gap - $tolerance}] [expr {$y1 + $edge_gap - $tolerance}]]
    set crowded {}
    foreach other $macros {
        if {$other eq $macro} continue
        set there [box_um [$other getBBox]]
        if {[overlap $front $there] > 0 || [overlap $around $there] > 0} { lappend crowded [$other getName] }
    }
    result [expr {![llength $crowded]}] macro_spacing "$name [join $crowded { }]"
    lassign $front fx0 fy0 fx1 fy1
    result [expr {$fy0 >= $core_y0 - $tolerance && $fy1 <= $core_y1 + $tolerance}] pin_channel "$name channel inside the core"
}

# ==============================================================================
# Keep-outs
# ==============================================================================
set pin_access 4.0
set intruders 0
foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {[$macro getOrient] eq "R0"} {
        set keepout [list [expr {$x0 - $edge_gap}] [expr {$y0 - $pin_access}] [expr {$x1 + $edge_gap}] [expr {$y1 + $edge_gap}]]
    } else {
        set keepout [list [expr {$x0 - $edge_gap}] [expr {$y0 - $edge_gap}] [expr {$x1 + $edge_gap}] [expr {$y1 + $pin_access}]]
    }
    foreach cell $cells {
        if {[overlap $keepout [box_um [$cell getBBox]]] > 0.01} { incr intruders }
    }
}
result [expr {$intruders == 0}] keepout "$intruders cells inside macro keep-outs"

# ==============================================================================
# Regions
# ==============================================================================
# Region bounds come from the macros as placed: the west band ends at the
# west bank column's keep-out, the north band starts above the columns, and
# the centre holds the spine, the bank channels and the opening below.
set banks {}
foreach macro $macros {
    if {[[$macro getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} { lappend banks [box_um [$macro getBBox]] }
}
set column_x0 [tcl::mathfunc::min {*}[lmap b $banks {lindex $b 0}]]
set column_y1 [tcl::mathfunc::max {*}[lmap b $banks {lindex $b 3}]]
set regions [dict create \
    west   [list $core_x0 $core_y0 [expr {$column_x0 - $edge_gap}] $core_y1] \
    centre [list [expr {$column_x0 - $edge_gap}] $core_y0 $core_x1 [expr {$column_y1 + $edge_gap}]] \
    north  [list [expr {$column_x0 - $edge_gap}] [expr {$column_y1 + $edge_gap}] $core_x1 $core_y1]]
set region_units {
    west   {u_lane_* u_cordic_* u_path_*}
    centre {u_fft.* u_record_buf.*}
    north  {u_xspec.* u_readout.* u_regs.* u_status.*}
}
# The placement's target density, which the west band starts close to
set max_utilization 0.80
set least_share     0.80

# Free area: the region less the union of the hard keep-outs, which cover
# the macros too, counted on the grid of their own edges.
proc free_area {region} {
    lassign $region rx0 ry0 rx1 ry1
    set boxes {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] > 0} continue
        lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
        if {$x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1} continue
        lappend boxes [list [expr {max($x0, $rx0)}] [expr {max($y0, $ry0)}] [expr {min($x1, $rx1)}] [expr {min($y1, $ry1)}]]
    }
    set xs [lsort -real -unique [concat $rx0 $rx1 [lmap b $boxes {lindex $b 0}] [lmap b $boxes {lindex $b 2}]]]
    set ys [lsort -real -unique [concat $ry0 $ry1 [lmap b $boxes {lindex $b 1}] [lmap b $boxes {lindex $b 3}]]]
    set blocked 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                    set blocked [expr {$blocked + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    expr {($rx1 - $rx0) * ($ry1 - $ry0) - $blocked}
}

dict for {region bounds} $regions {
    set used 0.0
    foreach cell $cells {
        set used [expr {$used + [overlap $bounds [box_um [$cell getBBox]]]}]
    }
    set free [free_area $bounds]
    set utilization [expr {$used / $free}]
    result [expr {$utilization <= $max_utilization}] utilization [format "%s %.1f %% of %.3f mm2" $region [expr {100 * $utilization}] [expr {$free / 1e6}]]

    foreach pattern [dict get $region_units $region] {
        set inside 0.0
        set total  0.0
        foreach cell $cells {
            if {![string match $pattern [$cell getName]]} continue
            set box [box_um [$cell getBBox]]
            set area [overlap $box $box]
            set total  [expr {$total + $area}]
            set inside [expr {$inside + [overlap $bounds $box]}]
        }
        if {$total == 0} {
            result 0 unit_region "$pattern has no cells"
            continue
        }
        result [expr {$inside / $total >= $least_share}] unit_region [format "%s %.0f %% in the %s region" $pattern [expr {100 * $inside / $total}] $region]
    }
}

# ==============================================================================
# Pins
# ==============================================================================
set north_y0 [expr {$column_y1 + $edge_gap}]
set pin_rules [list \
    {s_axis_smp_*}                        left   [list 0 [expr {($die_y0 + $die_y1) / 2}] 1e9 1e9] \
    {pt_*}                                top    [list 0 0 $column_x0 1e9] \
    {s_axil_* irq m_axis_spec_* rd_clk rd_rst_n} right [list 0 $north_y0 1e9 1e9] \
    {clk rst_n test_mode scan_en scan_in* scan_out*} bottom [list $column_x0 0 $core_x1 1e9]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rule ""
    foreach {patterns edge window} $pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set rule [list $edge $window] }
        }
    }
    if {$rule eq ""} {
        result 0 pin_side "$name has no edge in the plan"
        continue
    }
    lassign $rule edge window
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set side [expr {$x0 <= $die_x0 + 0.01 ? "left" : $x1 >= $die_x1 - 0.01 ? "right" : $y0 <= $die_y0 + 0.01 ? "bottom" : $y1 >= $die_y1 - 0.01 ? "top" : "inside"}]
    lassign $window wx0 wy0 wx1 wy1
    set ok [expr {$side eq $edge && $x >= $wx0 && $x <= $wx1 && $y >= $wy0 && $y <= $wy1}]
    if {!$ok} { result 0 pin_side "$name on $side at [format {%.1f %.1f} $x $y], planned $edge" }
}
result 1 pin_side "every other port on its planned edge"

# ==============================================================================
# Scan chains
# ==============================================================================
# Each chain is traced from its scan input through the SCD pins. A chain
# keeps to one clock, and a synchronizer's first stage is followed by its
# own second stage, never by the chain's end.
set chain_clocks {clk 14 axil_clk 1 rd_clk 1}
set clock_of {}
dict for {clock count} $chain_clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

# Scan inputs that a net reaches through the buffers, hold delay cells and
# inverters that repair put in, each with the number of inversions on the way
proc scan_readers {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list $inst $inverted]
        } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
            set found [concat $found [scan_readers [[$inst findITerm X] getNet] $inverted]]
        } elseif {[string match "sg13g2_inv_*" $master]} {
            set found [concat $found [scan_readers [[$inst findITerm Y] getNet] [expr {!$inverted}]]]
        }
    }
    return $found
}

# Whether a net reaches the port, through buffers, delay cells and inverters
proc reaches_port {net port} {
    if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master] ? "X"
                          : [string match "sg13g2_inv_*" $master] ? "Y" : ""}]
        if {$output ne "" && [reaches_port [[$inst findITerm $output] getNet] $port]} { return 1 }
    }
    return 0
}

set chained 0
set chain 0
dict for {expected count} $chain_clocks {
    for {set i 0} {$i < $count} {incr i} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set clocks {}
        set length 0
        set last ""
        set branches 0
        set inversions 0
        while {$net ne "NULL"} {
            set readers [scan_readers $net]
            if {[llength $readers] == 0} break
            if {[llength $readers] > 1} { incr branches }
            lassign [lindex $readers 0] inst inverted
            if {$inverted} { incr inversions }
            if {[string match "*first_stage*" $last]} {
                set loads [lsort -unique [lmap iterm [[[[$block findInst $last] findITerm Q] getNet] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    [$iterm getInst] getName
                }]]
                if {[llength $loads] != 1 || [lindex $loads 0] ne [$inst getName]} {
                    result 0 scan_chain "chain $chain: $last feeds more than its second stage"
                }
            }
            set last [$inst getName]
            dict set clocks [expr {[dict exists $clock_of $last] ? [dict get $clock_of $last] : "none"}] 1
            set net [[$inst findITerm Q] getNet]
            incr length
        }
        set ends_at_port [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
        set ok [expr {$length > 0 && $branches == 0 && [dict keys $clocks] eq $expected && $ends_at_port
                      && ![string match "*first_stage*" $last]}]
        result $ok scan_chain "chain $chain: $length registers, clocks [dict keys $clocks], planned $expected, $inversions inversions"
        incr chained $length
        incr chain
    }
}
set scan_flops [llength [lsearch -all -inline [lmap cell $cells {[$cell getMaster] getName}] sg13g2_sdf*]]
result [expr {$chained == $scan_flops}] scan_chain "$chained of $scan_flops scan flops in chains"

set enable [[$block findBTerm scan_en] getNet]
set direct [llength [lsearch -all -inline [lmap iterm [$enable getITerms] {[$iterm getMTerm] getName}] SCE]]
result [expr {$direct <= 8}] scan_enable "scan_en pin drives $direct scan flops directly, the rest through buffers"

# ==============================================================================
# Routing layers
# ==============================================================================
# Signals stay on Metal1 to Metal5, and the grid leaves TopMetal2 empty.
# The metal-only stage routes within Metal1 to Metal3.
set layer_settings {}
foreach script [glob flow/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> words]} { lappend layer_settings "[file tail $script]: $words" }
    }
    close $file
}
foreach setting $layer_settings {
    result [regexp -- {-signal Metal[1-5]-Metal[1-5]( |$)} $setting] routing_layers $setting
}
result [expr {[llength $layer_settings] > 0}] routing_layers "[llength $layer_settings] settings found in flow/"
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                set layer [$wire getTechLayer]
            } elseif {[$wire getTechVia] ne "NULL"} {
                set layer [[$wire getTechVia] getTopLayer]
            } else {
                set layer [[$wire getBlockVia] getTopLayer]
            }
            if {[$layer getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in {TopMetal2}} { incr top_metal2 }
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} { incr top_metal2 }
        }
    }
}
result [expr {$top_metal2 == 0}] routing_layers "$top_metal2 shapes on TopMetal2 or signal pins above Metal5"

puts "floorplan check: $misses misses"
if {$misses} { exit 1 }
