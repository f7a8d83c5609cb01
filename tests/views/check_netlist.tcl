# ==============================================================================
# check_netlist.tcl  View netlist linked and one mode's SDC read
# ==============================================================================

source tests/views/procs.tcl
set views $::env(VIEWS_DIR)
set out   $::env(CHECK_OUT)
set mode  $::env(CHECK_MODE)
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
           RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# ==============================================================================
# Netlist
# ==============================================================================
# Any warning while linking or reading the SDC fails, since the chip's timer
# would drop the object that it names.
log_begin $out/netlist_$mode.log
set read [catch {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib }
    if {$view_block ne ""} { read_liberty ${view_block}_slow.lib }
    read_verilog $views/$view_cell.v
    link_design $view_cell
} error]
log_end
result [expr {!$read}] netlist_read "$view_cell.v [expr {$read ? $error : {read and linked}}]"
if {$read} finish

set warnings [log_warnings $out/netlist_$mode.log]
result [expr {![llength $warnings]}] netlist_link "[llength $warnings] warnings [lindex $warnings 0]"

set cells [get_cells *]
set unresolved [lmap cell $cells { if {[get_property $cell liberty_cell] ni {"" NULL}} continue; get_full_name $cell }]
result [expr {![llength $unresolved]}] netlist_cells \
    "[llength $cells] instances, [llength $unresolved] without a Liberty cell [lrange $unresolved 0 4]"

# ==============================================================================
# Constraints
# ==============================================================================
log_begin $out/sdc_$mode.log
set read [catch {read_sdc $views/${view_cell}_$mode.sdc} error]
log_end
result [expr {!$read}] sdc_read/$mode "${view_cell}_$mode.sdc [expr {$read ? $error : {read}}]"

set warnings [log_warnings $out/sdc_$mode.log]
result [expr {![llength $warnings]}] sdc_objects/$mode "[llength $warnings] warnings [lindex $warnings 0]"
foreach warning [lrange $warnings 1 4] { puts "      $warning" }

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
result [expr {$clocks eq [lsort [dict get $view_setting clocks]]}] sdc_clocks/$mode "clocks $clocks"

finish
