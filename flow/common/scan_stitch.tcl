set block [ord::get_db_block]
set ::scan_dbu [$block getDefUnits]
set ::scan_die [$block getDieArea]
set ::scan_buffer [[ord::get_db] findMaster sg13g2_buf_2]

# defaults for a level with one clock and its scan ports on one edge
if {![info exists ::scan_block_chains]} {
    set ::scan_block_chains {}
}
if {![info exists ::scan_chain_file]} {
    set ::scan_chain_file $::env(STAGE_OUTPUT)_chains.txt
}
if {![info exists ::scan_edge]} {
    set first_port [$block findBTerm {scan_in[0]}]
    if {$first_port eq "NULL" || ![llength [$first_port getBPins]] \
            || ![llength [[lindex [$first_port getBPins] 0] getBoxes]]} {
        error "scan stitch: set scan_edge, or place scan_in\[0\] first"
    }
    set pin_box [lindex [[lindex [$first_port getBPins] 0] getBoxes] 0]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distances [list \
        south [expr {$y - [$::scan_die yMin]}] north [expr {[$::scan_die yMax] - $y}] \
        west [expr {$x - [$::scan_die xMin]}] east [expr {[$::scan_die xMax] - $x}]]
    set ::scan_edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

proc scan_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

proc scan_port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

# Removes a tie cell, buffer or inverter whose outputs no longer drive anything, then its own drivers.
proc scan_remove_dead {inst} {
    if {![regexp {^sg13g2_(tielo|tiehi|buf_|inv_)} [[$inst getMaster] getName]]} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        lappend inputs $net
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                scan_remove_dead [$iterm getInst]
            }
        }
    }
}

# Drives a scan output port from the net through a new buffer, after removing the port's old driver.
proc scan_drive_port {port_name from_net place} {
    set port_net [scan_port_net $port_name]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            $iterm disconnect
            scan_remove_dead $old
        }
    }
    set name "[string map {[ _ ] {}} $port_name]_buffer"
    set buffer [odb::dbInst_create [ord::get_db_block] $::scan_buffer $name]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm X] connect $port_net
}

proc scan_connect_input {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        foreach driver [$old getITerms] {
            if {[$driver isOutputSignal]} {
                scan_remove_dead [$driver getInst]
            }
        }
    }
    $iterm connect $net
}

# clock port behind a register, through buffers, inverters and clock gates
proc scan_clock_port {net} {
    upvar #0 scan_clock_of_net scan_clock_of_net
    set start [$net getName]
    if {[info exists scan_clock_of_net($start)]} {
        return $scan_clock_of_net($start)
    }
    set found ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set found [[lindex $ports 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    set scan_clock_of_net($start) $found
    return $found
}

# scan flops by clock domain
array unset ::scan_clock_of_net
set flops_of_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set clock ""
    if {$clock_net ne "NULL"} {
        set clock [scan_clock_port $clock_net]
    }
    dict lappend flops_of_clock $clock $inst
}

if {![info exists ::scan_chains]} {
    if {[dict size $flops_of_clock] != 1} {
        error "scan stitch: set scan_chains for the clocks [dict keys $flops_of_clock]"
    }
    set chains {}
    while {[$block findBTerm "scan_in\[[llength $chains]\]"] ne "NULL"} {
        lappend chains [llength $chains]
    }
    set ::scan_chains [list [lindex [dict keys $flops_of_clock] 0] $chains]
}

# synchronizer pairs
# A chain never ends on a synchronizer's first stage, and nothing but the second stage may read
# it, so each first stage is stitched straight into its own second stage.
set second_stage [dict create]
foreach {clock flops} $flops_of_clock {
    foreach inst $flops {
        if {![string match *stage1* [$inst getName]]} continue
        set q_net [[$inst findITerm Q] getNet]
        if {$q_net eq "NULL"} continue
        foreach load [$q_net getITerms] {
            set next [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$next getMaster] getName]]} {
                dict set second_stage [$inst getName] $next
            }
        }
    }
}
set paired [dict values $second_stage]
foreach clock [dict keys $flops_of_clock] {
    if {![dict exists $::scan_chains $clock]} {
        error "scan stitch: [llength [dict get $flops_of_clock $clock]] flops are clocked by '$clock', which has no chains"
    }
}

# Each flop is seen at depth (distance from the scan edge) and lateral (position along it).
proc scan_place {inst} {
    set dbu $::scan_dbu
    set die $::scan_die
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    switch $::scan_edge {
        south { list [expr {$y - [$die yMin] / double($dbu)}] $x }
        north { list [expr {[$die yMax] / double($dbu) - $y}] $x }
        west  { list [expr {$x - [$die xMin] / double($dbu)}] $y }
        east  { list [expr {[$die xMax] / double($dbu) - $x}] $y }
    }
}

# chain order by location
# The flops of a clock are cut into as many bands across the scan edge as the clock has chains.
# Each band is walked in lanes, out from the edge and back in turn, so that a chain starts and
# ends near its ports. A lane is about sqrt(3 / density) wide, which balances the runs along the
# lanes against the zigzag across them.
set chain_file [open $::scan_chain_file w]
foreach {clock chains} $::scan_chains {
    set units {}
    foreach inst [dict get $flops_of_clock $clock] {
        if {$inst in $paired} continue
        set members [list $inst]
        if {[dict exists $second_stage [$inst getName]]} {
            lappend members [dict get $second_stage [$inst getName]]
        }
        lappend units [list {*}[scan_place $inst] $members]
    }
    set units [lsort -real -index 1 $units]
    set flop_count [llength [dict get $flops_of_clock $clock]]
    set chain_count [llength $chains]
    set band_start 0
    set taken 0
    for {set band 0} {$band < $chain_count} {incr band} {
        set goal [expr {round(double($flop_count) * ($band + 1) / $chain_count)}]
        set band_end $band_start
        while {$band_end < [llength $units] && $taken < $goal} {
            incr taken [llength [lindex $units $band_end 2]]
            incr band_end
        }
        set band_units [lrange $units $band_start [expr {$band_end - 1}]]
        set band_start $band_end

        set span [expr {[llength $band_units] ? [lindex $band_units end 1] - [lindex $band_units 0 1] : 0.0}]
        set depths [lsort -real [lmap unit $band_units {lindex $unit 0}]]
        set depth [expr {[llength $depths] ? [lindex $depths end] - [lindex $depths 0] : 0.0}]
        set lane_width [expr {sqrt(3.0 * max($span * $depth, 1.0) / max([llength $band_units], 1))}]
        set lanes [expr {2 * max(1, round($span / (2 * $lane_width)))}]
        set order {}
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set first [expr {[llength $band_units] * $lane / $lanes}]
            set last [expr {[llength $band_units] * ($lane + 1) / $lanes - 1}]
            set lane_units [lsort -real -index 0 [lrange $band_units $first $last]]
            if {$lane % 2} {
                set lane_units [lreverse $lane_units]
            }
            foreach unit $lane_units {
                lappend order {*}[lindex $unit 2]
            }
        }

        set chain [lindex $chains $band]
        if {![llength $order]} {
            error "scan stitch: chain $chain of $clock has no flops"
        }
        set previous [scan_port_net "scan_in\[$chain\]"]
        set position 0
        foreach inst $order {
            scan_connect_input [$inst findITerm SCD] $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [scan_net "scan_chain_${chain}_$position"]
                $q connect $previous
            }
            puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]]"
            incr position
        }
        scan_drive_port "scan_out\[$chain\]" $previous [[lindex $order end] getLocation]
        puts "scan stitch: chain $chain ($clock) holds $position flops"
        if {$position > 1100} {
            puts "scan stitch: warning: chain $chain holds more than about 1,000 flops"
        }
    }
}

# chains of hardened blocks go straight to the block's own ports
foreach {chain instance block_chain} $::scan_block_chains {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "scan stitch: no instance $instance"
    }
    scan_connect_input [$inst findITerm "scan_in\[$block_chain\]"] [scan_port_net "scan_in\[$chain\]"]
    set out [$inst findITerm "scan_out\[$block_chain\]"]
    set out_net [$out getNet]
    if {$out_net ne "NULL" && [llength [$out_net getBTerms]]} {
        $out disconnect
        set out_net "NULL"
    }
    if {$out_net eq "NULL"} {
        set out_net [scan_net "scan_chain_$chain"]
        $out connect $out_net
    }
    set pin [$out getBBox]
    scan_drive_port "scan_out\[$chain\]" $out_net [list [$pin xMin] [$pin yMin]]
    puts $chain_file "$chain 0 $instance scan_in\[$block_chain\]"
}
close $chain_file
