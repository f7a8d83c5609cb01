# ==============================================================================
# place_hooks.tcl  Room and spare cells for the loop's update logic
# ==============================================================================
# Sourced by the placement stage. reserve_update_room runs after the first
# global placement and caps the density over each lane's update registers
# (stage E8), so that the timing-driven placement leaves room there.
# place_spares runs after the timing-driven placement and puts spare gates
# and scan flops into that room, for a later change of the update logic.

set update_registers {delay_q* lock_sum* lock_samples* lock_q* update_gate_q*}
set update_margin    25.0
set update_density   45

set spare_gates {
    sg13g2_inv_1     4
    sg13g2_nand2_1   6
    sg13g2_nor2_1    6
    sg13g2_and2_1    4
    sg13g2_xor2_1    4
    sg13g2_mux2_1    8
    sg13g2_a21oi_1   4
    sg13g2_o21ai_1   4
}
set spare_flops 8

# Box of a lane's update registers, grown by the margin, in microns
proc update_box {lane} {
    global update_registers update_margin
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $lane.* $name]} continue
        set local [string range $name [expr {[string length $lane] + 1}] end]
        foreach pattern $update_registers {
            if {[string match $pattern $local]} {
                set box [$inst getBBox]
                lappend xs [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]
                lappend ys [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]
                break
            }
        }
    }
    if {![llength $xs]} { error "no update registers found in $lane" }
    set core [$block getCoreArea]
    list [expr {max([$core xMin] / 1000.0, [tcl::mathfunc::min {*}$xs] - $update_margin)}] \
         [expr {max([$core yMin] / 1000.0, [tcl::mathfunc::min {*}$ys] - $update_margin)}] \
         [expr {min([$core xMax] / 1000.0, [tcl::mathfunc::max {*}$xs] + $update_margin)}] \
         [expr {min([$core yMax] / 1000.0, [tcl::mathfunc::max {*}$ys] + $update_margin)}]
}

# ==============================================================================
# Room around the update logic
# ==============================================================================
proc reserve_update_room {lane} {
    global update_density
    set box [update_box $lane]
    create_blockage -region $box -max_density $update_density
    puts [format "update room %s: %.1f %.1f %.1f %.1f um at %d %%" $lane {*}$box $update_density]
}

# ==============================================================================
# Spare cells
# ==============================================================================
# Spare gates have every input tied low and are kept from repair. Spare
# flops are left free, since the tree builder refuses a kept sink: each takes
# the clock net of the lane's delay register, its reset is tied high, and it
# is spliced into the scan chain at the nearest link of the same clock net.
proc place_spares {lane} {
    global spare_gates spare_flops
    set block [ord::get_db_block]
    set db    [ord::get_db]
    lassign [update_box $lane] x0 y0 x1 y1
    set x [expr {round(($x0 + $x1) / 2 * 1000)}]
    set y [expr {round(($y0 + $y1) / 2 * 1000)}]
    set tag [string map {u_lane_ spare_} $lane]

    set low  [odb::dbNet_create $block ${tag}_low]
    set high [odb::dbNet_create $block ${tag}_high]
    foreach {master pin net} [list sg13g2_tielo L_LO $low sg13g2_tiehi L_HI $high] {
        set tie [odb::dbInst_create $block [$db findMaster $master] ${tag}_[string range $master 7 end]]
        [$tie findITerm $pin] connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set_dont_touch [get_cells [$tie getName]]
    }

    set count 0
    dict for {master copies} $spare_gates {
        for {set i 0} {$i < $copies} {incr i} {
            set gate [odb::dbInst_create $block [$db findMaster $master] ${tag}_gate_$count]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            set_dont_touch [get_cells [$gate getName]]
            incr count
        }
    }

    set clock_net ""
    foreach inst [$block getInsts] {
        if {[string match $lane.delay_q* [$inst getName]]} {
            set clock_net [[$inst findITerm CLK] getNet]
            break
        }
    }
    set scan_enable [[$block findBTerm scan_en] getNet]
    for {set i 0} {$i < $spare_flops} {incr i} {
        set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_1] ${tag}_flop_$i]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm D] connect $low
        [$flop findITerm RESET_B] connect $high
        [$flop findITerm SCE] connect $scan_enable
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED

        # Splice into the chain ahead of the nearest flop on the same clock net
        set best ""
        set best_distance 1e18
        foreach iterm [$clock_net getITerms] {
            set other [$iterm getInst]
            if {![string match sg13g2_sdf* [[$other getMaster] getName]]} continue
            if {[string match ${tag}_flop_* [$other getName]]} continue
            if {[string match *_stage* [$other getName]]} continue
            lassign [$other getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        set link [[$best findITerm SCD] getNet]
        [$best findITerm SCD] disconnect
        [$flop findITerm SCD] connect $link
        set out [odb::dbNet_create $block ${tag}_flop_${i}_scan]
        [$flop findITerm Q] connect $out
        [$best findITerm SCD] connect $out
    }
    puts "spares $lane: $count gates, $spare_flops flops at [format {%.1f %.1f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]]"
}
