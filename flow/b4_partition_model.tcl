# ==============================================================================
# b4_partition_model.tcl  Partition's clk insertion delay from its model
# ==============================================================================
# The rising max_clock_tree_path of the clk pin in rpn_fft_CORNER.lib, as a
# single value or a table over the pin's slew, read at the given slew.

proc partition_insertion {corner slew} {
    set file $::env(FLOW_BLOCK_VIEWS)/rpn_fft_$corner.lib
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {pin\("clk"\)(.*?)\n    pin\(} $text -> clock_pin]
        || ![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $clock_pin -> template values]} {
        error "$file gives no insertion delay on clk"
    }
    set values [split $values ,]
    if {$template eq "scalar"} { return [lindex $values 0] }
    set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
        error "$file has no index for $template"
    }
    set index [split $index ,]
    if {[llength $index] != [llength $values]} { error "$file: $template and the clk table differ in length" }

    # Linear between the two points around the slew, held at the ends
    if {$slew <= [lindex $index 0]} { return [lindex $values 0] }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        if {$slew <= $x1} {
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
    lindex $values end
}

# The middle of the partition's register arrivals, which the top's tree
# brings to the mean of its own registers: the model's latest register less
# half the spread that the partition's routed netlist and wires give at that
# corner (b4_partition_clock.tcl, in FLOW_PARTITION_CLOCK)
proc partition_middle {corner slew} {
    set file $::env(FLOW_PARTITION_CLOCK)/partition_clock_$corner.rpt
    set stream [open $file]
    set line [gets $stream]
    close $stream
    if {![regexp {early ([0-9.]+) mean [0-9.]+ late ([0-9.]+)} $line -> early late]} {
        error "$file is not understood"
    }
    expr {[partition_insertion $corner $slew] - ($late - $early) / 2.0}
}
