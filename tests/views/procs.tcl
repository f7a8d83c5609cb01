# ==============================================================================
# procs.tcl  Shared procedures of the view checks
# ==============================================================================

set misses 0

proc result {ok item text} {
    global misses
    puts [string trimright [format "%-5s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]]
    if {!$ok} { incr misses }
}

proc note {item text} {
    puts [string trimright [format "%-5s %-24s %s" note $item $text]]
}

proc finish {} {
    global misses
    exit [expr {$misses ? 1 : 0}]
}

# Lines of a session log that warn or report an error
proc log_warnings {file} {
    set channel [open $file]
    set found [lsearch -all -inline -regexp [split [read $channel] \n] {(?i)^(warning|error)}]
    close $channel
    return $found
}

# Complete Tcl commands of the file, comments left out
proc sdc_commands {file} {
    set channel [open $file]
    set commands {}
    set command ""
    while {[gets $channel line] >= 0} {
        if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
        append command $line \n
        if {[info complete $command]} {
            lappend commands [string trim $command]
            set command ""
        }
    }
    close $channel
    if {$command ne ""} { error "$file ends inside a command" }
    return $commands
}

# Name of a command, which as a string need not be a proper list
proc sdc_name {command} {
    regexp {^\S+} $command name
    return $name
}

# Commands whose name is in names, or with -not, all others
proc sdc_select {commands names {not ""}} {
    lmap command $commands {
        if {([sdc_name $command] in $names) == ($not eq "-not")} continue
        set command
    }
}

# Port, direction and clock of every port delay, in the form that write_sdc gives
proc port_clocks {commands} {
    set found {}
    foreach command [sdc_select $commands {set_input_delay set_output_delay}] {
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $command -> clock]
            || ![regexp {\[get_ports \{(\S+)\}\]\s*$} $command -> port]} {
            error "port delay not understood: $command"
        }
        set direction [expr {[sdc_name $command] eq "set_input_delay" ? "input" : "output"}]
        dict set found $port [list $direction $clock]
    }
    return $found
}

# Every port delay at 0 from its clock's edge at the port, so that a slack
# reads directly as the port's own setup, hold or delay
proc probe_port_delays {ports} {
    dict for {port setting} $ports {
        lassign $setting direction clock
        set_${direction}_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
    }
}

# Worst setup and hold slack of every probed port in ns; "-" where untimed
proc port_slacks {ports} {
    set slacks {}
    dict for {port setting} $ports {
        set side [expr {[lindex $setting 0] eq "input" ? "-from" : "-to"}]
        set row {}
        foreach delay {max min} {
            set worst "-"
            foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1] {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "-" || $slack < $worst} { set worst $slack }
            }
            lappend row $worst
        }
        dict set slacks $port $row
    }
    return $slacks
}

# ==============================================================================
# Hand-off cells
# ==============================================================================
# Clocks of the functional mode, clock pins and port groups of each cell
# that is handed off. CHECK_CELL names the cell, sirtaki_rpn where unset.
set view_cells {
    sirtaki_rpn {
        clocks     {axil_clk clk rd_clk}
        clock_pins {clk s_axil_aclk rd_clk}
        groups {
            resets   {rst_n s_axil_aresetn rd_rst_n}
            samples  {s_axis_smp_*}
            pulse    {pt_*}
            control  {s_axil_* irq}
            results  {m_axis_spec_*}
            scan     {scan_*}
        }
    }
    rpn_fft {
        clocks     {clk}
        clock_pins {clk}
        groups {
            resets   {rst_n}
            read     {rb_rd_* record_done}
            unload   {un_* xs_accept}
            status   {record_taken record_dropped twiddle_ready engine_busy engine_cycles*}
            scan     {scan_*}
        }
    }
}
set view_cell [expr {[info exists ::env(CHECK_CELL)] ? $::env(CHECK_CELL) : "sirtaki_rpn"}]
if {![dict exists $view_cells $view_cell]} {
    result 0 cell "no clocks or port groups for $view_cell"
    finish
}
set view_setting [dict get $view_cells $view_cell]

# A top is timed with its partition's model of the corner, whose path less
# _CORNER.lib is CHECK_BLOCK.
set view_block [expr {[info exists ::env(CHECK_BLOCK)] ? $::env(CHECK_BLOCK) : ""}]
