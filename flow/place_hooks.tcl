# ==============================================================================
# place_hooks.tcl  Placement settings that later revisions extend
# ==============================================================================
# Sourced before the timing-driven placement. The provision for the loop's
# functional change (lower density and spare cells near each lane's update
# logic) is added here.
