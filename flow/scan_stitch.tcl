set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN PORTS
# A level's own chains use the scan_in bits that drive nothing yet and the
# scan_out bits that the RTL ties low, through a buffer where one tie cell
# serves several ports. At the top, the other bits belong to the partitions.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc free_output {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set type [[$driver getMaster] getName]
    if {[string match TIE* $type]} {
      return 1
    }
    if {![string match BUF* $type]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    dict set scan_inputs $bit $bterm
  }
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit] && [free_output $bterm]} {
    dict set scan_outputs $bit $bterm
  }
}
if {[lsort [dict keys $scan_inputs]] ne [lsort [dict keys $scan_outputs]] || [dict size $scan_inputs] != $scan_chains} {
  error "$level needs $scan_chains free scan_in and scan_out bits of the same numbers for its chains"
}

# PIN SIDE
# Chains split the flops along the edge that holds the scan pins. Each chain
# sweeps in bands across that edge: out along every other band and back on
# the ones between, so it starts at its scan_in pin and ends at scan_out.
set die [$block getDieArea]
set pin_box [[lindex [[lindex [dict values $scan_inputs] 0] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set vertical_edge [expr {min($pin_x - [$die xMin], [$die xMax] - $pin_x) < min($pin_y - [$die yMin], [$die yMax] - $pin_y)}]
set edge_coordinate [expr {$vertical_edge ? $pin_x : $pin_y}]

# SCAN FLOPS
# Each flop is listed with its position along the pin edge and its depth
# from that edge.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$vertical_edge} {
    lappend flops [list $inst $y [expr {abs($x - $edge_coordinate)}]]
  } else {
    lappend flops [list $inst $x [expr {abs($y - $edge_coordinate)}]]
  }
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]

# CHAIN ORDER
# Chains are numbered in the order of their scan_in pins along the edge.
set chain_pins {}
dict for {bit bterm} $scan_inputs {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend chain_pins [list $bit [expr {$vertical_edge ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
}
set chain_pins [lsort -real -index 1 $chain_pins]

set first 0
set index 0
foreach entry $chain_pins {
  lassign $entry bit pin_along
  set size [expr {$count / $scan_chains + ($index < $count % $scan_chains ? 1 : 0)}]
  set members [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
  incr index

  # An even number of bands, counted from the end nearer the pins.
  set low [lindex $members 0 1]
  set high [lindex $members end 1]
  set pins_low [expr {abs($pin_along - $low) <= abs($pin_along - $high)}]
  set bands [expr {2 * max(1, int(ceil(($high - $low) / (2.0 * $scan_stripe_um * $dbu))))}]
  set width [expr {max(1.0, ($high - $low) / double($bands))}]
  set members_of {}
  foreach flop $members {
    set offset [expr {$pins_low ? [lindex $flop 1] - $low : $high - [lindex $flop 1]}]
    dict lappend members_of [expr {min($bands - 1, int($offset / $width))}] $flop
  }
  set visits {}
  for {set band 0} {$band < $bands} {incr band 2} {
    lappend visits $band
  }
  for {set band [expr {$bands - 1}]} {$band > 0} {incr band -2} {
    lappend visits $band
  }
  set order {}
  set away 1
  foreach band $visits {
    if {[dict exists $members_of $band]} {
      set sorted [lsort -real -index 2 [dict get $members_of $band]]
      if {!$away} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}$sorted
    }
    set away [expr {!$away}]
  }

  # STITCH
  # SDFH has QN only, so every stage inverts the shifted data.
  set previous [[dict get $scan_inputs $bit] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$bit"]
    [dict get $scan_inputs $bit] connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The last flop now drives scan_out in place of the RTL's tie, and the tie
  # and any buffer left without a load are removed.
  set port [dict get $scan_outputs $bit]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [driver_of $old_net]
    set input [expr {[string match BUF* [[$driver getMaster] getName]] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input
  }
  puts "stitch: chain $bit, scan_in\[$bit\] to scan_out\[$bit\], $size flops"
}
