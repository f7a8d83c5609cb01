# ==============================================================================
# b4_picture.tcl  Layout picture of a derivative top's DEF
# ==============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef] {
    set own $platform/lef/[file tail $lef]
    read_lef [expr {[file exists $own] ? $own : $lef}]
}
read_lef $::env(PICTURE_BLOCK_LEF)
read_def $::env(PICTURE_DEF)

# Cells and macros only: the grid's straps and the rows would hide them
save_image -resolution 3.5 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Rows/CoreSite false} -display_option {Tracks/Pref false} \
    $::env(PICTURE_PNG)
