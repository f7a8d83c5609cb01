# ==============================================================================
# b4_scan_stitch.tcl  Derivative scan chains, through the partition's four
# ==============================================================================
# Sourced by the placement stage after the first global placement. Chains
# 0 to 13 hold the clk registers, 14 the axil_clk and 15 the rd_clk
# registers, as the constraints time their ports. Chains 0 to 3 each run
# through one of the partition's chains, and the top's clk registers are
# shared so that all 14 clk chains come out equally long.

set chain_clocks     {clk 14 axil_clk 1 rd_clk 1}
set partition_chains 4

set block [ord::get_db_block]

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc output_net {inst} {
    pin_net [$inst findITerm Q] "[$inst getName]_scan"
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
# so the pair travels as one unit of two registers and the chain passes from
# the first stage straight into the second.
set follower {}
foreach inst [$block getInsts] {
    if {![string match "*first_stage*" [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { dict set follower [$inst getName] [[$iterm getInst] getName] }
    }
}
set followers [dict values $follower]

proc clock_units {clock} {
    global follower followers
    set units {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
        if {$name in $followers} continue
        lassign [location $inst] x y
        lappend units [list $x $y $name [expr {[dict exists $follower $name] ? 2 : 1}]]
    }
    return $units
}

# Takes units in order until exactly `count` registers are taken. A pair
# that would overshoot gives way to the next single register, which keeps
# every chain at its length.
proc take_units {units_name count} {
    upvar $units_name units
    set taken {}
    set length 0
    while {$length < $count && [llength $units]} {
        set index 0
        if {[lindex $units 0 3] > $count - $length} {
            set index [lsearch -exact -index 3 $units 1]
            if {$index < 0} { set index 0 }
        }
        lappend taken [lindex $units $index]
        incr length [lindex $units $index 3]
        set units [lreplace $units $index $index]
    }
    return $taken
}

# Climbs the west half of its units and comes down the east half
proc climb_and_descend {members} {
    set members [lsort -real -index 0 $members]
    set half [expr {[llength $members] / 2}]
    list [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]] \
         [lsort -real -decreasing -index 1 [lrange $members $half end]]
}

# Joins the units' scan inputs in order behind `previous`, returns the last net
proc link_units {previous order length_name} {
    global follower
    upvar $length_name length
    set block [ord::get_db_block]
    foreach unit $order {
        set name [lindex $unit 2]
        foreach member [concat [list $name] [expr {[dict exists $follower $name] ? [dict get $follower $name] : {}}]] {
            set inst [$block findInst $member]
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
            incr length
        }
    }
    return $previous
}

# The port's tie-off gives way to the chain's last register
proc end_chain {chain previous} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    if {[$bterm getNet] ne "NULL"} { $bterm disconnect }
    $bterm connect $previous
}

# ==============================================================================
# Partition chains
# ==============================================================================
# The partition's four chains share its flops as its own stitch does, a
# ceiling share each and the rest in the last.
set partition ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rpn_fft"} { set partition $inst }
}
if {$partition eq ""} { error "no instance of rpn_fft in the database" }

set partition_flops 0
set stream [open $::env(FLOW_BLOCK_NETLIST)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*sg13g2_s?dfrbpq?_\d\s} $line]} { incr partition_flops }
}
close $stream
if {$partition_flops == 0} { error "no flops found in $::env(FLOW_BLOCK_NETLIST)" }
set partition_share [expr {int(ceil($partition_flops / double($partition_chains)))}]
set partition_length {}
for {set k 0} {$k < $partition_chains} {incr k} {
    lappend partition_length [expr {min($partition_share, $partition_flops - $k * $partition_share)}]
}
puts "partition chains: $partition_length registers"

# The partition's scan enable is the top's, as the swap joined every flop's
set scan_enable [[$block findBTerm scan_en] getNet]
set partition_enable [$partition findITerm scan_en]
if {[$partition_enable getNet] ne $scan_enable} {
    if {[$partition_enable getNet] ne "NULL"} { $partition_enable disconnect }
    $partition_enable connect $scan_enable
}

# ==============================================================================
# Chain lengths
# ==============================================================================
set clk_units [clock_units clk]
set clk_count [expr {$partition_flops}]
foreach unit $clk_units { incr clk_count [lindex $unit 3] }
set clk_chains [dict get $chain_clocks clk]
set base [expr {$clk_count / $clk_chains}]
set top_share {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set length [expr {$base + ($chain < $clk_count % $clk_chains ? 1 : 0)}]
    if {$chain < $partition_chains} { set length [expr {$length - [lindex $partition_length $chain]}] }
    lappend top_share $length
}

# ==============================================================================
# Chains 0 to 3, through the partition
# ==============================================================================
# The partition's chains have their ports at different heights of its west
# edge. Each takes the top registers nearest its own pair of scan pins. The
# registers ahead of the partition climb from the port to its scan input,
# and those behind it come down from its scan output to the port.
for {set chain 0} {$chain < $partition_chains} {incr chain} {
    set pin_x 0.0
    set pin_y 0.0
    foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        lassign [[$partition findITerm $pin] getAvgXY] found x y
        if {!$found} { error "partition pin $pin has no shape" }
        set pin_x [expr {$pin_x + $x / 2000.0}]
        set pin_y [expr {$pin_y + $y / 2000.0}]
    }
    set by_distance [lsort -real -index 4 [lmap unit $clk_units {
        linsert $unit end [expr {abs([lindex $unit 0] - $pin_x) + abs([lindex $unit 1] - $pin_y)}]
    }]]
    set members [lmap unit [take_units by_distance [lindex $top_share $chain]] {lrange $unit 0 3}]
    set clk_units [lmap unit $by_distance {lrange $unit 0 3}]
    lassign [climb_and_descend $members] ahead behind

    set length 0
    set previous [link_units [port_net "scan_in\[$chain\]"] $ahead length]
    set scan_in [$partition findITerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
    $scan_in connect $previous
    set previous [pin_net [$partition findITerm "scan_out\[$chain\]"] "u_fft_scan_out_$chain"]
    incr length [lindex $partition_length $chain]
    set previous [link_units $previous $behind length]
    end_chain $chain $previous
    puts [format "scan chain %d: clk, %d registers, %d of the top, partition pins at %.1f %.1f um" \
        $chain $length [expr {$length - [lindex $partition_length $chain]}] $pin_x $pin_y]
}

# ==============================================================================
# Chains 4 to 13 and the other clocks
# ==============================================================================
# The partition blocks every signal layer, so a link between the south band
# and the north band must take the channel. The clk registers are taken in
# the order south band east to west, west band by strips west to east, north
# band west to east, so that a chain holds registers of both bands only if
# it also holds the channel's. A chain visits its south band registers in a
# loop from the channel and back, climbs its west band strip, loops through
# its north band registers and comes down again to the ports on the south
# edge.
set partition_box [$partition getBBox]
set partition_x0 [expr {[$partition_box xMin] / 1000.0}]
set partition_y0 [expr {[$partition_box yMin] / 1000.0}]

proc zone {unit} {
    global partition_x0 partition_y0
    lassign $unit x y
    if {$x < $partition_x0} { return west }
    expr {$y < $partition_y0 ? "south" : "north"}
}

proc by_zone {units} {
    set zones [dict create south {} west {} north {}]
    foreach unit $units { dict lappend zones [zone $unit] $unit }
    return $zones
}

# Out along the lower half of a band and back along the upper half
proc band_loop {members} {
    set members [lsort -real -index 1 $members]
    set half [expr {[llength $members] / 2}]
    concat [lsort -real -index 0 [lrange $members 0 [expr {$half - 1}]]] \
           [lsort -real -decreasing -index 0 [lrange $members $half end]]
}

proc chain_order {members} {
    set zones [by_zone $members]
    lassign [climb_and_descend [dict get $zones west]] up down
    concat [band_loop [dict get $zones south]] $up [band_loop [dict get $zones north]] $down
}

set chain $partition_chains
dict for {clock count} $chain_clocks {
    if {$clock eq "clk"} {
        set zones [by_zone $clk_units]
        set units [concat [lsort -real -decreasing -index 0 [dict get $zones south]] \
                          [lsort -real -index 0 [dict get $zones west]] \
                          [lsort -real -index 0 [dict get $zones north]]]
        set lengths [lrange $top_share $partition_chains end]
    } else {
        set units [lsort -real -index 0 [clock_units $clock]]
        set total 0
        foreach unit $units { incr total [lindex $unit 3] }
        set lengths [lrepeat $count [expr {int(ceil($total / double($count)))}]]
    }
    foreach target $lengths {
        set members [take_units units $target]
        set zones [by_zone $members]
        set length 0
        set previous [link_units [port_net "scan_in\[$chain\]"] [chain_order $members] length]
        end_chain $chain $previous
        puts [format "scan chain %d: %s, %d registers, %d south, %d west, %d north" $chain $clock $length \
            [llength [dict get $zones south]] [llength [dict get $zones west]] [llength [dict get $zones north]]]
        incr chain
    }
    if {[llength $units]} { error "scan chains of $clock leave [llength $units] registers out" }
}

eliminate_dead_logic

# A synchronizer's first stage must feed its second stage alone, so repair
# may put no buffer on that net, for hold of the shift path neither.
foreach name [dict keys $follower] {
    [[[$block findInst $name] findITerm Q] getNet] setDoNotTouch 1
}
