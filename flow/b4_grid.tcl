# ==============================================================================
# b4_grid.tcl  Derivative top's power grid, joined to the partition
# ==============================================================================

source flow/setup.tcl
read_db $::env(FLOW_OUT)/2_scan.odb

set block [ord::get_db_block]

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
# As the base: Metal1 rails rise by via stacks to TopMetal1 straps, which
# run north to south and carry the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0  -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ==============================================================================
# SRAM grid
# ==============================================================================
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 2.0
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 18.9 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# ==============================================================================
# Straps across the partition
# ==============================================================================
# The partition's straps, its supply pins, continue the core's on the same
# pitch and offset. pdngen keeps a spacing to every pin of a block, its own
# net's too, so it stops each core strap short of the partition's pins. Each
# pin is bridged here by a TopMetal1 strap of its net from the core strap
# below to the one above, which lies exactly on the pin.
set partition ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rpn_fft"} { set partition $inst }
}
if {$partition eq ""} { error "no instance of rpn_fft in the database" }

set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set transform [odb::dbTransform]
$transform setOrient [$partition getOrient]
$transform setOffset [$partition getOrigin]
set partition_pins {}
foreach mterm [[$partition getMaster] getMTerms] {
    if {[$mterm getName] ni {VDD VSS}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $top_metal} continue
            set pin_rect [$box getBox]
            $transform apply $pin_rect
            lappend partition_pins [list [$mterm getName] $pin_rect]
        }
    }
}

proc straps_of {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach strap [$swire getWires] {
            if {![$strap isVia] && [$strap getTechLayer] eq $layer} { lappend found $strap }
        }
    }
    return $found
}

set bridges 0
foreach pin $partition_pins {
    lassign $pin net_name pin_rect
    set net [$block findNet $net_name]
    set below ""
    set above ""
    foreach strap [straps_of $net $top_metal] {
        if {[$strap xMin] != [$pin_rect xMin] || [$strap xMax] != [$pin_rect xMax]} continue
        if {[$strap yMax] <= [$pin_rect yMin]} { set below $strap }
        if {[$strap yMin] >= [$pin_rect yMax]} { set above $strap }
    }
    if {$below eq "" || $above eq ""} continue
    odb::dbSBox_create [lindex [$net getSWires] 0] $top_metal [$pin_rect xMin] [$below yMax] \
        [$pin_rect xMax] [$above yMin] STRIPE
    incr bridges
}
puts "partition straps: $bridges bridges over [llength $partition_pins] supply pins"

# ==============================================================================
# Partition supply pins
# ==============================================================================
# Each pin must lie under a strap of its own net, and that strap must touch
# one that runs on past the partition's edge into the core grid.
set partition_box [$partition getBBox]
set joined 0
foreach pin $partition_pins {
    lassign $pin net_name pin_rect
    set straps {}
    foreach strap [straps_of [$block findNet $net_name] $top_metal] {
        if {[$strap xMin] <= [$pin_rect xMin] && [$strap xMax] >= [$pin_rect xMax]} { lappend straps $strap }
    }
    set reaches_core 0
    foreach strap $straps {
        if {[$strap yMin] > [$pin_rect yMin] || [$strap yMax] < [$pin_rect yMax]} continue
        foreach other $straps {
            if {[$other yMax] < [$strap yMin] || [$other yMin] > [$strap yMax]} continue
            if {[$other yMin] < [$partition_box yMin] || [$other yMax] > [$partition_box yMax]} { set reaches_core 1 }
        }
    }
    if {$reaches_core} {
        incr joined
    } else {
        puts [format "partition pin %s at x %.2f um not joined" $net_name [expr {[$pin_rect xMin] / 1000.0}]]
    }
}
puts "partition supply pins: $joined of [llength $partition_pins] joined"
if {![llength $partition_pins] || $joined != [llength $partition_pins]} {
    error "partition supply pins not all joined to the grid"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_OUT)/3_grid.odb
write_def $::env(FLOW_OUT)/3_grid.def
