# ==============================================================================
# scan_stitch.tcl  Scan chains ordered by placement, one clock each
# ==============================================================================
# Sourced by the placement stage after the first global placement. Chains
# 0 to 13 hold the clk registers, 14 the axil_clk and 15 the rd_clk
# registers, as the constraints time their ports. Each domain's registers
# are cut into strips by x, one chain a strip, and a chain climbs the west
# half of its strip and comes down the east half, so that it starts and
# ends near the south edge where the scan ports are.

set chain_clocks {clk 14 axil_clk 1 rd_clk 1}

set block [ord::get_db_block]

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# ==============================================================================
# Registers by clock
# ==============================================================================
# A synchronizer's first stage must feed its second stage and nothing else,
# so the pair travels as one unit and the chain passes from the first stage
# straight into the second.
set follower {}
foreach inst [$block getInsts] {
    if {![string match "*first_stage*" [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { dict set follower [$inst getName] [[$iterm getInst] getName] }
    }
}
set followers [dict values $follower]

set chain 0
dict for {clock count} $chain_clocks {
    set units {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
        if {$name in $followers} continue
        lassign [location $inst] x y
        lappend units [list $x $y $name]
    }
    set units [lsort -real -index 0 $units]
    set per_chain [expr {int(ceil([llength $units] / double($count)))}]

    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $units [expr {$strip * $per_chain}] [expr {($strip + 1) * $per_chain - 1}]]
        set half [expr {[llength $members] / 2}]
        set order [concat [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]] \
                          [lsort -real -decreasing -index 1 [lrange $members $half end]]]

        set previous [port_net "scan_in\[$chain\]"]
        set length 0
        foreach unit $order {
            set name [lindex $unit 2]
            foreach member [concat [list $name] [expr {[dict exists $follower $name] ? [dict get $follower $name] : {}}]] {
                set inst [$block findInst $member]
                [$inst findITerm SCD] connect $previous
                set previous [output_net $inst]
                incr length
            }
        }

        # The port's tie-off gives way to the chain's last register
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set tied [$bterm getNet]
        if {$tied ne "NULL"} { $bterm disconnect }
        $bterm connect $previous
        puts "scan chain $chain: $clock, $length registers"
        incr chain
    }
}

eliminate_dead_logic

# A synchronizer's first stage must feed its second stage alone, so repair
# may put no buffer on that net, for hold of the shift path neither.
foreach name [dict keys $follower] {
    [[[$block findInst $name] findITerm Q] getNet] setDoNotTouch 1
}
