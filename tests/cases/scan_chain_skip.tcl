# Sourced by scripts/scan_flush.tcl after its trace. The last chain loses two
# flops in its middle: it still ends at its scan_out with the same parity,
# so only the flush can tell that it is two stages short.
lassign [lindex $chains end] bit length
set members [dict get $chain_flops $bit]
set middle [expr {$length / 2}]
set ahead [[[lindex $members $middle] findITerm SI] getNet]
set input [[lindex $members [expr {$middle + 2}]] findITerm SI]
$input disconnect
$input connect $ahead
puts "scan: case, chain $bit skips flops $middle and [expr {$middle + 1}] of $length"
