# ==============================================================================
# check_start.tcl  Starting utilization of the floorplan
# ==============================================================================
# Standard cells of the scan-swapped netlist over the core less the macros'
# keep-outs, before taps, tree and repair add their cells.

source flow/setup.tcl
read_db $::env(FLOW_IN)/2_scan.odb

set block     [ord::get_db_block]
set target    0.62
set tolerance 0.01

proc box_um {box} {
    list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]
}

# Cells
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cell_count
}

# Free area: the core less the union of the hard keep-outs
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    lappend boxes [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}
set xs [lsort -real -unique [concat $core_x0 $core_x1 {*}[lmap b $boxes {list [lindex $b 0] [lindex $b 2]}]]]
set ys [lsort -real -unique [concat $core_y0 $core_y1 {*}[lmap b $boxes {list [lindex $b 1] [lindex $b 3]}]]]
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
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - $blocked}]
if {$cell_count == 0 || $free_area <= 0} {
    puts "FAIL  starting_utilization  no cells or no free area in $::env(FLOW_IN)/2_scan.odb"
    exit 1
}

set utilization [expr {$cell_area / $free_area}]
set ok [expr {abs($utilization - $target) <= $tolerance}]
puts [format "%-5s %-22s %.1f %% (%d cells, %.3f mm2, over %.3f mm2 of a %.3f mm2 core; target %.0f +- %.0f %%)" \
    [expr {$ok ? "pass" : "FAIL"}] starting_utilization [expr {100 * $utilization}] $cell_count \
    [expr {$cell_area / 1e6}] [expr {$free_area / 1e6}] [expr {$core_area / 1e6}] [expr {100 * $target}] [expr {100 * $tolerance}]]
puts [format "core %.1f x %.1f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
exit [expr {$ok ? 0 : 1}]
