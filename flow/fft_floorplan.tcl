# ==============================================================================
# fft_floorplan.tcl  Outline, banks, twiddle tables and pins of rpn_fft
# ==============================================================================

source flow/setup.tcl
read_verilog $::env(FLOW_NETLIST)
link_design rpn_fft
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set db    [ord::get_db]
set out   $::env(FLOW_OUT)

# ==============================================================================
# Cell area
# ==============================================================================
# Flops count at the size of their scan twins, since the swap follows this
# stage.
set target_utilization 0.62

set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
               sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set cell_area  0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cell_count
}
puts [format "cells: %d, %d flops, %.3f mm2 at scan size" $cell_count $flop_count [expr {$cell_area / 1e6}]]

# ==============================================================================
# Macro geometry
# ==============================================================================
# Facing pin edges share an 80 um channel, and pinless edges keep 20 um to
# the next macro or to the core edge. Every SRAM has its pins on the south
# edge, so MX turns them north. Steps are rounded up to whole rows and sites.
set pin_channel 80.0
set edge_gap    20.0
set row_height  3.78
set site_width  0.48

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
lassign [master_size RM_IHPSG13_1P_256x48_c2_bm_bist] bank_width bank_height
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] twiddle_width twiddle_height

set banks    [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set twiddles [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $banks] != 16 || [llength $twiddles] != 2} {
    error "expected 16 banks and 2 twiddle tables, found [llength $banks] and [llength $twiddles]"
}

set gap_step      [snap $edge_gap $row_height]
set bank_step     [snap [expr {$bank_height + $pin_channel}] $row_height]
set pair_step     [snap [expr {$bank_step + $bank_height + $edge_gap}] $row_height]
set column_height [expr {4 * $pair_step}]
set twiddle_step  [snap [expr {$pin_channel - $edge_gap}] $row_height]
set north_height  [expr {$twiddle_step + [snap [expr {$twiddle_height + $edge_gap}] $row_height]}]
set core_height   [expr {$gap_step + $column_height + $north_height}]

set side_gap      [snap $edge_gap $site_width]
set column_span   [snap [expr {$bank_width + $edge_gap}] $site_width]
set twiddle_pitch [snap [expr {$twiddle_width + $edge_gap}] $site_width]

# ==============================================================================
# Outline
# ==============================================================================
# Free area is the core less the macros and their keep-outs: 20 um beside
# every macro and off its pinless edge, 4 um off its pin edge. The column
# height and the north band are fixed by the macros, and the keep-outs do
# not depend on the spine's width as long as the twiddle tables stand inside
# the core, so the spine is as wide as the cells need at the target.
proc keepout {x y width height orientation} {
    set below [expr {$orientation eq "R0" ? 4.0 : 20.0}]
    set above [expr {$orientation eq "R0" ? 20.0 : 4.0}]
    list [expr {$x - 20.0}] [expr {$y - $below}] [expr {$x + $width + 20.0}] [expr {$y + $height + $above}]
}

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
                lassign $box x0 y0 x1 y1
                if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

set column_boxes {}
for {set slot 0} {$slot < 8} {incr slot} {
    set pair  [expr {$slot / 2}]
    set upper [expr {$slot % 2}]
    lappend column_boxes [keepout 0.0 [expr {$gap_step + $pair * $pair_step + $upper * $bank_step}] \
                              $bank_width $bank_height [expr {$upper ? "R0" : "MX"}]]
}
set twiddle_boxes {}
for {set slot 0} {$slot < 2} {incr slot} {
    lappend twiddle_boxes [keepout [expr {$slot * $twiddle_pitch}] [expr {$gap_step + $column_height + $twiddle_step}] \
                               $twiddle_width $twiddle_height R0]
}
set keepout_area [expr {2 * [union_area $column_boxes] + [union_area $twiddle_boxes]}]

set fixed_width [expr {2 * ($side_gap + $column_span)}]
set spine_width [snap [expr {($cell_area / $target_utilization + $keepout_area) / $core_height - $fixed_width}] $site_width]
set core_width  [expr {$fixed_width + $spine_width}]
set twiddle_span [expr {$twiddle_pitch + $twiddle_width}]
if {$twiddle_span + 2 * $edge_gap > $core_width} { error "the twiddle tables do not fit the core" }

# The crossbar's north-south wiring at mid-height: the read data of four
# banks from each column, the write data of every port and the bank
# addresses and enables, one Metal4 track each. Each of the four
# butterflies has two ports.
set fft_ports      8
set crossbar_wires [expr {2 * 4 * 48 + $fft_ports * 48 + 2 * 4 * 10}]
puts [format "regions: columns %.1f um high, spine %.1f um, north band %.1f um, core %.1f x %.1f um" \
    $column_height $spine_width $north_height $core_width $core_height]
puts [format "regions: crossbar %d wires on %.0f %% of the spine's Metal4 tracks" \
    $crossbar_wires [expr {100.0 * $crossbar_wires * 0.48 / $spine_width}]]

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
set x_west_column [expr {$x0 + $side_gap}]
set x_spine       [expr {$x_west_column + $column_span}]
set x_east_column [expr {$x_spine + $spine_width + $side_gap}]
set y_columns     [expr {$y0 + $gap_step}]
set y_north       [expr {$y_columns + $column_height}]
set x_right       [expr {$x0 + $core_width}]
set y_top         [expr {$y0 + $core_height}]

proc place_at {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Bank columns: four facing pairs each, the lower bank mirrored so that its
# pins face the upper one across the channel. The first eight banks by name
# form the west column.
set slot 0
foreach name $banks {
    set column [expr {$slot / 8}]
    set pair   [expr {($slot % 8) / 2}]
    set upper  [expr {$slot % 2}]
    set x [expr {$column == 0 ? $x_west_column : $x_east_column}]
    set y [expr {$y_columns + $pair * $pair_step + $upper * $bank_step}]
    place_at $name $x $y [expr {$upper ? "R0" : "MX"}]
    incr slot
}

# Twiddle tables: side by side over the spine's north end, pins facing the
# butterflies across a full channel. They are wider than the spine and
# reach over the columns' top banks.
set x_twiddle [expr {$x0 + [snap [expr {$x_spine + ($spine_width - $twiddle_span) / 2 - $x0}] $site_width]}]
set y_twiddle [expr {$y_north + $twiddle_step}]
set slot 0
foreach name $twiddles {
    place_at $name [expr {$x_twiddle + $slot * $twiddle_pitch}] $y_twiddle R0
    incr slot
}

# ==============================================================================
# Keep-outs
# ==============================================================================
cut_rows -halo_width_x $edge_gap -halo_width_y 4.0

# No cell within 20 um of a pinless macro edge, and 4 um of the pin edge for
# pin access. The channels in front of the pins stay open for the read
# registers.
set pin_access 4.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / 1000.0}]
    set ly [expr {[$box yMin] / 1000.0}]
    set ux [expr {[$box xMax] / 1000.0}]
    set uy [expr {[$box yMax] / 1000.0}]
    if {[$inst getOrient] eq "R0"} {
        set below $pin_access
        set above $edge_gap
    } else {
        set below $edge_gap
        set above $pin_access
    }
    create_blockage -region [list [expr {max($x0, $lx - $edge_gap)}] [expr {max($y0, $ly - $below)}] \
                                  [expr {min($x_right, $ux + $edge_gap)}] [expr {min($y_top, $uy + $above)}]]
}

# Starting utilization: the netlist's cells, flops at their scan size, over
# the core less the keep-outs, which cover the macros too
set core_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend core_boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                             [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
set free_area [expr {$core_width * $core_height - [union_area $core_boxes]}]
set spine_area [expr {$spine_width * ($y_twiddle - 4.0 - $y0)}]
set channel_area [expr {8 * ($side_gap + $column_span) * ($bank_step - $bank_height - 2 * $pin_access)}]
puts [format "starting utilization: %.1f %% (%.3f mm2 of cells over %.3f mm2 free)" \
    [expr {100 * $cell_area / $free_area}] [expr {$cell_area / 1e6}] [expr {$free_area / 1e6}]]
puts [format "regions: free %.3f mm2 in the spine, %.3f mm2 in the bank channels, %.3f mm2 in the north band" \
    [expr {$spine_area / 1e6}] [expr {$channel_area / 1e6}] \
    [expr {($free_area - $spine_area - $channel_area) / 1e6}]]

# ==============================================================================
# Pin placement
# ==============================================================================
# The read port sits under the spine, facing the record buffer. The unload
# stream and the status ports leave by the north edge on either side of the
# twiddle tables. Clock, reset and test controls enter the west edge in the
# column's third bank channel, near the spine's mid-height, and each scan
# chain's pair in the channel of its own quarter of the height. Edge
# stretches count from the die's lower left corner.
proc channel {pair} {
    global y_columns pair_step bank_height bank_step pin_access die_y0
    set lo [expr {$y_columns + $pair * $pair_step + $bank_height + $pin_access + 4.0 - $die_y0}]
    set hi [expr {$y_columns + $pair * $pair_step + $bank_step - $pin_access - 4.0 - $die_y0}]
    return $lo-$hi
}

set spine_lo   [expr {$x_spine + 10.0 - $die_x0}]
set spine_hi   [expr {$x_spine + $spine_width - 10.0 - $die_x0}]
set twiddle_lo [expr {$x_twiddle - $edge_gap - $die_x0}]
set twiddle_hi [expr {$x_twiddle + $twiddle_span + $edge_gap - $die_x0}]

set_io_pin_constraint -region bottom:$spine_lo-$spine_hi \
    -pin_names [get_ports {rb_rd_en* rb_rd_addr* rb_rd_data* record_done}]
set_io_pin_constraint -region top:[expr {$x0 + $edge_gap - $die_x0}]-$twiddle_lo \
    -pin_names [get_ports {un_* xs_accept}]
set_io_pin_constraint -region top:$twiddle_hi-[expr {$x_right - $edge_gap - $die_x0}] \
    -pin_names [get_ports {record_taken record_dropped twiddle_ready engine_busy engine_cycles*}]
set_io_pin_constraint -region left:[channel 2] -pin_names [get_ports {clk rst_n test_mode scan_en}]
for {set chain 0} {$chain < 4} {incr chain} {
    set_io_pin_constraint -region left:[channel $chain] \
        -pin_names [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}

place_pins -hor_layers Metal3 -ver_layers Metal2

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
