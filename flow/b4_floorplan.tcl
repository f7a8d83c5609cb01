# ==============================================================================
# b4_floorplan.tcl  Derivative top: outline, partition, macros, pins
# ==============================================================================

source flow/setup.tcl
read_lef $::env(FLOW_BLOCK_LEF)
read_verilog $::env(FLOW_NETLIST)
link_design sirtaki_rpn
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set db    [ord::get_db]
set out   $::env(FLOW_OUT)

# ==============================================================================
# Cell area by region
# ==============================================================================
# Flops count at the size of their scan twins, since the swap follows this
# stage. The record buffer and the top-level glue go with the south band
# and the channel. The axil_clk and rd_clk reset synchronizers go with the
# north band, where their pins and their domains are, because the placer
# can't carry a cell across the partition once it lands on the wrong side.
set region_units {
    west   {u_lane_* u_cordic_* u_path_*}
    north  {u_xspec.* u_readout.* u_regs.* u_status.* u_reset_sync_axil.* u_reset_sync_read.*}
}
set target_utilization 0.62

set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
               sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

proc scan_area {master_name} {
    global scan_twin
    set db [ord::get_db]
    if {[dict exists $scan_twin $master_name]} { set master_name [dict get $scan_twin $master_name] }
    set master [$db findMaster $master_name]
    expr {[$master getWidth] * [$master getHeight] / 1e6}
}

set partition ""
set cell_area  [dict create west 0.0 north 0.0 south 0.0]
set unit_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "rpn_fft"} { set partition $inst }
    if {[$master isBlock]} continue
    set region south
    dict for {name patterns} $region_units {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { set region $name }
        }
    }
    dict set cell_area $region [expr {[dict get $cell_area $region] + [scan_area [$master getName]]}]

    set unit [lindex [split [$inst getName] .] 0]
    if {$unit eq [$inst getName]} { set unit top }
    dict incr unit_cells $unit
}
if {$partition eq ""} { error "no instance of rpn_fft in the netlist" }
dict for {unit count} [lsort -stride 2 -index 0 $unit_cells] {
    puts [format "unit %-18s %7d cells" $unit $count]
}
set top_cells [expr {[dict get $cell_area west] + [dict get $cell_area north] + [dict get $cell_area south]}]

# Partition cells from its own netlist, at scan size, and its SRAMs
set fft_cells  0.0
set fft_count  0
set fft_srams  {}
set stream [open $::env(FLOW_BLOCK_NETLIST)]
while {[gets $stream line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $line -> master_name]} continue
    if {[string match RM_* $master_name]} {
        lappend fft_srams $master_name
    } else {
        set fft_cells [expr {$fft_cells + [scan_area $master_name]}]
        incr fft_count
    }
}
close $stream
if {$fft_count == 0} { error "no cells found in $::env(FLOW_BLOCK_NETLIST)" }
puts [format "partition: %d cells, %.3f mm2 at scan size, %d SRAMs" $fft_count [expr {$fft_cells / 1e6}] [llength $fft_srams]]

# ==============================================================================
# Macro geometry
# ==============================================================================
# Facing pin edges share an 80 um channel; pinless edges keep 20 um to the
# next macro or to the core edge. Every SRAM has its pins on the south edge,
# so MX turns them north. Steps are rounded up to whole rows.
set pin_channel 80.0
set edge_gap    20.0
set row_height  3.78
set site_width  0.48
set channel     100.0

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

proc snap {value step} { expr {ceil($value / $step - 1e-6) * $step} }

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] record_width record_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] xspec_width xspec_height
lassign [master_size rpn_fft] fft_width fft_height

set gap_step     [snap $edge_gap $row_height]
set record_step  [snap [expr {$record_height + $pin_channel}] $row_height]
set xspec_step   [snap [expr {$xspec_height + $pin_channel}] $row_height]

set south_height [expr {$gap_step + $record_step + [snap [expr {$record_height + $edge_gap}] $row_height]}]
set xspec_stack  [expr {$gap_step + $xspec_step + [snap [expr {$xspec_height + $edge_gap}] $row_height]}]

# A macro's keep-out is 20 um beside it and off its pinless edge and 4 um off its
# pin edge. No two of the top's keep-outs overlap, and the partition's banks
# stand in facing pairs, so summing macro by macro is exact.
proc keepout_area {name} {
    lassign [master_size $name] width height
    expr {($width + 40.0) * ($height + 24.0)}
}
set top_keepouts 0.0
foreach name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    set top_keepouts [expr {$top_keepouts + [llength [macros_of $name]] * [keepout_area $name]}]
}
set fft_keepouts 0.0
foreach name $fft_srams {
    set fft_keepouts [expr {$fft_keepouts + [keepout_area $name]}]
}

# ==============================================================================
# Region sizes
# ==============================================================================
# The core holds the cells and SRAMs of both levels at the target
# utilization. Its height is the south band, the partition with its keep-out
# and the north band, and its width follows from the area. The north band
# spans the channel and the partition, and is sized for its own cells there
# but never lower than the cross-spectrum pair.
set core_area    [expr {($top_cells + $fft_cells) / $target_utilization + $top_keepouts + $fft_keepouts}]
set band_width   [expr {$channel + $edge_gap + $fft_width}]
set north_macros [expr {[llength [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]] * [keepout_area RM_IHPSG13_1P_512x64_c2_bm_bist]}]
set north_free   [expr {[dict get $cell_area north] / $target_utilization}]
set north_height [expr {max($xspec_stack, $edge_gap + ($north_free + $north_macros) / $band_width)}]
set core_height  [snap [expr {$south_height + $fft_height + $north_height}] $row_height]
set north_height [expr {$core_height - $south_height - $fft_height}]
set west_width   [expr {$core_area / $core_height - $band_width}]

# The partition's TopMetal1 supply pins keep the top's strap pitch and
# offset in its own coordinates. Its x is the last one short of the target
# that puts its first VSS pin on a VSS strap of the top, the core ends at
# its east edge, and the north band grows to restore the core's area.
set strap_pitch  75.6
set strap_offset 18.9
set vss_local {}
foreach mterm [[$db findMaster rpn_fft] getMTerms] {
    if {[$mterm getName] ne "VSS"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            lappend vss_local [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        }
    }
}
if {![llength $vss_local]} { error "rpn_fft has no VSS pin on TopMetal1" }
set vss_local [tcl::mathfunc::min {*}$vss_local]
set fft_x     [expr {$west_width + $channel + $edge_gap}]
set strap     [expr {floor(($fft_x + $vss_local - $strap_offset) / $strap_pitch)}]
set fft_x     [expr {$strap * $strap_pitch + $strap_offset - $vss_local}]
set core_width [snap [expr {$fft_x + $fft_width}] $site_width]
set west_width [expr {$fft_x - $edge_gap - $channel}]
set core_height  [expr {max($core_height, [snap [expr {$core_area / $core_width}] $row_height])}]

# The outline is held at the derivative's RTL freeze, whose die area its
# limits hold as a goal. The repair of release 2.1 adds about 1 % of cells,
# which would take four more rows at the target utilization, so the north
# band runs above it. A core wider than the frozen one stops the stage.
set frozen_width  2571.36
set frozen_height 2736.72
if {$core_width > $frozen_width + 1e-6} {
    error [format "core width %.2f um is over the frozen %.2f um" $core_width $frozen_width]
}
puts [format "regions: core %.1f x %.1f um at the target utilization, held at %.1f x %.1f um" \
    $core_width $core_height $frozen_width $frozen_height]
set core_width   $frozen_width
set core_height  $frozen_height
set north_height [expr {$core_height - $south_height - $fft_height}]

puts [format "regions: cells west %.3f south %.3f north %.3f mm2, partition %.3f mm2" \
    [expr {[dict get $cell_area west] / 1e6}] [expr {[dict get $cell_area south] / 1e6}] \
    [expr {[dict get $cell_area north] / 1e6}] [expr {$fft_cells / 1e6}]]
puts [format "regions: SRAM keep-outs top %.3f mm2, partition %.3f mm2" [expr {$top_keepouts / 1e6}] [expr {$fft_keepouts / 1e6}]]
puts [format "regions: west band %.1f um, channel %.1f um, partition %.1f x %.1f um at x %.2f" \
    $west_width $channel $fft_width $fft_height $fft_x]
puts [format "regions: south band %.1f um, north band %.1f um, core %.1f x %.1f um" \
    $south_height $north_height $core_width $core_height]

# ==============================================================================
# Outline, rows and tracks
# ==============================================================================
set margin_x 10.08
set margin_y 11.34
initialize_floorplan -site CoreSite \
    -rows  [expr {round($core_height / $row_height)}] \
    -sites [expr {round($core_width / $site_width)}] \
    -core_space [list $margin_y $margin_y $margin_x $margin_x]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
align_tracks

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

# ==============================================================================
# Macro placement
# ==============================================================================
set core_box [$block getCoreArea]
set die_box  [$block getDieArea]
set x0 [expr {[$core_box xMin] / 1000.0}]
set y0 [expr {[$core_box yMin] / 1000.0}]
set die_x0     [expr {[$die_box xMin] / 1000.0}]
set die_y0     [expr {[$die_box yMin] / 1000.0}]
set die_height [expr {[$die_box dy] / 1000.0}]
set x_right    [expr {$x0 + $core_width}]
set y_top      [expr {$y0 + $core_height}]
set x_channel  [expr {$x0 + $west_width}]
set x_fft      [expr {$x0 + $fft_x}]
set y_fft      [expr {$y0 + $south_height}]
set y_north    [expr {$y_fft + $fft_height}]

proc place_at {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Partition: against the east edge between the bands, its read port facing
# the record buffer and its unload port the cross-spectrum pair
place_at [$partition getName] $x_fft $y_fft R0

# Record buffer: a facing pair under each bank column of the partition,
# flush with its outer edge, which leaves the opening under its spine.
set slot 0
foreach name [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] {
    set side  [expr {$slot / 2}]
    set upper [expr {$slot % 2}]
    set x [expr {$side == 0 ? $x_fft : $x_fft + $fft_width - $record_width}]
    set y [expr {$y0 + $gap_step + $upper * $record_step}]
    set x [expr {$x0 + floor(($x - $x0) / $site_width + 1e-6) * $site_width}]
    place_at $name $x $y [expr {$upper ? "R0" : "MX"}]
    incr slot
}

# Cross-spectrum banks: a facing pair against the north edge, with a strip
# beside the east edge for the readout and registers.
set east_strip 160.0
set x_xspec [expr {$x_right - [snap [expr {$east_strip + $xspec_width}] $site_width]}]
set y_xspec [expr {$y_top - [snap [expr {$xspec_height + $edge_gap}] $row_height]}]
set slot 0
foreach name [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] {
    set y [expr {$slot ? $y_xspec : $y_xspec - $xspec_step}]
    place_at $name $x_xspec $y [expr {$slot ? "R0" : "MX"}]
    incr slot
}

# The read port's pins should stand over the opening
set opening_lo [expr {$x_fft + $record_width + $edge_gap}]
set opening_hi [expr {$x_fft + $fft_width - $record_width - $edge_gap}]
set read_xs {}
foreach iterm [$partition getITerms] {
    if {![string match rb_rd_* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend read_xs [expr {$x / 1000.0}] }
}
puts [format "opening: %.1f to %.1f um, read port pins %.1f to %.1f um" $opening_lo $opening_hi \
    [tcl::mathfunc::min {*}$read_xs] [tcl::mathfunc::max {*}$read_xs]]

# ==============================================================================
# Keep-outs
# ==============================================================================
cut_rows -halo_width_x $edge_gap -halo_width_y 4.0

# No cell within 20 um of a pinless SRAM edge, and 4 um of its pin edge for
# pin access. The partition keeps 20 um all round.
set pin_access 4.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / 1000.0}]
    set ly [expr {[$box yMin] / 1000.0}]
    set ux [expr {[$box xMax] / 1000.0}]
    set uy [expr {[$box yMax] / 1000.0}]
    if {$inst eq $partition} {
        set below $edge_gap
        set above $edge_gap
    } elseif {[$inst getOrient] eq "R0"} {
        set below $pin_access
        set above $edge_gap
    } else {
        set below $edge_gap
        set above $pin_access
    }
    create_blockage -region [list [expr {max($x0, $lx - $edge_gap)}] [expr {max($y0, $ly - $below)}] \
                                  [expr {min($x_right, $ux + $edge_gap)}] [expr {min($y_top, $uy + $above)}]]
}

# The strip between the partition and the die's east edge is too narrow to
# route in, so it is closed to signals. Nets between the bands then take
# the channel in the global route, as they must in the detailed route.
set partition_box [$partition getBBox]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$partition_box xMax] [$partition_box yMin] [$die_box xMax] [$partition_box yMax]
}

# ==============================================================================
# Starting utilization
# ==============================================================================
# Both levels' cells over the core less every SRAM's keep-out, and the top's
# own cells over the core less its keep-outs and the partition's
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap b $boxes {list [lindex $b 0] [lindex $b 2]}]]]
    set ys [lsort -real -unique [concat {*}[lmap b $boxes {list [lindex $b 1] [lindex $b 3]}]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$xa >= $bx0 && $xb <= $bx1 && $ya >= $by0 && $yb <= $by1} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

set core_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend core_boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                             [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
set top_free [expr {$core_width * $core_height - [union_area $core_boxes]}]
set all_free [expr {$core_width * $core_height - $top_keepouts - $fft_keepouts}]
puts [format "starting utilization: %.1f %% of both levels (%.3f mm2 of cells over %.3f mm2 free)" \
    [expr {100 * ($top_cells + $fft_cells) / $all_free}] [expr {($top_cells + $fft_cells) / 1e6}] [expr {$all_free / 1e6}]]
puts [format "starting utilization: %.1f %% of the top (%.3f mm2 of cells over %.3f mm2 free)" \
    [expr {100 * $top_cells / $top_free}] [expr {$top_cells / 1e6}] [expr {$top_free / 1e6}]]

# ==============================================================================
# Placement regions
# ==============================================================================
# The units of the west and north bands are held to the bands that were
# sized for them. Other cells may still use the bands.
set band_boxes [dict create \
    west  [list $x0 $y0 $x_channel $y_top] \
    north [list $x_channel [expr {$y_north + $edge_gap}] $x_right $y_top]]
dict for {band box} $band_boxes {
    set region [odb::dbRegion_create $block ${band}_band]
    $region setRegionType INCLUSIVE
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [expr {round($bx0 * 1000)}] [expr {round($by0 * 1000)}] \
                              [expr {round($bx1 * 1000)}] [expr {round($by1 * 1000)}]
    set group [odb::dbGroup_create $region ${band}_band]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern [dict get $region_units $band] {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    set free [expr {($bx1 - $bx0) * ($by1 - $by0) - ($band eq "north" ? $north_macros : 0.0)}]
    puts [format "region %s band: %.1f %.1f %.1f %.1f um, %d cells, %.1f %% start" $band {*}$box $members \
        [expr {100 * [dict get $cell_area $band] / $free}]]
}

# ==============================================================================
# Pin placement
# ==============================================================================
# Samples by the lanes, pulse timing at the lanes' north corner, control and
# results by the readout and registers in the north-east, and the core clock
# and reset on the south edge at the channel, which carries them north. The
# test ports stand beside them. Edge stretches count from the die's lower
# left corner.
set channel_lo  [expr {$x_channel - $die_x0}]
set channel_mid [expr {$channel_lo + $channel / 2}]
set channel_hi  [expr {$channel_lo + $channel}]
set north_lo    [expr {$y_north + $edge_gap - $die_y0}]

set_io_pin_constraint -region left:[expr {$die_height / 2}]-[expr {$die_height - 40}] \
    -pin_names [get_ports {s_axis_smp_*}]
set_io_pin_constraint -region top:40-[expr {$x_channel - $die_x0 - 20}] \
    -pin_names [get_ports {pt_*}]
set_io_pin_constraint -region right:$north_lo-[expr {$die_height - 40}] \
    -pin_names [get_ports {s_axil_* irq m_axis_spec_* rd_clk rd_rst_n}]
set_io_pin_constraint -region bottom:[expr {$channel_mid - 12}]-[expr {$channel_mid + 12}] \
    -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region bottom:[expr {$channel_lo + 2}]-[expr {$channel_mid - 14}] \
    -pin_names [get_ports {test_mode scan_in*}]
set_io_pin_constraint -region bottom:[expr {$channel_mid + 14}]-[expr {$channel_hi - 2}] \
    -pin_names [get_ports {scan_en scan_out*}]

place_pins -hor_layers Metal3 -ver_layers Metal2

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
