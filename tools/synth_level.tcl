# ==============================================================================
# synth_level.tcl  gatesyn script for the derivative's two levels
# ==============================================================================
# Run from the repository root:
#   gatesyn tools/synth_level.tcl OUT_DIR TOP SDC DEFINES BLACKBOXES LIBERTY RTL_FILE...
# DEFINES, BLACKBOXES and LIBERTY are Tcl lists and may be empty. LIBERTY
# holds the timing views of hardened blocks that the level instantiates.

lassign $argv out_dir top sdc_file defines blackboxes block_libs
set rtl_files [lrange $argv 6 end]
file mkdir $out_dir

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
           RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)

# ==============================================================================
# Libraries
# ==============================================================================
# The same cell choice as the released revisions' synthesis
set dont_use {sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_* sg13g2_sighold
              sg13g2_sdf* sg13g2_dlygate*}
read_liberty -dont_use $dont_use $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
foreach lib $block_libs {
    read_liberty $lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# ==============================================================================
# Design
# ==============================================================================
set options {}
foreach name $defines {
    lappend options -define $name=1
}
foreach name $blackboxes {
    lappend options -blackbox $name
}
read_rtl -top $top {*}$options {*}$rtl_files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_keep_hierarchy -all -across
set unit_separator /

read_sdc -read_dir /opt/signoff $sdc_file

# ==============================================================================
# Build and write
# ==============================================================================
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_results > $out_dir/results.rpt
