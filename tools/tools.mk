# ==============================================================================
# tools.mk  Tool commands for synthesis and layout
# ==============================================================================

# Synthesis: gatesyn script, arguments OUT_DIR SDC RTL_FILES
SYNTHESIS      := gatesyn tools/synth.tcl

# Layout: laypnr runs each stage's Tcl script and exits
LAYOUT         := laypnr -exit

# Pictures: OpenROAD's viewer, off screen
PICTURE        := QT_QPA_PLATFORM=offscreen openroad -exit

# Versions enter the stage stamps, so a new tool rebuilds every stage
TOOL_VERSIONS  := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1)

# Four-state reset simulation in poppy, argument RTL folder (default rtl)
XPROP          := tools/xprop.sh

# Equivalence of the routed netlist in eqcheck, arguments NETLIST STAGES RTL_FILES
EQUIV          := tools/equiv.sh

# Scan shift simulation of the routed netlist in poppy, argument NETLIST
SCAN_SHIFT     := tools/scan_shift.sh

# Activity of the routed netlist over one record in poppy, arguments
# NETLIST CASE CASE_DIR OUT_DIR
POWER_ACTIVITY := tools/power_activity.sh

# ECO logic onto the spares' cell types in gatesyn, arguments TOP NETLIST SDC CELL_LIST RTL_FILES
ECO_CONE       := gatesyn tools/eco_cone.tcl

# Synthesis of one level of the derivative, arguments
# OUT_DIR TOP SDC DEFINES BLACKBOXES BLOCK_LIBERTY RTL_FILES
SYNTHESIS_LEVEL := gatesyn tools/synth_level.tcl

# Equivalence of a derivative level's netlist in eqcheck, arguments
# TOP SCAN_BITS NETLIST STAGES DEFINES BLACKBOXES RTL_FILES
EQUIV_LEVEL    := tools/equiv_level.sh

# Scan shift simulation through a derivative top and its partition in poppy,
# arguments TOP_NETLIST BLOCK_NETLIST [OUT_DIR]
SCAN_SHIFT_LEVELS := tools/scan_shift_levels.sh
