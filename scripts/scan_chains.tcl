#!/usr/bin/env tclsh

set usage "usage: scan_chains.tcl CHAINS CHAIN_FILE LENGTH_FILE \[BLOCK_CHAIN_FILE\]"

proc fail {text} {
    puts "scan chains: FAIL, $text"
    exit 1
}

if {[llength $argv] ni {3 4}} {
    puts stderr $usage
    exit 1
}
lassign $argv chain_count chain_file length_file block_chain_file
if {![string is integer -strict $chain_count] || $chain_count < 1} {
    fail "chain count '$chain_count' is not a positive number"
}

# chain file
# A chain that enters a hardened block is one line, "chain 0 instance scan_in[k]", and takes the
# length of the block's own chain k.
proc read_chains {file_name} {
    if {![file readable $file_name]} {
        fail "cannot read $file_name"
    }
    set positions [dict create]
    set ports [dict create]
    set stream [open $file_name]
    set line_number 0
    while {[gets $stream line] >= 0} {
        incr line_number
        if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
            dict lappend positions $chain $position
        } elseif {[regexp {^(\d+) 0 (\S+) scan_in\[(\d+)\]$} $line -> chain instance block_chain]} {
            dict set ports $chain [list $instance $block_chain]
        } else {
            close $stream
            fail "line $line_number of $file_name is unreadable: '$line'"
        }
    }
    close $stream
    if {$line_number == 0} {
        fail "$file_name is empty"
    }
    return [list $positions $ports]
}

proc own_length {file_name positions chain} {
    set sorted [lsort -integer [dict get $positions $chain]]
    set length [llength $sorted]
    if {[lindex $sorted 0] != 0 || [lindex $sorted end] != $length - 1 \
            || [llength [lsort -unique -integer $sorted]] != $length} {
        fail "chain $chain of $file_name does not run from position 0 to [expr {$length - 1}] without gaps"
    }
    return $length
}

lassign [read_chains $chain_file] positions ports
set block_positions {}
if {[dict size $ports]} {
    if {$block_chain_file eq ""} {
        fail "[dict size $ports] chains enter hardened blocks, but no block chain file is given"
    }
    lassign [read_chains $block_chain_file] block_positions block_ports
    if {[dict size $block_ports]} {
        fail "$block_chain_file itself holds chains of hardened blocks"
    }
}

# lengths
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set own [dict exists $positions $chain]
    set block [dict exists $ports $chain]
    if {$own && $block} {
        fail "chain $chain holds flops of its own and a hardened block's chain"
    } elseif {$own} {
        lappend lengths [own_length $chain_file $positions $chain]
    } elseif {$block} {
        lassign [dict get $ports $chain] instance block_chain
        if {![dict exists $block_positions $block_chain]} {
            fail "chain $chain enters chain $block_chain of $instance, which $block_chain_file lacks"
        }
        lappend lengths [own_length $block_chain_file $block_positions $block_chain]
    } else {
        fail "chain $chain is missing from $chain_file"
    }
}
foreach chain [concat [dict keys $positions] [dict keys $ports]] {
    if {$chain >= $chain_count} {
        fail "$chain_file holds chain $chain, beyond the $chain_count chains of the level"
    }
}

set stream [open $length_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $stream "$chain [lindex $lengths $chain]"
}
close $stream
set sorted [lsort -integer $lengths]
puts "scan chains: $chain_count chains of [tcl::mathop::+ {*}$lengths] flops, [lindex $sorted 0] to [lindex $sorted end] long"
