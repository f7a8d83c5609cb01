# ==============================================================================
# b4_clock_balance.tcl  clk tree branches moved to the mean on routed wires
# ==============================================================================
# Sourced by the routing and ECO stages on extracted wires.
# The tree is balanced on wires foretold from the placement, and the first
# full pass came out with the north-east corner (readout FIFO slots and
# scale registers) 0.2 ns after the mean once routed, 0.31 ns of skew on the
# top alone. Each branch is judged from the root down by the mean arrival
# of its registers at the slow corner against the mean of all, and the
# first branch on each way that lies more than balance_window off is moved:
# a late one up to the nearest net above of the same phase, if that net has
# room, lies within balance_reach and takes no other move, since each move
# loads that net's driver and delays its other branches; an early one
# behind a delay buffer. The partition's clk pin counts as the middle of
# its registers. A tree whose sinks already lie within balance_limit
# is left as it stands.

# The middle of the partition's registers after its pin at the slow corner
source flow/b4_partition_model.tcl
set partition_insertion [partition_middle slow [get_property [get_pins u_fft/clk] slew_max]]

set balance_limit    0.2
set balance_window   0.06
set balance_fanout   7
set balance_reach    150.0
set balance_buffer   sg13g2_buf_2
set balance_delay    0.12
set balance_wire     0.0002

# Arrivals are taken once, before the first move: a moved pin leaves its
# nets' parasitics behind, and the timer would read them wrong after it.
set balance_arrivals [dict create]
proc balance_arrival {iterm} {
    global balance_arrivals
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $balance_arrivals $name]} {
        dict set balance_arrivals $name [get_property [get_pins $name] arrival_max_rise]
    }
    dict get $balance_arrivals $name
}

# Register arrivals below a tree input pin: a tree cell's whole branch, the
# partition's pin plus its insertion delay, or one register
proc balance_sinks {iterm} {
    global partition_insertion
    set cell   [$iterm getInst]
    set master [$cell getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        if {$name eq "rpn_fft"} { return [list [expr {[balance_arrival $iterm] + $partition_insertion}]] }
        return {}
    }
    if {[string match *_tap [$cell getName]]} { return {} }
    if {[regexp {^sg13g2_(buf|inv)_} $name] || [string match *slgcp* $name]} {
        set found {}
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            balance_arrival $output
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} { lappend found {*}[balance_sinks $load] }
            }
        }
        return $found
    }
    if {[$cell findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        return [list [balance_arrival $iterm]]
    }
    return {}
}

proc balance_inputs {net} {
    llength [lsearch -all [lmap term [$net getITerms] {$term isInputSignal}] 1]
}

proc balance_mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# The nearest net above an input pin's net with the same phase, one buffer
# or two inverters up, with the delay that the move would save, the new
# wire included
proc balance_lift {iterm} {
    global balance_wire
    set net [$iterm getNet]
    set start [$net getFirstOutput]
    if {$start eq "NULL"} { return {} }
    set parity 0
    for {set level 0} {$level < 2} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set parity [expr {1 - $parity}]
        } else {
            return {}
        }
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return {} }
        if {!$parity} break
    }
    if {$parity} { return {} }
    lassign [[[$net getFirstOutput] getInst] getLocation] ax ay
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {(abs($x - $ax) + abs($y - $ay)) / 1000.0}]
    if {$distance > $::balance_reach} { return {} }
    set wire [expr {$balance_wire * $distance}]
    set saving [expr {[balance_arrival $start] - [balance_arrival [$net getFirstOutput]] - $wire}]
    list $net $saving
}

# A buffer or inverter left driving nothing goes, and so on up the tree
proc balance_prune {net} {
    while {$net ne "NULL" && ![llength [lsearch -all [lmap term [$net getITerms] {$term isInputSignal}] 1]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} return
        set cell [$driver getInst]
        set above [[$cell findITerm A] getNet]
        puts "clock balance: [$cell getName] drives nothing and is removed"
        dict unset ::balance_nets [$net getName]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $above
    }
}

set balance_moves  0
set balance_delays 0
set balance_nets   [dict create]
proc balance_branch {iterm reference depth} {
    global balance_window balance_fanout balance_buffer balance_delay balance_moves balance_delays
    set sinks [balance_sinks $iterm]
    if {![llength $sinks]} return
    set offset [expr {[balance_mean $sinks] - $reference}]
    set cell [$iterm getInst]
    set tree_cell [expr {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]
                         || [string match *slgcp* [[$cell getMaster] getName]] || [[$cell getMaster] isBlock]}]
    if {$tree_cell && $offset > $balance_window} {
        set lift [balance_lift $iterm]
        if {[llength $lift]} {
            lassign $lift above saving
            if {$saving > 0 && abs($offset - $saving) < abs($offset) && [balance_inputs $above] < $balance_fanout
                && ![dict exists $::balance_nets [$above getName]]} {
                set below [$iterm getNet]
                dict set ::balance_nets [$below getName] $below
                dict set ::balance_nets [$above getName] $above
                $iterm disconnect
                $iterm connect $above
                balance_prune $below
                incr balance_moves
                puts [format "clock balance: %s/%s, %d sinks %+.3f ns, up to %s, %.3f ns earlier foreseen" \
                    [$cell getName] [[$iterm getMTerm] getName] [llength $sinks] $offset [$above getName] $saving]
                return
            }
        }
    } elseif {$tree_cell && $offset < -$balance_window && abs($offset + $balance_delay) < abs($offset)} {
        set name [string map {. _ \\ {} [ _ ] _} [$cell getName]]_balance
        dict set ::balance_nets [[$iterm getNet] getName] [$iterm getNet]
        insert_buffer -load_pins [get_pins "[$cell getName]/[[$iterm getMTerm] getName]"] -buffer_cell $balance_buffer \
            -buffer_name $name -net_name $name
        dict set ::balance_nets [[$iterm getNet] getName] [$iterm getNet]
        incr balance_delays
        puts [format "clock balance: %s/%s, %d sinks %+.3f ns, behind %s" \
            [$cell getName] [[$iterm getMTerm] getName] [llength $sinks] $offset $balance_buffer]
        return
    }
    if {!$tree_cell || [[$cell getMaster] isBlock]} return
    foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} { balance_branch $load $reference [expr {$depth + 1}] }
        }
    }
}

set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set roots [lmap term [$clock_net getITerms] { if {![$term isInputSignal]} continue; set term }]
set all_sinks {}
foreach root $roots { lappend all_sinks {*}[balance_sinks $root] }
set balance_reference [balance_mean $all_sinks]
set balance_spread [expr {[tcl::mathfunc::max {*}$all_sinks] - [tcl::mathfunc::min {*}$all_sinks]}]
puts [format "clock balance: %d sinks, mean %.3f ns, spread %.3f ns before" [llength $all_sinks] $balance_reference \
    $balance_spread]
if {$balance_spread > $balance_limit} {
    foreach root $roots { balance_branch $root $balance_reference 0 }
}
puts "clock balance: $balance_moves branches moved up, $balance_delays behind a delay buffer"

# The changed nets lose their wires, so that the router lays them anew
dict for {name net} $balance_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
