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
# The OpenROAD platform's LEF views, which sign-off reads the layout with:
# its technology LEF names the generated via rules differently from the
# kit's. An SRAM without a platform view takes the kit's.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    if {[file exists $platform/lef/$sram.lef]} {
        read_lef $platform/lef/$sram.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
}

# ==============================================================================
# Timing views
# ==============================================================================
# Setup is repaired at the slow corner and hold at both; the SRAMs' hold
# is longest at the slow one. The hand-off views load one corner at a time
# (FLOW_CORNERS), since a session with several gives a view the clock
# delays of another corner.
set corner_views {
    slow {1p08V_125C 1p08V_125C}
    fast {1p32V_m40C 1p32V_m55C}
    typ  {1p20V_25C  1p20V_25C}
}
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} { set corners $::env(FLOW_CORNERS) }
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_views $corner] cells_at srams_at
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$cells_at.lib
    foreach sram $srams {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_${corner}_$srams_at.lib
    }
}

# Layer resistance and capacitance of the kit's own fit, in the units that
# the first Liberty file sets
source $platform/setRC.tcl

# Latches, tri-states, the clock gate without test enable and the bus
# keeper never belong in the layout.
set_dont_use {sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_* sg13g2_sighold}
