set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan swap: [$block getName] has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# flops to swap
set plain_flops {}
set latches {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master_name]} {
        lappend plain_flops $inst
    } elseif {[string match sg13g2_dl* $master_name]} {
        lappend latches [$inst getName]
    }
}
if {[llength $latches]} {
    error "scan swap: latches cannot join a chain: [lrange $latches 0 9]"
}

# swap in place
# The kit's scan flops have two pins more than their plain twins, so swapMaster refuses them.
# Each flop is rebuilt under its own name instead, which keeps register names for equivalence.
foreach inst $plain_flops {
    set name [$inst getName]
    set master [[ord::get_db] findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set twin [odb::dbInst_create $block $master "${name}__scan"]
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
}

puts "scan swap: [llength $plain_flops] flops of [$block getName] now scan flops"
