# ==============================================================================
# b4_place_hooks.tcl  Spare cells of the derivative, made before stitching
# ==============================================================================
# The base's room and spare lists, with the spares made before the scan
# chains are stitched. The stitch then counts the spare flops in like any
# other register, which keeps the 14 clk chains equal, where the base
# splices them into a chain afterwards.

source flow/place_hooks.tcl

proc spare_centre {lane} {
    lassign [update_box $lane] x0 y0 x1 y1
    list [expr {round(($x0 + $x1) / 2 * 1000)}] [expr {round(($y0 + $y1) / 2 * 1000)}]
}

# ==============================================================================
# Spare cells
# ==============================================================================
# As the base's: gates with every input tied low and kept from repair, and
# flops left free on the clock net of the lane's delay register with their
# reset tied high. The flops' scan input is left to the stitch.
proc create_spares {lane} {
    global spare_gates spare_flops
    set block [ord::get_db_block]
    set db    [ord::get_db]
    lassign [spare_centre $lane] x y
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
    if {$clock_net eq ""} { error "no delay register found in $lane" }
    set scan_enable [[$block findBTerm scan_en] getNet]
    for {set i 0} {$i < $spare_flops} {incr i} {
        set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_1] ${tag}_flop_$i]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm D] connect $low
        [$flop findITerm RESET_B] connect $high
        [$flop findITerm SCE] connect $scan_enable
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
    }
    puts "spares $lane: $count gates, $spare_flops flops"
}

# After the timing-driven placement the spares go back to the middle of the
# lane's room, where the legalizer finds them their sites.
proc gather_spares {lane} {
    lassign [spare_centre $lane] x y
    set tag [string map {u_lane_ spare_} $lane]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${tag}_* [$inst getName]]} continue
        $inst setLocation $x $y
        incr moved
    }
    puts [format "spares %s: %d cells at %.1f %.1f" $lane $moved [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
