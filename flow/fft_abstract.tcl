# ==============================================================================
# fft_abstract.tcl  LEF abstract and timing models of rpn_fft
# ==============================================================================
# One session for each corner in FLOW_CORNERS, since with several corners
# loaded a model would take the clock-to-output delays of another.

source flow/setup.tcl
set stage  $::env(FLOW_STAGE)
set out    $::env(FLOW_OUT)
set corner [lindex $corners 0]
read_db $::env(FLOW_IN)/[dict get {floorplan 3_grid place 4_place} $stage].odb

# ==============================================================================
# Abstract
# ==============================================================================
# The abstract blocks every layer that the partition uses over its whole
# outline, Metal1 to Metal5 and TopMetal1, and keeps the pins open. The top
# routes around it and joins its TopMetal1 supply pins with its own straps.
proc write_ready {text} {
    set ready [open $::out/READY w]
    puts $ready $text
    close $ready
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/rpn_fft.lef
}
if {$stage eq "floorplan"} {
    write_ready "rpn_fft.lef: outline, pins and supply pins of the floorplan (build/fft/floorplan/3_grid.odb).\nTiming models follow from the placed database."
    exit
}

# ==============================================================================
# Timing model
# ==============================================================================
# Written from the layout's constraints without drivers at the inputs and
# with the test controls open, so that the model keeps the scan and clock
# gate arcs that the top's scan shift mode times.
set ::views_without_drivers 1
read_sdc $::env(FLOW_SDC)

# The clock tree is not built yet. The partition's planned insertion delay
# of 0.6 ns goes on its registers' clock instead, so that the model's clk
# arcs carry it, and the SRAM clock pins keep their 0.4 ns lead on it.
set insertion 0.6
set_clock_latency $insertion [get_clocks clk]
set_clock_latency [expr {$insertion - 0.4}] [get_pins {*/A_CLK}]

estimate_parasitics -placement
write_timing_model -library_name rpn_fft_$corner -cell_name rpn_fft $out/rpn_fft_$corner.lib

if {$corner eq "slow"} {
    write_ready "rpn_fft.lef and rpn_fft_slow.lib, rpn_fft_typ.lib, rpn_fft_fast.lib: placed database\n(build/fft/place/4_place.odb), before the clock tree, with the planned clk insertion delay of 0.6 ns."
}
