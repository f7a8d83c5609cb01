# ==============================================================================
# eco_cone.tcl  gatesyn script: ECO logic onto the spares' cell types
# ==============================================================================
# Run from the repository root:
#   gatesyn tools/eco_cone.tcl TOP NETLIST SDC CELL_LIST RTL_FILE...

set top       [lindex $argv 0]
set netlist   [lindex $argv 1]
set sdc_file  [lindex $argv 2]
set cell_list [lindex $argv 3]
set rtl_files [lrange $argv 4 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(FLOW_THREADS)

# ==============================================================================
# Libraries
# ==============================================================================
# Only the cell types in the list may be used, so that most cells of the
# netlist find a spare of their own type in the layout.
set file [open $cell_list]
set cells [string trim [read $file]]
close $file
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use *
unset_dont_use $cells

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# ==============================================================================
# Design
# ==============================================================================
read_rtl -top $top {*}$rtl_files
read_sdc $sdc_file

# ==============================================================================
# Build and write
# ==============================================================================
synthesize

write_netlist -flat -noattr $netlist
report_cell_usage
report_checks -path_count 5
report_results
