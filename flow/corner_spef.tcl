# ==============================================================================
# corner_spef.tcl  Extracted wires at each timing corner
# ==============================================================================
# The platform has one set of extraction rules, at nominal capacitance. A
# corner's wires are that extraction with the corner's capacitance: 1.12
# times nominal at the slow corner (maximum RC), nominal at the typical one
# and 0.88 times at the fast one (minimum RC), with nominal resistance at
# all three. These are the corners that sign-off times, whose own SPEF files
# carry the same scales. The scale is written as the SPEF header's
# capacitance unit, so every value in the three files is the extraction's
# own and the files differ in that one line.
#
# write_corner_spefs BASE  writes BASE.spef (nominal, as extracted) and
#                          BASE_slow.spef, BASE_typ.spef, BASE_fast.spef
# read_corner_spefs BASE   reads BASE_CORNER.spef for each loaded corner
# corner_spef_scale FILE   the capacitance scale of FILE's header

set corner_cap_scale {slow 1.12 typ 1 fast 0.88}

proc corner_spef_scale {file} {
    set in [open $file r]
    for {set line 0} {$line < 40 && [gets $in text] >= 0} {incr line} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $text -> scale]} {
            close $in
            return $scale
        }
    }
    close $in
    error "corner parasitics: $file has no *C_UNIT line in picofarads in its header"
}

proc write_corner_spefs {base} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $base.spef
    set in [open $base.spef r]
    set text [read $in]
    close $in
    set unit {^\*C_UNIT 1 PF$}
    if {[regexp -all -lineanchor $unit $text] != 1} {
        error "corner parasitics: $base.spef does not hold one '*C_UNIT 1 PF' line"
    }
    dict for {corner scale} $::corner_cap_scale {
        regsub -lineanchor $unit $text "*C_UNIT $scale PF" scaled
        set file ${base}_$corner.spef
        set output [open $file.new w]
        puts -nonewline $output $scaled
        close $output
        file rename -force $file.new $file
        if {[corner_spef_scale $file] != $scale} {
            error "corner parasitics: $file reads [corner_spef_scale $file], not $scale"
        }
        puts "corner parasitics: wrote $file, capacitance $scale times the extraction"
    }
}

proc read_corner_spefs {base {path ""}} {
    foreach corner $::corners {
        set file ${base}_$corner.spef
        if {![file exists $file]} { error "corner parasitics: $file is missing" }
        set options [expr {$path eq "" ? {} : [list -path $path]}]
        read_spef -corner $corner {*}$options $file
    }
}
