# ==============================================================================
# b4_check_clock.tcl  clk skew over both levels' registers, read flat
# ==============================================================================
# One corner a session (FLOW_CORNERS), since a session with several mixes
# their clock arrivals.

if {![info exists ::env(FLOW_CORNERS)] || [llength $::env(FLOW_CORNERS)] != 1} {
    puts "FAIL  corner                 FLOW_CORNERS must name exactly one corner"
    exit 1
}
set corner $::env(FLOW_CORNERS)
foreach file [list $::env(FLOW_TOP_NETLIST) $::env(FLOW_TOP_SPEF) $::env(FLOW_BLOCK_NETLIST) $::env(FLOW_BLOCK_SPEF)] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "FAIL  inputs                 $file is missing or empty"
        exit 1
    }
}

source flow/setup.tcl
read_verilog $::env(FLOW_BLOCK_NETLIST)
read_verilog $::env(FLOW_TOP_NETLIST)
link_design -hier sirtaki_rpn

set out    $::env(CHECK_OUT)
set misses 0
file mkdir $out

proc result {ok item text} {
    global misses
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
    if {!$ok} { incr misses }
}

# ==============================================================================
# Arrivals on extracted wires, without derates
# ==============================================================================
# Skew is the spread of rising arrivals over every register clock pin of
# clk at both levels, so it is the two trees' own. The SRAM clock pins lead
# their registers on purpose and are reported apart. The bound is the
# design's own 0.3 ns.
set skew_limit 0.3

set ::clock_tree_built 1
read_sdc constraints/sirtaki_rpn_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(FLOW_TOP_SPEF)
read_spef -path u_fft $::env(FLOW_BLOCK_SPEF)

# A clock net with loads that neither file annotates would be timed
# without its wire
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found\s+(\d+)\s+unannotated drivers} $report -> unannotated]} {
    result 0 annotation "the annotation report was not understood"
    exit 1
}
set bare {}
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || !([get_property $pin is_clock] || [llength [get_property $pin clocks]])} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend bare $name }
}
result [expr {![llength $bare]}] annotation \
    "$unannotated drivers without parasitics, [llength $bare] of them on clocks[expr {[llength $bare] ? ": [lrange $bare 0 4]" : ""}]"

proc arrival_row {clock kind pins} {
    set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
    set late  [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean  [expr {[::tcl::mathop::+ 0.0 {*}$late] / [llength $pins]}]
    set late  [tcl::mathfunc::max {*}$late]
    puts [format "%-9s %-18s %6d %9.3f %9.3f %9.3f %9.3f" $clock $kind [llength $pins] $early $mean $late [expr {$late - $early}]]
    list $early $mean $late
}

set top_pins   {}
set block_pins {}
set sram_pins  {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
        lappend sram_pins $pin
    } elseif {[string match u_fft/* [get_full_name $pin]]} {
        lappend block_pins $pin
    } else {
        lappend top_pins $pin
    }
}
foreach {kind pins} [list "top registers" $top_pins "partition registers" $block_pins "SRAM pins" $sram_pins] {
    if {![llength $pins]} {
        result 0 clock_pins "clk reaches no $kind"
        exit 1
    }
}

puts "clk arrivals at the $corner corner, in ns from the clk port"
puts [format "%-9s %-18s %6s %9s %9s %9s %9s" clock sinks count early mean late spread]
lassign [arrival_row clk "top registers" $top_pins] top_early top_mean top_late
lassign [arrival_row clk "partition registers" $block_pins] block_early block_mean block_late
lassign [arrival_row clk "both levels" [concat $top_pins $block_pins]] all_early all_mean all_late
arrival_row clk "SRAM pins" $sram_pins
foreach clock {axil_clk rd_clk} {
    set pins [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
        set pin
    }]
    if {[llength $pins]} { arrival_row $clock registers $pins }
}

# ==============================================================================
# Insertion delays
# ==============================================================================
# The top's is the mean arrival at its registers, the partition's (L_p)
# that at its registers less the arrival at its clk pin, where the top's
# tree taps it early by L_p.
set pin_at [get_property [get_pins u_fft/clk] arrival_max_rise]
set insertion [expr {$block_mean - $pin_at}]
set figures [open $out/clock_$corner.rpt w]
foreach {name value} [list top_insertion_ns $top_mean partition_pin_ns $pin_at partition_insertion_ns $insertion \
                           partition_offset_ns [expr {$block_mean - $top_mean}] \
                           skew_ns [expr {$all_late - $all_early}]] {
    puts [format "%-24s %8.3f" $name $value]
    puts $figures [format "%s %s %.3f" $corner $name $value]
}
close $figures

result [expr {$all_late - $all_early <= $skew_limit}] clock_skew \
    [format "clk register skew %.3f ns over both levels at the %s corner, target %.3f ns" \
        [expr {$all_late - $all_early}] $corner $skew_limit]

puts "clock check at the $corner corner: $misses misses"
if {$misses} { exit 1 }
