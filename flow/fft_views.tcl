# ==============================================================================
# fft_views.tcl  Final LEF abstract and timing models of rpn_fft
# ==============================================================================
# One session for each corner in FLOW_CORNERS, since with several corners
# loaded a model would take the clock-to-output delays of another. The
# slow session, the last, writes the abstract and READY.

source flow/setup.tcl
set out    $::env(FLOW_OUT)
set corner [lindex $corners 0]
set layout $::env(FLOW_IN)/rpn_fft.odb
read_db $layout
set block [ord::get_db_block]

# ==============================================================================
# Timing model
# ==============================================================================
# The layout's constraints, without drivers at the inputs and with the test
# controls open, so that the model keeps the scan and clock gate arcs that
# the top's scan shift mode times. The clock is propagated through the
# routed tree, so the clk arcs carry its real insertion delay. The wires
# are the finish stage's extraction at this corner's capacitance
# (flow/corner_spef.tcl).
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set wires $::env(FLOW_IN)/rpn_fft_$corner.spef
if {![file exists $wires]} { error "views: $wires is missing" }
read_spef $wires

write_timing_model -library_name rpn_fft_$corner -cell_name rpn_fft $out/rpn_fft_$corner.lib
if {$corner ne "slow"} { exit }

# ==============================================================================
# Abstract
# ==============================================================================
# Every layer that the partition uses is blocked over its whole outline,
# with the signal pins kept open. On TopMetal1 the supply pins are the only
# shapes, and the top's straps lie on them and run on across the outline's
# edges, so that layer's blockage is opened over each pin's whole column,
# from the outline's south edge to its north edge, and one spacing beside
# it. Opened over the pins alone, the router read each strap's run through
# the bands south and north of the pins as a short (92 at the top, one at
# each end of each of the 46 pins).
write_abstract_lef -bloat_occupied_layers $out/rpn_fft.lef

set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set spacing   [expr {[$top_metal getSpacing] / 1000.0}]
set die       [$block getDieArea]
set die_x1    [expr {[$die xMax] / 1000.0}]
set die_y1    [expr {[$die yMax] / 1000.0}]

set strips {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            lappend strips [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                                 [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        }
    }
}
if {![llength $strips]} { error "no TopMetal1 supply pins found" }
set strips [lsort -real -index 0 $strips]

# Strips run north to south over the core, so the blockage is the ground
# between their columns, over the outline's full height.
set rects {}
set x 0.0
foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x0 - $spacing > $x} { lappend rects [list $x 0 [expr {$x0 - $spacing}] $die_y1] }
    set x [expr {max($x, $x1 + $spacing)}]
}
if {$x < $die_x1} { lappend rects [list $x 0 $die_x1 $die_y1] }

set handle [open $out/rpn_fft.lef]
set text [read $handle]
close $handle
set split [string first "\n  OBS\n" $text]
if {$split < 0} { error "no OBS section in rpn_fft.lef" }
set head [string range $text 0 $split]
set obs  [string range $text [expr {$split + 1}] end]
set lines [join [lmap rect $rects {format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect}] \n]
if {![regsub {(LAYER TopMetal1 ;\n)\s+RECT[^;]*;} $obs "\\1$lines" obs]} {
    error "no TopMetal1 blockage in rpn_fft.lef"
}
set handle [open $out/rpn_fft.lef w]
puts -nonewline $handle $head$obs
close $handle
puts [format "abstract: TopMetal1 blockage in %d rectangles, open over %d supply pins" [llength $rects] [llength $strips]]

# ==============================================================================
# Provenance
# ==============================================================================
set ready [open $out/READY w]
puts $ready "rpn_fft.lef, rpn_fft_slow.lib, rpn_fft_typ.lib, rpn_fft_fast.lib and rpn_fft.v: final routed"
puts $ready "database $layout ([clock format [file mtime $layout] -format {%Y-%m-%d %H:%M:%S}]), wires"
puts $ready "extracted into $::env(FLOW_IN)/rpn_fft_CORNER.spef. The clk arcs carry the routed tree's insertion"
puts $ready "delay, propagated, with no planned latency. One session a corner, inputs without drivers."
close $ready
