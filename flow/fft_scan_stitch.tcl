# ==============================================================================
# fft_scan_stitch.tcl  Four scan chains of rpn_fft, ordered by placement
# ==============================================================================
# Sourced by the placement stage after the first global placement. The clk
# registers are cut into four strips by height, one chain a strip, chain 0
# at the south. A chain runs through its strip in rows of alternating
# direction, an even number of them, so that it starts and ends at the west
# edge beside its scan ports.

set chain_count 4

# Rows about 40 um high keep the chain's wire short: taller rows lengthen
# every link within a row, lower ones add a crossing of the core per row.
set row_pitch 40.0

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
# Registers
# ==============================================================================
# The engine has one clock and no synchronizer. A register named as a
# synchronizer's first stage stops the stage, since the chains below would
# pass it like any other.
set units {}
foreach cell [all_registers -clock [get_clocks clk] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
    if {[string match "*first_stage*" [$inst getName]]} {
        error "[$inst getName] is a synchronizer's first stage"
    }
    lassign [location $inst] x y
    lappend units [list $x $y [$inst getName]]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops != [llength $units]} {
    error "[expr {$scan_flops - [llength $units]}] scan flops are not clocked by clk"
}

# ==============================================================================
# Chains
# ==============================================================================
set units [lsort -real -index 1 $units]
set per_chain [expr {int(ceil([llength $units] / double($chain_count)))}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set height [expr {[lindex $members end 1] - [lindex $members 0 1]}]
    set rows [expr {2 * max(1, round($height / (2 * $row_pitch)))}]
    set per_row [expr {int(ceil([llength $members] / double($rows)))}]

    set order {}
    for {set row 0} {$row < $rows} {incr row} {
        set slice [lrange $members [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
        set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -real -index 0 $direction $slice]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach unit $order {
        set inst [$block findInst [lindex $unit 2]]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The port's tie-off gives way to the chain's last register
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {[$bterm getNet] ne "NULL"} { $bterm disconnect }
    $bterm connect $previous
    puts [format "scan chain %d: clk, %d registers in %d rows, y %.1f to %.1f um" \
        $chain [llength $order] $rows [lindex $members 0 1] [lindex $members end 1]]
}

eliminate_dead_logic
