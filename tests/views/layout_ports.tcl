# ==============================================================================
# layout_ports.tcl  Port slacks of the routed layout at one corner
# ==============================================================================

source flow/setup.tcl
source tests/views/procs.tcl
set views  $::env(VIEWS_DIR)
set corner [lindex $corners 0]

if {$view_block ne ""} { read_liberty -corner $corner ${view_block}_$corner.lib }
read_db $::env(LAYOUT_DIR)/$view_cell.odb

# The corner files differ only in their capacitance unit, which must be
# the corner's own
source flow/corner_spef.tcl
set wires $views/${view_cell}_$corner.spef
if {[catch {corner_spef_scale $wires} scale]} {
    result 0 spef_corner $scale
} else {
    set expected [dict get $corner_cap_scale $corner]
    result [expr {$scale == $expected}] spef_corner \
        "${view_cell}_$corner.spef capacitance scale $scale, the $corner corner's $expected"
}
read_spef $wires

set commands [sdc_commands $views/${view_cell}_func.sdc]
set ports    [port_clocks $commands]

# The port delays give way to probes, and the clock uncertainty is left out
# as the timing views leave it to the chip. The bound from each reset pin
# (set_max_delay -from the port) is left out as the views leave it out, so
# that the pin's recovery check is compared.
foreach command [sdc_select $commands {set_input_delay set_output_delay set_clock_uncertainty} -not] {
    if {[sdc_name $command] eq "set_max_delay" && [string match "*-from \\\[get_ports*" $command]} continue
    eval $command
}
probe_port_delays $ports

set table [open $::env(CHECK_OUT)/layout_$corner.tsv w]
dict for {port slacks} [port_slacks $ports] {
    puts $table [join [list $port {*}[dict get $ports $port] {*}$slacks] \t]
}
close $table

finish
