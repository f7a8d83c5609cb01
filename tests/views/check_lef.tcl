# ==============================================================================
# check_lef.tcl  LEF view against the routed layout
# ==============================================================================

source flow/setup.tcl
source tests/views/procs.tcl
set views $::env(VIEWS_DIR)

read_db $::env(LAYOUT_DIR)/$view_cell.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [ord::get_db_tech]

# The view goes into a library of its own beside the block, as the chip reads it
if {[catch {read_lef $views/$view_cell.lef} error]} {
    result 0 lef_read "$view_cell.lef $error"
    finish
}
set master [$db findMaster $view_cell]
result [expr {$master ne "NULL"}] lef_macro "macro $view_cell in the view"
if {$master eq "NULL"} finish

proc microns {value} { format %.3f [ord::dbu_to_microns $value] }
proc box_text {box} {
    format "%s (%s %s) (%s %s)" [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# ==============================================================================
# Outline
# ==============================================================================
set die    [$block getDieArea]
set width  [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
result [expr {[$master getWidth] == $width && [$master getHeight] == $height}] outline \
    "view [microns [$master getWidth]] x [microns [$master getHeight]] um, layout [microns $width] x [microns $height] um"
result [expr {[$master getType] eq "BLOCK"}] macro_class "class [$master getType]"

# Layout shapes are taken relative to the die's lower left corner
set x0 [$die xMin]
set y0 [$die yMin]

# ==============================================================================
# Pins
# ==============================================================================
# Every view shape must lie inside a layout pin shape of its own pin and
# layer, and every layer of a layout pin must carry a view shape.
proc inside {box layout} {
    global x0 y0
    expr {[$box xMin] >= [lindex $layout 1] - $x0 && [$box yMin] >= [lindex $layout 2] - $y0
          && [$box xMax] <= [lindex $layout 3] - $x0 && [$box yMax] <= [lindex $layout 4] - $y0}
}

set checked 0
set pin_misses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend pin_misses "$name missing"
        continue
    }
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
        lappend pin_misses "$name is [$mterm getSigType] [$mterm getIoType], layout [$bterm getSigType] [$bterm getIoType]"
    }
    set layout_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layout_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set view_layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            lappend view_layers $layer
            set found 0
            foreach shape $layout_shapes {
                if {[lindex $shape 0] eq $layer && [inside $box $shape]} { set found 1; break }
            }
            if {!$found} { lappend pin_misses "$name shape [box_text $box] outside the layout's pin" }
        }
    }
    foreach layer [lsort -unique [lmap shape $layout_shapes {lindex $shape 0}]] {
        if {$layer ni $view_layers} { lappend pin_misses "$name has no shape on $layer" }
    }
    incr checked
}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} { lappend pin_misses "[$mterm getName] not in the layout" }
}
result [expr {![llength $pin_misses]}] pins [format "%d layout pins, %d view pins, %d misses %s" \
    $checked [llength [$master getMTerms]] [llength $pin_misses] [join [lrange $pin_misses 0 4] {; }]]
foreach miss [lrange $pin_misses 5 end] { puts "      $miss" }

# ==============================================================================
# Obstructions
# ==============================================================================
# Routing layers in use: signal and supply wiring, pins, and the layers
# inside the cells and macros that are placed
set used {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape  [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} { dict set used [[$shape getTechLayer] getName] 1 }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set used [[$box getTechLayer] getName] 1 }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { dict set used [[$box getTechLayer] getName] 1 }
    }
}
foreach cell [$block getMasters] {
    foreach box [$cell getObstructions] { dict set used [[$box getTechLayer] getName] 1 }
    foreach mterm [$cell getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { dict set used [[$box getTechLayer] getName] 1 }
        }
    }
}
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
set used [lmap layer $routing { if {![dict exists $used $layer]} continue; set layer }]

set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The boxes cover the outline when every vertical slab between their edges is
# covered from bottom to top
proc covers {boxes width height} {
    set edges [list 0 $width]
    foreach box $boxes { lappend edges [lindex $box 0] [lindex $box 2] }
    set edges [lsort -integer -unique [lmap edge $edges { expr {min(max($edge, 0), $width)} }]]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans [lsort -integer -index 0 [lmap box $boxes {
            if {[lindex $box 0] > $left || [lindex $box 2] < $right} continue
            list [lindex $box 1] [lindex $box 3]
        }]]
        set reach 0
        foreach span $spans {
            if {[lindex $span 0] > $reach} break
            set reach [expr {max($reach, [lindex $span 1])}]
        }
        if {$reach < $height} { return [list $left $reach] }
    }
    return {}
}

# A view may leave the column of a supply pin open over the outline's full
# height and one spacing either side, where the chip's straps land on the
# pin and run on across the edges (the partition's abstract on TopMetal1).
set supply_columns {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer   [$box getTechLayer]
            set spacing [$layer getSpacing]
            dict lappend supply_columns [$layer getName] \
                [list [expr {[$box xMin] - $spacing}] 0 [expr {[$box xMax] + $spacing}] [$master getHeight]]
        }
    }
}

foreach layer $routing {
    set in_use  [expr {$layer in $used}]
    set boxes   [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set columns [expr {[dict exists $supply_columns $layer] ? [dict get $supply_columns $layer] : {}}]
    if {$in_use} {
        set gap [covers [concat $boxes $columns] [$master getWidth] [$master getHeight]]
        set open [expr {[llength $columns] && [llength [covers $boxes [$master getWidth] [$master getHeight]]]
            ? ", open over [llength $columns] supply pin columns" : ""}]
        result [expr {![llength $gap]}] obstruction/$layer [expr {[llength $gap]
            ? "used, open at ([microns [lindex $gap 0]], [microns [lindex $gap 1]]) um"
            : "used, blocked over the outline in [llength $boxes] boxes$open"}]
    } else {
        result [expr {![llength $boxes]}] obstruction/$layer \
            "not used, [llength $boxes] boxes [expr {[llength $boxes] ? {block the chip's routing} : {}}]"
    }
}

finish
