# ==============================================================================
# b4_block_parasitics.tcl  Partition netlist and placement estimate from DEF
# ==============================================================================

foreach file [list $::env(FLOW_BLOCK_DEF) $::env(FLOW_BLOCK_SDC)] {
    if {![file exists $file]} {
        puts stderr "block parasitics: $file is missing"
        exit 1
    }
}

source flow/setup.tcl
read_def $::env(FLOW_BLOCK_DEF)
read_sdc $::env(FLOW_BLOCK_SDC)

set out $::env(FLOW_OUT)

# One SPEF a corner, from the same estimate as the partition's own stage
estimate_parasitics -placement -spef_file $out/rpn_fft.spef
write_verilog $out/rpn_fft.v
