# ==============================================================================
# setup.tcl  Kit views, timing views and wire values for every stage
# ==============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
              RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)

# ==============================================================================
# Physical views
# ==============================================================================
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# ==============================================================================
# Timing views, slow corner
# ==============================================================================
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Layer resistance and capacitance of the kit's own fit, in the units that
# the first Liberty file sets
source $platform/setRC.tcl

# Latches, tri-states, the clock gate without test enable and the bus
# keeper never belong in the layout.
set_dont_use {sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_* sg13g2_sighold}
