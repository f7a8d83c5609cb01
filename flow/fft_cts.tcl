# ==============================================================================
# fft_cts.tcl  Clock tree, SRAM clock taps and timing repair of rpn_fft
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
# Left on the clock net, the banks and twiddle tables would get a tree of
# their own, apart from the registers that take their read data. They are
# hung on the register tree once it stands.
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
puts "sram clock pins: [llength $sram_clocks]"

# ==============================================================================
# Tree
# ==============================================================================
# Wires are foretold from the extraction rules, as in the base. Each tree
# net keeps to seven loads, one under the kit's fanout limit of 8, which
# leaves room for an SRAM tap. The partition's registers share the design's
# 0.3 ns skew target with the top's, so its own tree is held to 0.2 ns.
set_extraction_rules_file $platform/rcx_patterns.rules
set_max_fanout 7 [current_design]
clock_tree_synthesis -sink_clustering_size 7 -max_skew 0.2
set_max_fanout 8 [current_design]

# ==============================================================================
# SRAM clock taps
# ==============================================================================
# Each SRAM clock pin is hung on the branch of the registers that take its
# read data, at the net whose arrival lets the macro lead them by tap_lead,
# inside the 0.5 ns window and clear of both ends. The tap cell stands by
# the driver of that net and drives the wire to the macro alone, so the
# tree's net sees one more input pin and no wire.
set max_fanout 8
set tap_lead   0.15
set tap_master sg13g2_buf_8

# Register clock pins fed by a port's read data, directly or through the
# buffers and inverter pairs that repair put on its outputs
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

proc read_registers {macro port} {
    set found {}
    foreach term [$macro getITerms] {
        if {![string match ${port}_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        lappend found {*}[register_clocks [$term getNet] 3]
    }
    return [lsort -unique $found]
}

# Parent across a buffer or inverter, with the inversion that it adds. A
# clock gate ends the branch.
proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return [list [[$cell findITerm A] getNet] 0] }
    if {[string match sg13g2_inv_* $master]} { return [list [[$cell findITerm A] getNet] 1] }
    return NULL
}

# Nets below a branch's top with their parity of inversions, other taps
# left out so that taps never chain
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

proc tap_count {net} {
    llength [lsearch -all [lmap term [$net getITerms] {string match *_tap [[$term getInst] getName]}] 1]
}

proc pin_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc net_arrival {net} {
    pin_arrival [$net getFirstOutput]
}

# A net of the other phase rises at the tap's output on its falling edge
proc net_fall_arrival {net} {
    set iterm [$net getFirstOutput]
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_fall
}

proc add_tap {iterm net master} {
    global block
    set macro [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
        [string map {. _ \\ {} [ _ ] _} [$macro getName]]_${pin_name}_tap]
    set tap_net [odb::dbNet_create $block [$buffer getName]_net]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] connect $tap_net
    $iterm connect $tap_net
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    $buffer setLocation $dx [expr {$dy + 4000}]
    $buffer setPlacementStatus PLACED
}

# Tap delays from the cells' Liberty at a typical tap load, before the
# cells exist. A net of the leaves' other phase takes an inverter.
set tap_delay      0.2
set tap_inverter   sg13g2_inv_8
set inverter_delay 0.12

# At most three taps a net, and none on a net driven by the clock gate or
# the port, so that no trunk net carries the long wires to the banks. The
# wire to the macro is priced at 0.2 ps a micron, and nets over 600 um from
# the pin count only where no nearer one gives a lead of 0.05 ns.
set taps_per_net   3
set tap_reach      600.0
set tap_wire       0.0002
set tap_least_lead 0.05

estimate_parasitics -placement
set read_ports {}
foreach entry $sram_clocks {
    lassign $entry iterm root
    set port [string index [[$iterm getMTerm] getName] 0]
    set registers [read_registers [$iterm getInst] $port]
    if {![llength $registers]} {
        error "no read registers found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend read_ports $entry $registers
}

foreach {entry registers} $read_ports {
    lassign $entry iterm root
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $registers {pin_arrival $pin}]] / [llength $registers]}]
    set target [expr {$mean - $tap_lead - $tap_delay}]

    # Top of the registers' branch and the phase of their leaves
    set top [[lindex $registers 0] getNet]
    set leaf_parity 0
    while {[set up [tree_parent $top]] ne "NULL"} {
        lassign $up top inversion
        set leaf_parity [expr {$leaf_parity ^ $inversion}]
    }
    set branch [tree_nets $top 0]
    set best NULL
    foreach reach [list $tap_reach 1e9] {
        set best_cost 1e9
        foreach candidate $branch {
            lassign $candidate net parity
            if {[input_count $net] >= $max_fanout} continue
            if {[$net getFirstOutput] eq "NULL" || [tap_count $net] >= $taps_per_net} continue
            if {![regexp {^sg13g2_(buf|inv)_} [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
            if {$parity == $leaf_parity} {
                set delay $tap_delay
                set arrival [net_arrival $net]
            } else {
                set delay $inverter_delay
                set arrival [net_fall_arrival $net]
            }
            lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
            set distance [expr {(abs($dx - $px) + abs($dy - $py)) / 1000.0}]
            if {$distance > $reach} continue
            set cost [expr {abs($arrival + $delay + $tap_wire * $distance - $target - $tap_delay)}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
                set best_master [expr {$parity == $leaf_parity ? $tap_master : $tap_inverter}]
                set best_arrival $arrival
                set best_lead [expr {$mean - $arrival - $delay - $tap_wire * $distance}]
            }
        }
        if {$best ne "NULL" && $best_lead >= $tap_least_lead} break
    }
    if {$best eq "NULL"} {
        error "no clock tap found for [$macro getName]/[[$iterm getMTerm] getName]"
    }
    add_tap $iterm $best $best_master
    lassign [[[$best getFirstOutput] getInst] getLocation] dx dy
    puts [format "sram clock %s/%s on %s by %s at %.3f ns, %.0f um away, its %d read registers at %.3f ns, lead %.3f ns foreseen" \
        [$macro getName] [[$iterm getMTerm] getName] [$best getName] $best_master $best_arrival \
        [expr {(abs($dx - $px) + abs($dy - $py)) / 1000.0}] [llength $registers] $mean $best_lead]
}

# ==============================================================================
# Gated branch against the ungated registers
# ==============================================================================
# The builder balances the engine's gated branch against the rest of the
# tree only coarsely. Where the branch's mean arrival lies over gate_window
# from that of the ungated registers, the gate's clock input moves up the
# tree to an earlier net of the same phase, or takes a buffer where it is
# early, up to three rounds. The branch's SRAM taps move with it.
set gate_window 0.08
set tree_fanout 7

proc branch_registers {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] || [string match *slgcp* $master]} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[branch_registers [$output getNet]]
                }
            }
        } elseif {![[$cell getMaster] isBlock] && [$cell findITerm CLK] ne "NULL"} {
            lappend found [$cell findITerm CLK]
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    expr {[tcl::mathop::+ 0.0 {*}[lmap pin $iterms {pin_arrival $pin}]] / [llength $iterms]}
}

set gates {}
set gated [dict create]
foreach inst [$block getInsts] {
    if {![string match *slgcp* [[$inst getMaster] getName]]} continue
    set registers [branch_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    lappend gates $inst $registers
    foreach pin $registers { dict set gated "[[$pin getInst] getName]/CLK" 1 }
}
set ungated {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [[$inst getMaster] isBlock] || [string match *slgcp* [[$inst getMaster] getName]]} continue
    if {[$pin getNet] eq "NULL" || [dict exists $gated "[$inst getName]/CLK"]} continue
    lappend ungated $pin
}
puts "clock gates: [expr {[llength $gates] / 2}], [dict size $gated] gated and [llength $ungated] ungated registers"

set gate_buffers 0
for {set round 1} {$round <= 3 && [llength $ungated]} {incr round} {
    estimate_parasitics -placement
    set reference [mean_arrival $ungated]
    set changed 0
    foreach {gate registers} $gates {
        set offset [expr {[mean_arrival $registers] - $reference}]
        puts [format "gate %s round %d: %d registers %+.3f ns from the ungated mean %.3f ns" \
            [$gate getName] $round [llength $registers] $offset $reference]
        set clock_pin [$gate findITerm CLK]
        if {$offset > $gate_window} {
            set net [$clock_pin getNet]
            set parity 0
            set target NULL
            while {[set up [tree_parent $net]] ne "NULL"} {
                lassign $up net inversion
                set parity [expr {$parity ^ $inversion}]
                if {$parity == 0 && [input_count $net] < $tree_fanout} {
                    set target $net
                    break
                }
            }
            if {$target eq "NULL"} continue
            $clock_pin disconnect
            $clock_pin connect $target
            incr changed
        } elseif {$offset < -$gate_window} {
            set name [string map {. _ \\ {} [ _ ] _} [$gate getName]]_delay
            insert_buffer -load_pins [get_pins "[$gate getName]/CLK"] -buffer_cell sg13g2_buf_2 \
                -buffer_name ${name}_$gate_buffers -net_name ${name}_$gate_buffers
            incr gate_buffers
            incr changed
        }
    }
    if {!$changed} break
}

detailed_placement

# ==============================================================================
# Constraints behind the tree
# ==============================================================================
# Port budgets now count from the mean arrival at the registers. The SRAM
# clock lead that stood in for the taps is taken off first, since reading
# the constraints again adds to them and would leave the banks' clock pins
# ideal, 0.4 ns ahead of the clock, for the repairs below.
unset_clock_latency [get_pins {*/A_CLK}]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Timing repair and legal places
# ==============================================================================
# Setup keeps 0.2 ns in hand for the routed wires, and hold 0.1 ns at both
# corners, as in the base, since the SRAMs' long hold times leave little at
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

set summary [open $reports/summary.rpt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        foreach group {clk asynchronous} {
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
report_tns -min -digits 3 >> $reports/summary.rpt
report_worst_slack -min -digits 3 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_cell_usage > $reports/cell_usage.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
