# ==============================================================================
# fft_eco.tcl  Released routed-database ECO steps, run on rpn_fft
# ==============================================================================
# FLOW_STEP names the released step (flow/eco.tcl or flow/eco_hold.tcl),
# which runs unchanged but for its detailed route. As in the route stage, a
# router call can leave shorts along the east banks' pin edges, so each
# route gets up to two more calls from its own wires. A route still unclean
# is saved for study and stops the step before extraction, which keeps no
# parasitics on shorted nets.

rename detailed_route detailed_route_once

proc detailed_route {args} {
    detailed_route_once {*}$args
    for {set call 2} {$call <= 3 && [detailed_route_num_drvs] > 0} {incr call} {
        puts "route: [detailed_route_num_drvs] violations left, call $call"
        detailed_route_once {*}$args
    }
    set left [detailed_route_num_drvs]
    puts "route: $left violations left"
    if {$left > 0} {
        write_db $::out/6_route_unclean.odb
        write_def $::out/6_route_unclean.def
        error "detailed route left $left violations"
    }
}

source $::env(FLOW_STEP)
