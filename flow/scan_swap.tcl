# ==============================================================================
# scan_swap.tcl  Mux-D scan flops in place of the plain flops
# ==============================================================================
# The swap is an edit of the database: each flop is rebuilt as its scan twin
# under the same name, with the scan enable joined and the scan input left
# for stitching after the first placement. A flop keeps its placement
# region. The swap runs before the grid exists, since the router's own scan
# replacement fails on this kit once it does.

source flow/setup.tcl
read_db $::env(FLOW_OUT)/1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {sg13g2_dfrbp_1  sg13g2_sdfrbp_1  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
               sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# The scan enable port may be unread in the RTL
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
    if {$group ne "NULL"} { $group addInst $scan }
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

write_db $::env(FLOW_OUT)/2_scan.odb
