# ==============================================================================
# synth.tcl  gatesyn script: RTL to gates at the slow corner
# ==============================================================================
# Run from the repository root:
#   gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILE...

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
           RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)

# ==============================================================================
# Libraries
# ==============================================================================
# Latches, tri-states and the clock gate without test enable never belong in
# the netlist. Scan flops come with the scan swap and delay cells with hold
# repair, both in layout.
set dont_use {sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_* sg13g2_sighold
              sg13g2_sdf* sg13g2_dlygate*}
read_liberty -dont_use $dont_use $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Wire estimate from the process, not the library's wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# ==============================================================================
# Design
# ==============================================================================
read_rtl -top sirtaki_rpn {*}$rtl_files

# Every register of the RTL keeps its own flop, so the netlist pairs with the
# RTL by name, and no flop holds the complement of its RTL register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their names for region counts and placement queries. Inside
# this run their cells are named through the kept modules, with the
# separator that the constraints read from unit_separator.
set_keep_hierarchy -all -across
set unit_separator /

read_sdc -read_dir /opt/signoff $sdc_file

# ==============================================================================
# Build and write
# ==============================================================================
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/sirtaki_rpn.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_results > $out_dir/results.rpt
