# ==============================================================================
# b4_gate_window.tcl  Gated clk branches moved to the ungated registers' mean
# ==============================================================================
# Sourced by the tree and routing stages, which set gate_estimate (the
# command that foretells the wires) and gate_rounds. A gate's branch whose
# registers' mean arrival at the slow corner lies more than gate_window
# from that of the ungated clk registers has its gate's clock input moved up
# the tree to an earlier net of the same phase with room, or given a buffer
# where it is early. The SRAM taps of a branch move with it. Sets gates and
# ungated for the stage that sources it.

set gate_window 0.08
set gate_fanout 7

proc gate_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return [list [[$cell findITerm A] getNet] 0] }
    if {[string match sg13g2_inv_* $master]} { return [list [[$cell findITerm A] getNet] 1] }
    return NULL
}

proc gate_inputs {net} {
    llength [lsearch -all [lmap term [$net getITerms] {$term isInputSignal}] 1]
}

proc gate_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc gate_mean {iterms} {
    expr {[tcl::mathop::+ 0.0 {*}[lmap pin $iterms {gate_arrival $pin}]] / [llength $iterms]}
}

proc gate_registers {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] || [string match *slgcp* $master]} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[gate_registers [$output getNet]]
                }
            }
        } elseif {![[$cell getMaster] isBlock] && [$cell findITerm CLK] ne "NULL"} {
            lappend found [$cell findITerm CLK]
        }
    }
    return $found
}

set gate_block [ord::get_db_block]
set clk_registers [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set clk_registers [get_full_name $pin] 1
}
set gates {}
foreach inst [$gate_block getInsts] {
    if {![string match *slgcp* [[$inst getMaster] getName]]} continue
    set registers [gate_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    set first "[[[lindex $registers 0] getInst] getName]/CLK"
    if {![dict exists $clk_registers [get_full_name [get_pins $first]]]} continue
    lappend gates $inst $registers
}
set gated [dict create]
foreach {gate registers} $gates {
    foreach pin $registers { dict set gated "[[$pin getInst] getName]/CLK" 1 }
}
set ungated {}
foreach inst [$gate_block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [[$inst getMaster] isBlock] || [string match *slgcp* [[$inst getMaster] getName]]} continue
    if {[$pin getNet] eq "NULL" || [dict exists $gated "[$inst getName]/CLK"]} continue
    if {![dict exists $clk_registers [get_full_name [get_pins "[$inst getName]/CLK"]]]} continue
    lappend ungated $pin
}

set gate_buffers 0
for {set round 1} {$round <= $gate_rounds} {incr round} {
    {*}$gate_estimate
    set reference [gate_mean $ungated]
    set changed 0
    foreach {gate registers} $gates {
        set offset [expr {[gate_mean $registers] - $reference}]
        puts [format "gate %s round %d: %d registers %+.3f ns from the ungated mean %.3f ns" \
            [$gate getName] $round [llength $registers] $offset $reference]
        set clock_pin [$gate findITerm CLK]
        if {$offset > $gate_window} {
            set net [$clock_pin getNet]
            set parity 0
            set target NULL
            while {[set up [gate_parent $net]] ne "NULL"} {
                lassign $up net inversion
                set parity [expr {$parity ^ $inversion}]
                if {$parity == 0 && [gate_inputs $net] < $gate_fanout} {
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
