# =============================================================================
# break_chain.tcl : netlist copy with one scan input moved
# =============================================================================

lassign $argv netlist chain output

set file [open $netlist r]
set text [read $file]
close $file

set port ".SI(scan_in\[$chain\])"
set first_end [string first $port $text]
if {$first_end < 0} {
    puts stderr "break_chain: no flop takes $port"
    exit 1
}
set first_start [string last ";" $text $first_end]
set first_flop [string range $text $first_start $first_end]
if {![regexp {\.QN\(([^()]+)\)} $first_flop -> first_qn]} {
    puts stderr "break_chain: first flop of chain $chain has no QN net"
    exit 1
}

# The second flop takes its SI from scan_in, so the chain skips the first
set link ".SI($first_qn)"
set second [string first $link $text]
if {$second < 0} {
    puts stderr "break_chain: no flop follows $first_qn"
    exit 1
}
set text [string replace $text $second [expr {$second + [string length $link] - 1}] $port]

set file [open $output w]
puts -nonewline $file $text
close $file
puts "break_chain: chain $chain, SI $first_qn moved to scan_in\[$chain\]"
