# ==============================================================================
# grid.tcl  Power grid on Metal5 and TopMetal1
# ==============================================================================

source flow/setup.tcl
read_db $::env(FLOW_OUT)/2_scan.odb

# ==============================================================================
# Supply nets
# ==============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================
# Rails on Metal1 rise by via stacks to TopMetal1 straps, which run north to
# south and carry the block's supply pins; the chip feeds them from
# TopMetal2, which stays empty here. Metal5 is left to signals over the
# logic, since via stacks from the rails can't pass its straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0  -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ==============================================================================
# SRAM grid
# ==============================================================================
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns over their
# full height. Metal5 straps closer than the core's cross each column several
# times and join the core's TopMetal1 straps above.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 2.0
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 18.9 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

write_db $::env(FLOW_OUT)/3_grid.odb
write_def $::env(FLOW_OUT)/3_grid.def
