# ==============================================================================
# cts.tcl  Clock trees, SRAM clock taps, setup and hold repair
# ==============================================================================

source flow/setup.tcl
read_db $::env(FLOW_IN)/4_place.odb
read_sdc $::env(FLOW_SDC)
source flow/route_layers.tcl

set block [ord::get_db_block]
set out   $::env(FLOW_OUT)

# ==============================================================================
# SRAM clock pins off the nets
# ==============================================================================
# The tree builder would give the SRAMs a tree of their own, clocked apart
# from the registers that they talk to. Their pins are hung on the register
# tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend sram_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
set sram_clocks [lsort -command {apply {{a b} {
    string compare [[[lindex $b 0] getMTerm] getName] [[[lindex $a 0] getMTerm] getName]
}}} $sram_clocks]
puts "sram clock pins: [llength $sram_clocks]"

# ==============================================================================
# Trees
# ==============================================================================
# The kit's fanout limit of 8 holds on clock nets too, so clusters have at
# most eight sinks. The skew bound keeps the port registers within the
# specification's window of the mean arrival.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3

# ==============================================================================
# axil_clk against clk
# ==============================================================================
# The two clocks come from one source and their paths are timed both ways,
# but each tree is built alone, and the clk tree over the whole die is the
# later one by over a nanosecond. Hold repair would pay for that gap with
# delay cells on every path from the register bank into clk. Buffers at the
# root of axil_clk bring its registers to the mean arrival of clk's.
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

estimate_parasitics -placement
set root_port  [$block findBTerm s_axil_aclk]
set root_box   [$root_port getBBox]
set root_x     [expr {([$root_box xMin] + [$root_box xMax]) / 2000.0 - 20.0}]
set root_y     [expr {([$root_box yMin] + [$root_box yMax]) / 2000.0}]
set root_delay 0
for {set step 0} {$step < 40} {incr step} {
    set gap [expr {[mean_register_arrival clk] - [mean_register_arrival axil_clk]}]
    if {$gap < 0.08} break
    insert_buffer -net [[$root_port getNet] getName] -buffer_cell sg13g2_buf_4 \
        -location [list $root_x $root_y] -buffer_name axil_clk_delay -net_name axil_clk_delay
    estimate_parasitics -placement
    incr root_delay
}
puts [format "axil_clk root: %d buffers, registers %.3f ns after clk's mean" $root_delay \
    [expr {[mean_register_arrival axil_clk] - [mean_register_arrival clk]}]]

# ==============================================================================
# SRAM clock taps
# ==============================================================================
# Each SRAM clock pin joins the tree of the registers that take its read
# data two levels above their leaves where such a net with room under the
# fanout limit lies within 150 um, else at the nearest net one level up.
# The macro is then clocked ahead of those registers, since its read data
# comes late and its hold time is long. A port with no read registers takes
# the tap of its macro's other port. Where the tree left no room so close,
# three levels up, the leaves and then any net of the same phase and gating
# in the registers' tree are tried in turn.
set max_fanout 8
set tap_reach  150000

# Register clock pins fed by a macro, directly or through the buffers and
# inverter pairs that repair put on its outputs
proc register_clocks {net depth} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
            if {$depth == 0} continue
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[register_clocks [$output getNet] [expr {$depth - 1}]]
                }
            }
        } elseif {[$cell findITerm CLK] ne "NULL"} {
            lappend found [$cell findITerm CLK]
        }
    }
    return $found
}

proc read_registers {macro} {
    set found {}
    foreach term [$macro getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        lappend found {*}[register_clocks [$term getNet] 3]
    }
    return $found
}

# The net that feeds the driver of a clock net, or NULL at the root
proc parent_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} { return NULL }
    [$cell findITerm A] getNet
}

# Parent and child nets across buffers and inverters, for the last resort.
# A clock gate ends the search, so the macro keeps its registers' gating,
# other macros' taps are left out, so that taps never chain, and each net
# carries its parity of inversions from the top, so that a tap never
# takes the inverted clock.
proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return [list [[$cell findITerm A] getNet] 0] }
    if {[string match sg13g2_inv_* $master]} { return [list [[$cell findITerm A] getNet] 1] }
    return NULL
}

proc tree_nets {net parity} {
    set found [list [list $net $parity]]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[string match *_tap [$cell getName]]} continue
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set output [[$cell findITerm X] getNet]
            set next $parity
        } elseif {[string match sg13g2_inv_* $master]} {
            set output [[$cell findITerm Y] getNet]
            set next [expr {1 - $parity}]
        } else {
            continue
        }
        if {$output ne "NULL"} { lappend found {*}[tree_nets $output $next] }
    }
    return $found
}

proc input_count {net} {
    llength [lsearch -all [lmap term [$net getITerms] {$term isInputSignal}] 1]
}

set taps {}
foreach entry $sram_clocks {
    lassign $entry iterm root
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    # Parents two levels up, else the tap of the macro's other clock pin,
    # else parents three levels up or the registers' own leaves, as behind
    # a clock gate that drives its registers directly
    set best NULL
    set best_rank {}
    foreach max_level {2 3} {
        if {$max_level == 3 && [dict exists $taps [$macro getName]]} break
        set candidates {}
        foreach clock_pin [read_registers $macro] {
            set net [$clock_pin getNet]
            if {$max_level == 3} { dict set candidates $net 0 }
            for {set level 1} {$level <= $max_level && $net ne "NULL"} {incr level} {
                set net [parent_net $net]
                if {$net ne "NULL"} { dict set candidates $net $level }
            }
        }
        dict for {net level} $candidates {
            if {[input_count $net] >= $max_fanout} continue
            lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            set rank [list [expr {$distance <= $tap_reach ? -$level : 0}] $distance]
            if {$best eq "NULL" || [lindex $rank 0] < [lindex $best_rank 0]
                || ([lindex $rank 0] == [lindex $best_rank 0] && $distance < [lindex $best_rank 1])} {
                set best $net
                set best_rank $rank
            }
        }
        if {$best ne "NULL"} break
    }
    set best_distance [lindex $best_rank 1]
    if {$best eq "NULL" && [dict exists $taps [$macro getName]]} {
        lassign [dict get $taps [$macro getName]] best best_distance
    }

    # Last, the nearest net with room anywhere in the registers' tree that
    # carries the registers' own clock phase
    if {$best eq "NULL" && [llength [read_registers $macro]]} {
        set top [[lindex [read_registers $macro] 0] getNet]
        set leaf_parity 0
        while {[set up [tree_parent $top]] ne "NULL"} {
            lassign $up top inversion
            set leaf_parity [expr {$leaf_parity ^ $inversion}]
        }
        foreach entry [tree_nets $top 0] {
            lassign $entry net parity
            if {$parity != $leaf_parity || [input_count $net] >= $max_fanout} continue
            if {[$net getFirstOutput] eq "NULL"} continue
            lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        error "no clock tap found for [$macro getName]/[[$iterm getMTerm] getName]"
    }
    dict set taps [$macro getName] [list $best $best_distance]

    # A buffer in front of each pin keeps the edge at the macro sharp.
    set pin_name [[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] \
        [string map {. _ \\ {} [ _ ] _} [$macro getName]]_${pin_name}_tap]
    set tap_net [odb::dbNet_create $block [$buffer getName]_net]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $tap_net
    $iterm connect $tap_net
    set step [expr {[$macro getOrient] eq "R0" ? -8000 : 8000}]
    $buffer setLocation $px [expr {$py + $step}]
    $buffer setPlacementStatus PLACED
    puts [format "sram clock %s/%s on %s, %.0f um from its driver" [$macro getName] \
        $pin_name [$best getName] [expr {$best_distance / 1000.0}]]
}

# ==============================================================================
# Constraints behind the tree
# ==============================================================================
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Timing repair and legal places
# ==============================================================================
# Setup is repaired with 0.2 ns in hand for the routed wires, and hold with
# 0.1 ns at both corners, since the SRAMs' long hold times leave little at
# sign-off otherwise.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

write_db $out/5_cts.odb
write_def $out/5_cts.def

# ==============================================================================
# Clock and timing reports
# ==============================================================================
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 3 > $reports/clock_skew_$corner.rpt
    report_clock_latency -corner $corner -digits 3 > $reports/clock_latency_$corner.rpt
}

# Register clock pins alone, without the SRAMs that are tapped early: the
# latest and earliest arrival over both corners, and the slowest edge.
set clocks [open $reports/clock_pins.rpt w]
puts $clocks [format "%-9s %6s %9s %9s %9s  %s" clock pins early late slew "slowest edge"]
foreach clock {clk axil_clk rd_clk} {
    set early 1e9
    set late 0.0
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set early [expr {min($early, [get_property $pin arrival_min_rise])}]
        set late  [expr {max($late, [get_property $pin arrival_max_rise])}]
        incr count
    }
    puts $clocks [format "%-9s %6d %9.3f %9.3f %9.3f  %s" $clock $count $early $late $worst $worst_pin]
}
close $clocks

set summary [open $reports/summary.rpt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        foreach group {clk axil_clk rd_clk asynchronous {path delay}} {
            set worst [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] -group_path_count 1]
            if {![llength $worst]} continue
            set path [lindex $worst 0]
            puts $summary [format "%-5s %-4s %-14s %8.3f ns  %s -> %s" $corner $delay $group \
                [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        }
    }
}
close $summary
report_tns -digits 3 >> $reports/summary.rpt
report_worst_slack -min -digits 3 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
