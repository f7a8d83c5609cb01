# ==============================================================================
# b4_cts.tcl  Derivative top: clock trees, partition tap, repair
# ==============================================================================

source flow/setup.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(FLOW_BLOCK_VIEWS)/rpn_fft_$corner.lib
}
read_db $::env(FLOW_IN)/4_place.odb
read_sdc $::env(FLOW_SDC)
source flow/route_layers.tcl

set block [ord::get_db_block]
set out   $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

set partition [$block findInst u_fft]
if {$partition eq "NULL" || [[$partition getMaster] getName] ne "rpn_fft"} {
    error "no instance u_fft of rpn_fft in the database"
}

# The partition's insertion delay L_p at each corner, as its timing model
# gives it to the tree builder, here at a sharp edge. The model's clk arc
# is its latest register, so the tap below aims at the middle of them.
source flow/b4_partition_model.tcl
foreach corner $corners {
    puts [format "partition model %s: clk insertion delay %.3f ns, middle of its registers %.3f ns" $corner \
        [partition_insertion $corner 0.05] [partition_middle $corner 0.05]]
}

# ==============================================================================
# SRAM clock pins off the nets
# ==============================================================================
# As in the base, the SRAMs would get a tree of their own, apart from the
# registers that take their read data, so their pins are hung on the
# register tree once it stands. The partition's clk pin stays on the net:
# the builder takes it as a sink with the insertion delay of its model.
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
# Wires are foretold from the extraction rules, and every tree net keeps to
# seven loads, one under the kit's fanout limit of 8, as in the base. The
# partition's registers share the design's 0.3 ns with the top's, and its
# own tree spreads up to 0.14 ns, so the top's tree is held to 0.2 ns.
# Register clock pins are held to 0.12 ns of slew at the slow corner: the
# first tree left 37 leaves over it once routed, and upsizing them in the
# ECO stage pushed their neighbours aside.
set_extraction_rules_file $platform/rcx_patterns.rules
set_max_fanout 7 [current_design]
clock_tree_synthesis -sink_clustering_size 7 -max_skew 0.1 -max_sink_slew 0.12
set_max_fanout 8 [current_design]

# ==============================================================================
# axil_clk against clk
# ==============================================================================
# As in the base: buffers at the root of axil_clk bring its registers to
# the mean arrival of clk's, so that hold repair does not pay for the gap
# between the two trees.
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
# As in the base: each SRAM clock pin hangs on the branch of the registers
# that take that port's read data, at the net whose arrival lets the macro
# lead them by tap_lead, and a write port shares its macro's read tap.
set max_fanout 8
set tap_lead   0.15
set tap_master sg13g2_buf_8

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

# Parent across a buffer or inverter, with the inversion it adds. A clock
# gate ends the branch.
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

proc pin_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc net_arrival {net} {
    pin_arrival [$net getFirstOutput]
}

proc net_fall_arrival {net} {
    set iterm [$net getFirstOutput]
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_fall
}

set tap_delay      0.2
set tap_inverter   sg13g2_inv_8
set inverter_delay 0.12

estimate_parasitics -placement
set taps {}
set read_ports {}
foreach entry $sram_clocks {
    lassign $entry iterm root
    set port [string index [[$iterm getMTerm] getName] 0]
    set registers [read_registers [$iterm getInst] $port]
    if {[llength $registers]} { lappend read_ports $entry $registers }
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

set taps_per_net 3

proc tap_count {net} {
    llength [lsearch -all [lmap term [$net getITerms] {string match *_tap [[$term getInst] getName]}] 1]
}

set tap_reach      600.0
set tap_wire       0.0002
set tap_least_lead 0.05
foreach {entry registers} $read_ports {
    lassign $entry iterm root
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $registers {pin_arrival $pin}]] / [llength $registers]}]
    set target [expr {$mean - $tap_lead - $tap_delay}]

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
    dict set taps [$macro getName] [$iterm getNet]
    lassign [[[$best getFirstOutput] getInst] getLocation] dx dy
    puts [format "sram clock %s/%s on %s by %s at %.3f ns, %.0f um away, its %d read registers at %.3f ns, lead %.3f ns foreseen" \
        [$macro getName] [[$iterm getMTerm] getName] [$best getName] $best_master $best_arrival \
        [expr {(abs($dx - $px) + abs($dy - $py)) / 1000.0}] [llength $registers] $mean $best_lead]
}

foreach entry $sram_clocks {
    lassign $entry iterm root
    if {[$iterm getNet] ne "NULL"} continue
    set macro [$iterm getInst]
    if {![dict exists $taps [$macro getName]]} {
        error "no read port found for [$macro getName]"
    }
    $iterm connect [dict get $taps [$macro getName]]
}

# ==============================================================================
# Gated branches against the ungated registers
# ==============================================================================
# As in the base, on wires foretold from the placement, up to three rounds
set gate_estimate {estimate_parasitics -placement}
set gate_rounds   3
source flow/b4_gate_window.tcl

# ==============================================================================
# Partition tap
# ==============================================================================
# The middle of the partition's registers arrives that far after its clk
# pin. Where it would stand more than tap_window from the mean of the
# ungated top registers at the slow corner, the pin moves up the tree to an
# earlier net of its phase with room, or takes a buffer where it is early,
# up to three rounds, and only where the step foreseen brings it nearer.
set tap_window       0.05
set tap_buffer       sg13g2_buf_8
set tap_buffer_delay 0.15
set tree_fanout      7
set partition_clock [$partition findITerm clk]

proc mean_arrival {iterms} {
    expr {[tcl::mathop::+ 0.0 {*}[lmap pin $iterms {pin_arrival $pin}]] / [llength $iterms]}
}

for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set reference [mean_arrival $ungated]
    set pin_at [pin_arrival $partition_clock]
    set slow_insertion [partition_middle [lindex $corners 0] [get_property [get_pins u_fft/clk] slew_max]]
    set offset [expr {$pin_at + $slow_insertion - $reference}]
    puts [format "partition tap round %d: clk pin at %.3f ns, its registers at %.3f ns, %+.3f ns from the top's mean %.3f ns" \
        $round $pin_at [expr {$pin_at + $slow_insertion}] $offset $reference]
    if {abs($offset) <= $tap_window} break
    if {$offset > 0} {
        set net [$partition_clock getNet]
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
        if {$target eq "NULL"} break
        set saving [expr {$pin_at - [net_arrival $target]}]
        if {abs($offset - $saving) >= abs($offset)} break
        set below [$partition_clock getNet]
        $partition_clock disconnect
        $partition_clock connect $target

        # A delay buffer of an earlier round that now drives nothing goes
        if {![input_count $below] && [$below getFirstOutput] ne "NULL"} {
            set driver [[$below getFirstOutput] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $below
        }
    } else {
        if {abs($offset + $tap_buffer_delay) >= abs($offset)} break
        insert_buffer -load_pins [get_pins u_fft/clk] -buffer_cell $tap_buffer \
            -buffer_name u_fft_clk_delay_$round -net_name u_fft_clk_delay_$round
    }
}

detailed_placement

# ==============================================================================
# Constraints behind the tree
# ==============================================================================
# The SRAM clock lead that stood in for the taps is taken off before the
# constraints are read again, since it would add to them and leave the
# macros' clock pins ideal for the repairs below.
unset_clock_latency [get_pins {*/A_CLK */B_CLK}]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Timing repair and legal places
# ==============================================================================
# The builder moves clock gates towards their registers, up to 550 um from
# the logic of their enables, which then drives a wire with over 2.5 ns of
# slew. Slew and load are repaired ahead of timing.
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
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
foreach corner $corners {
    report_clock_skew -corner $corner -digits 3 > $reports/clock_skew_$corner.rpt
    report_clock_latency -corner $corner -digits 3 > $reports/clock_latency_$corner.rpt
}

set clocks [open $reports/clock_pins.rpt w]
puts $clocks [format "%-9s %6s %9s %9s %9s  %s" clock pins early late slew "slowest edge"]
foreach clock {clk axil_clk rd_clk} {
    set early 1e9
    set late 0.0
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        set early [expr {min($early, [get_property $pin arrival_min_rise])}]
        set late  [expr {max($late, [get_property $pin arrival_max_rise])}]
        incr count
    }
    puts $clocks [format "%-9s %6d %9.3f %9.3f %9.3f  %s" $clock $count $early $late $worst $worst_pin]
}
set pin_at [pin_arrival $partition_clock]
set slow_insertion [partition_middle [lindex $corners 0] [get_property [get_pins u_fft/clk] slew_max]]
puts $clocks [format "u_fft/clk at %.3f ns, middle of the partition's registers at %.3f ns, %.3f ns after the pin" \
    $pin_at [expr {$pin_at + $slow_insertion}] $slow_insertion]
close $clocks

set summary [open $reports/summary.rpt w]
foreach corner $corners {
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
report_tns -min -digits 3 >> $reports/summary.rpt
report_worst_slack -min -digits 3 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_cell_usage > $reports/cell_usage.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
