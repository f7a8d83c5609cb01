# ==============================================================================
# b4_check_floorplan.tcl  Derivative top held to its floorplan and scan plan
# ==============================================================================

source flow/setup.tcl
read_db $::env(FLOW_IN)/4_place.odb
read_sdc $::env(FLOW_SDC)

set block  [ord::get_db_block]
set misses 0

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

set partition [$block findInst u_fft]
if {$partition eq "NULL" || [[$partition getMaster] getName] ne "rpn_fft"} {
    result 0 partition "no instance u_fft of rpn_fft"
    exit 1
}
set srams {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {$inst ne $partition} { lappend srams $inst }
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
        lappend cells $inst
    }
}
set macros [concat $srams [list $partition]]

# ==============================================================================
# Partition: orientation and place
# ==============================================================================
# R0 against the east edge of the core, between the south and north bands,
# with a 100 um channel and its 20 um keep-out to the west of it.
set edge_gap    20.0
set channel     100.0
set tolerance   0.5
lassign [box_um [$partition getBBox]] fft_x0 fft_y0 fft_x1 fft_y1
result [expr {[$partition getOrient] eq "R0"}] orientation "u_fft [$partition getOrient]"
result [expr {abs($fft_x1 - $core_x1) <= $tolerance}] partition_place \
    [format "u_fft east edge at %.2f um, core's at %.2f um" $fft_x1 $core_x1]
result [expr {$fft_y0 > $core_y0 + $edge_gap && $fft_y1 < $core_y1 - $edge_gap}] partition_place \
    [format "u_fft from %.2f to %.2f um between the bands, core %.2f to %.2f um" $fft_y0 $fft_y1 $core_y0 $core_y1]
set channel_x0 [expr {$fft_x0 - $edge_gap - $channel}]
set channel_x1 [expr {$fft_x0 - $edge_gap}]

# ==============================================================================
# SRAMs: orientation, pin channels, pinless gaps
# ==============================================================================
# Every SRAM has its pins on its south edge in R0, so MX faces them north.
# The partition counts as a neighbour like any macro.
set pin_channel 80.0
foreach macro $srams {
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

# The record buffer stands in facing pairs under the partition's bank
# columns, which leaves the opening under its spine free of macros
set opening {}
foreach macro $srams {
    if {[[$macro getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    result [expr {$y1 < $fft_y0 && $x0 >= $fft_x0 - $tolerance && $x1 <= $fft_x1 + $tolerance}] record_pairs \
        [format "%s %s at %.1f %.1f um, under the partition" [$macro getName] [$macro getOrient] $x0 $y0]
    lappend opening [list $x0 $x1]
}
set west_end [tcl::mathfunc::min {*}[lmap span $opening {lindex $span 1}]]
set east_end [tcl::mathfunc::max {*}[lmap span $opening {lindex $span 0}]]
result [expr {[llength $opening] == 4 && $east_end - $west_end > 2 * $edge_gap}] record_pairs \
    [format "opening %.1f um wide between the pairs" [expr {$east_end - $west_end}]]

# ==============================================================================
# Keep-outs
# ==============================================================================
# 20 um off a pinless SRAM edge and beside it, 4 um off its pin edge, and
# 20 um all round the partition
set pin_access 4.0
set intruders 0
foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {$macro eq $partition} {
        set keepout [list [expr {$x0 - $edge_gap}] [expr {$y0 - $edge_gap}] [expr {$x1 + $edge_gap}] [expr {$y1 + $edge_gap}]]
    } elseif {[$macro getOrient] eq "R0"} {
        set keepout [list [expr {$x0 - $edge_gap}] [expr {$y0 - $pin_access}] [expr {$x1 + $edge_gap}] [expr {$y1 + $edge_gap}]]
    } else {
        set keepout [list [expr {$x0 - $edge_gap}] [expr {$y0 - $edge_gap}] [expr {$x1 + $edge_gap}] [expr {$y1 + $pin_access}]]
    }
    foreach cell $cells {
        if {[overlap $keepout [box_um [$cell getBBox]]] > 0.01} { incr intruders }
    }
}
result [expr {$intruders == 0}] keepout "$intruders cells inside the keep-outs of the SRAMs and the partition"

# ==============================================================================
# Regions
# ==============================================================================
# The west band ends at the channel, which runs beside the partition's
# keep-out. The south and north bands lie under and over the partition and
# take in the channel's ends, as the floorplan's bands do. Cells count by
# their area inside each region.
set regions [dict create \
    west    [list $core_x0 $core_y0 $channel_x0 $core_y1] \
    channel [list $channel_x0 [expr {$fft_y0 - $edge_gap}] $channel_x1 [expr {$fft_y1 + $edge_gap}]] \
    south   [list $channel_x0 $core_y0 $core_x1 [expr {$fft_y0 - $edge_gap}]] \
    north   [list $channel_x0 [expr {$fft_y1 + $edge_gap}] $core_x1 $core_y1]]
set region_units {
    west    {u_lane_* u_cordic_* u_path_*}
    channel {}
    south   {u_record_buf.*}
    north   {u_xspec.* u_readout.* u_regs.* u_status.*}
}
# The placement's target density, which the bands start close to
set max_utilization 0.80
set least_share     0.80

# Free area: the region less the union of the hard keep-outs, which cover
# the macros too, counted on the grid of their own edges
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
# Samples on the west edge's upper half, pulse timing on the north edge over
# the west band, control and results on the east edge beside the north band,
# and the core clock, reset and test ports on the south edge at the channel.
set north_y0 [expr {$fft_y1 + $edge_gap}]
set pin_rules [list \
    {s_axis_smp_*}                        left   [list 0 [expr {($die_y0 + $die_y1) / 2}] 1e9 1e9] \
    {pt_*}                                top    [list 0 0 $channel_x0 1e9] \
    {s_axil_* irq m_axis_spec_* rd_clk rd_rst_n} right [list 0 $north_y0 1e9 1e9] \
    {clk rst_n test_mode scan_en scan_in* scan_out*} bottom [list $channel_x0 0 $channel_x1 1e9]]
set placed_pins 0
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
    incr placed_pins
}
result [expr {$placed_pins > 0}] pin_side "$placed_pins signal ports checked, every other one on its planned edge"

# ==============================================================================
# Scan chains
# ==============================================================================
# Each chain is traced from its scan input through the SCD pins and, for
# chains 0 to 3, through the partition from its scan_in pin to its
# scan_out pin. A chain keeps to one clock, a synchronizer's first stage is
# followed by its own second stage and never ends a chain, and the 14 clk
# chains hold the same count of registers within one.
set chain_clocks {clk 14 axil_clk 1 rd_clk 1}
set partition_chains 4
set clock_of {}
dict for {clock count} $chain_clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

# The partition's chains share its flops a ceiling share each, the rest in
# the last, as its own stitch does
set partition_flops 0
set stream [open $::env(FLOW_BLOCK_NETLIST)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*sg13g2_s?dfrbpq?_\d\s} $line]} { incr partition_flops }
}
close $stream
result [expr {$partition_flops > 0}] scan_chain "partition netlist holds $partition_flops flops"
set share [expr {int(ceil($partition_flops / double($partition_chains)))}]
set partition_length {}
for {set k 0} {$k < $partition_chains} {incr k} {
    lappend partition_length [expr {min($share, $partition_flops - $k * $share)}]
}

proc pass_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} { return [list X 0] }
    if {[string match "sg13g2_inv_*" $master]} { return [list Y 1] }
    return ""
}

# Scan inputs that a net reaches through buffers, delay cells and inverters,
# each with its inversions, and the partition's scan inputs as well
proc scan_readers {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
            lappend found [list $iterm $inverted]
        } elseif {[set through [pass_output $inst]] ne ""} {
            lassign $through output flip
            set found [concat $found [scan_readers [[$inst findITerm $output] getNet] [expr {$inverted ^ $flip}]]]
        }
    }
    return $found
}

proc reaches_port {net port} {
    if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set through [pass_output [$iterm getInst]]
        if {$through ne "" && [reaches_port [[[$iterm getInst] findITerm [lindex $through 0]] getNet] $port]} { return 1 }
    }
    return 0
}

set chained 0
set chain 0
set clk_lengths {}
dict for {expected count} $chain_clocks {
    for {set i 0} {$i < $count} {incr i} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set clocks {}
        set length 0
        set top_length 0
        set last ""
        set branches 0
        set inversions 0
        set through_partition ""
        while {$net ne "NULL"} {
            set readers [scan_readers $net]
            if {[llength $readers] == 0} break
            if {[llength $readers] > 1} { incr branches }
            lassign [lindex $readers 0] iterm inverted
            if {$inverted} { incr inversions }
            set inst [$iterm getInst]
            if {$inst eq $partition} {
                set pin [[$iterm getMTerm] getName]
                regexp {\[(\d+)\]} $pin -> index
                lappend through_partition $index
                dict set clocks clk 1
                incr length [lindex $partition_length $index]
                set last $pin
                set net [[$partition findITerm "scan_out\[$index\]"] getNet]
                continue
            }
            if {[string match "*first_stage*" $last]} {
                set loads [lsort -unique [lmap load [[[[$block findInst $last] findITerm Q] getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    [$load getInst] getName
                }]]
                if {[llength $loads] != 1 || [lindex $loads 0] ne [$inst getName]} {
                    result 0 scan_chain "chain $chain: $last feeds more than its second stage"
                }
            }
            set last [$inst getName]
            dict set clocks [expr {[dict exists $clock_of $last] ? [dict get $clock_of $last] : "none"}] 1
            set net [[$inst findITerm Q] getNet]
            incr length
            incr top_length
        }
        set ends_at_port [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
        set planned_partition [expr {$chain < $partition_chains ? [list $chain] : {}}]
        set ok [expr {$length > 0 && $branches == 0 && [dict keys $clocks] eq $expected && $ends_at_port
                      && ![string match "*first_stage*" $last] && $through_partition eq $planned_partition}]
        result $ok scan_chain [format "chain %d: %d registers (%d of the top), clocks %s, planned %s, partition chain %s, %d inversions" \
            $chain $length $top_length [dict keys $clocks] $expected \
            [expr {[llength $through_partition] ? $through_partition : "none"}] $inversions]
        if {$expected eq "clk"} { lappend clk_lengths $length }
        incr chained $top_length
        incr chain
    }
}
set scan_flops [llength [lsearch -all -inline [lmap cell $cells {[$cell getMaster] getName}] sg13g2_sdf*]]
result [expr {$chained == $scan_flops}] scan_chain "$chained of $scan_flops scan flops of the top in chains"
set shortest [tcl::mathfunc::min {*}$clk_lengths]
set longest  [tcl::mathfunc::max {*}$clk_lengths]
result [expr {$longest - $shortest <= 1}] scan_chain "clk chains $shortest to $longest registers long"

set enable [[$block findBTerm scan_en] getNet]
set direct [llength [lsearch -all -inline [lmap iterm [$enable getITerms] {[$iterm getMTerm] getName}] SCE]]
result [expr {$direct <= 8}] scan_enable "scan_en pin drives $direct scan flops directly, the rest through buffers"

# The partition's scan_en pin hangs on the port's net, or on its tree of
# buffers and inverter pairs
proc drives {net target {inverted 0} {depth 0}} {
    if {$net eq $target} { return [expr {$inverted ? -1 : $depth}] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth > 64} { return -1 }
    set through [pass_output [$driver getInst]]
    if {$through eq ""} { return -1 }
    drives [[[$driver getInst] findITerm A] getNet] $target [expr {$inverted ^ [lindex $through 1]}] [expr {$depth + 1}]
}
set partition_enable [[$partition findITerm scan_en] getNet]
set levels [expr {$partition_enable eq "NULL" ? -1 : [drives $partition_enable $enable]}]
result [expr {$levels >= 0}] scan_enable \
    "u_fft/scan_en [expr {$levels >= 0 ? "$levels cells down the scan_en tree, uninverted" : "not on the scan_en tree"}]"

# ==============================================================================
# Partition supply pins
# ==============================================================================
# Each TopMetal1 supply pin of the partition must lie under a strap of its
# own net that runs on past the partition's edge into the top's grid.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set transform [odb::dbTransform]
$transform setOrient [$partition getOrient]
$transform setOffset [$partition getOrigin]
set supply_pins 0
set joined 0
foreach mterm [[$partition getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$block findNet [$mterm getName]]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $top_metal} continue
            set pin_rect [$box getBox]
            $transform apply $pin_rect
            incr supply_pins
            set straps {}
            if {$net ne "NULL"} {
                foreach swire [$net getSWires] {
                    foreach strap [$swire getWires] {
                        if {[$strap isVia] || [$strap getTechLayer] ne $top_metal} continue
                        if {[$strap xMin] <= [$pin_rect xMin] && [$strap xMax] >= [$pin_rect xMax]} { lappend straps $strap }
                    }
                }
            }
            set covered 0
            set reaches_core 0
            foreach strap $straps {
                if {[$strap yMin] > [$pin_rect yMin] || [$strap yMax] < [$pin_rect yMax]} continue
                set covered 1
                foreach other $straps {
                    if {[$other yMax] < [$strap yMin] || [$other yMin] > [$strap yMax]} continue
                    if {[$other yMin] < $fft_y0 * 1000 || [$other yMax] > $fft_y1 * 1000} { set reaches_core 1 }
                }
            }
            if {$covered && $reaches_core} {
                incr joined
            } else {
                result 0 partition_supply [format "%s pin at x %.2f um not joined to the grid" [$mterm getName] [expr {[$pin_rect xMin] / 1000.0}]]
            }
        }
    }
}
result [expr {$supply_pins > 0 && $joined == $supply_pins}] partition_supply "$joined of $supply_pins partition supply pins joined"

# ==============================================================================
# Routing layers
# ==============================================================================
# Signals stay on Metal1 to Metal5, and the grid leaves TopMetal2 empty.
set layer_settings {}
foreach script [concat [glob flow/b4_*.tcl] flow/route_layers.tcl] {
    set file [open $script]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> words]} { lappend layer_settings "[file tail $script]: $words" }
    }
    close $file
}
foreach setting $layer_settings {
    result [regexp -- {-signal Metal[1-5]-Metal[1-5]( |$)} $setting] routing_layers $setting
}
result [expr {[llength $layer_settings] > 0}] routing_layers "[llength $layer_settings] settings found in the derivative's scripts"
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
