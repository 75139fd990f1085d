set level $::env(LEVEL)
set database $::env(DATABASE)
set out $::env(SCAN_DIR)
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
file mkdir $out

# CHAIN TRACE
# Repair can put buffers, inverters and delay cells on a chain, so each step
# follows them from a net to the next scan input, to block pins and to
# output ports, counting the inverters on the way.
proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc chain_ends {start} {
  set ends {}
  set queue [list [list $start 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend ends [list block $iterm $inversions]
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend ends [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && [cell_output $inst] ne "NULL"} {
        lappend queue [list [cell_output $inst] [expr {$inversions + [string match INV* [$master getName]]}]]
      }
    }
  }
  return $ends
}

# The block pin that drives a port through buffers, for chains that pass
# through a hardened partition.
proc port_source {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# CHAINS
# Every scan_in bit is followed to its scan_out. A level's own chains are
# counted here for the bench, those of a partition only pass through.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend bits $bit
  }
}

set failed 0
set chains {}
set chained {}
set chain_flops {}
foreach bit [lsort -integer $bits] {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set inversions 0
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "scan_in\[$bit\] or the QN after flop $length is unconnected"
      break
    }
    set ends [chain_ends $net]
    set flops [lsearch -all -inline -index 0 $ends flop]
    set port [lsearch -exact -inline -index 1 $ends "scan_out\[$bit\]"]
    set pins [lsearch -all -inline -index 0 $ends block]
    if {[llength $flops] == 1 && $port eq ""} {
      lassign [lindex $flops 0] kind inst passed
      if {[dict exists $chained [$inst getName]]} {
        set problem "reaches [$inst getName] twice"
        break
      }
      dict set chained [$inst getName] 1
      dict lappend chain_flops $bit $inst
      incr length
      incr inversions [expr {$passed + 1}]
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && $port ne "" && $length > 0} {
      incr inversions [lindex $port 2]
      lappend chains [list $bit $length [expr {$inversions % 2}]]
      puts "scan: $level chain $bit, $length flops, $inversions inversions"
      break
    } elseif {$length == 0 && [llength $pins] == 1 && [llength $flops] == 0} {
      set pin [lindex $pins 0 1]
      set source [port_source [$block findBTerm "scan_out\[$bit\]"]]
      set partition [[$pin getInst] getName]
      set inner [[$pin getMTerm] getName]
      if {$source eq "NULL" || [$source getInst] ne [$pin getInst] ||
          [string map {scan_in scan_out} $inner] ne [[$source getMTerm] getName]} {
        set problem "enters $partition at $inner, but scan_out\[$bit\] does not come from its matching scan_out"
      } else {
        puts "scan: $level chain $bit, through $partition at $inner, flushed in the partition's own run"
      }
      break
    } else {
      set problem "[llength $flops] scan inputs after flop $length, [expr {$port eq "" ? "no" : "and"}] scan_out\[$bit\]"
    }
  }
  if {$problem ne ""} {
    puts "scan: $level chain $bit, FAIL, $problem"
    set failed 1
  }
}

if {[dict size $chained] != $scan_flops} {
  puts "scan: $level FAIL, [expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops are on no chain"
  set failed 1
}
if {![llength $chains]} {
  puts "scan: $level FAIL, no chain of its own"
  set failed 1
}
if {$failed} {
  exit 1
}

# BENCH PARAMETERS
# Icarus takes a defparam on its command line only as a plain or sized
# number, so the chain table is packed into hex, one field per chain.
set width [llength $bits]
set count [llength $chains]
set packed_bits ""
set packed_lengths ""
set inverted 0
for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
  lassign [lindex $chains $index] bit length parity
  append packed_bits [format %02x $bit]
  append packed_lengths [format %08x $length]
  set inverted [expr {($inverted << 1) | $parity}]
}
set parameters [open $out/bench.parameters w]
puts $parameters [join [list \
  -Pscan_flush_tb.WIDTH=$width \
  -Pscan_flush_tb.CHAINS=$count \
  -Pscan_flush_tb.BITS=[expr {8 * $count}]'h$packed_bits \
  -Pscan_flush_tb.LENGTHS=[expr {32 * $count}]'h$packed_lengths \
  -Pscan_flush_tb.INVERTED=$count'h[format %x $inverted]]]
close $parameters

# MACRO STUBS
# SRAMs and partitions are on no chain of this level, so they become empty
# modules with their pins.
set stubs [open $out/stubs.v w]
set written {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [dict exists $written [$master getName]]} {
    continue
  }
  dict set written [$master getName] 1
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set index ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    set direction [string tolower [$mterm getIoType]]
    if {![dict exists $ports $name]} {
      dict set ports $name [list $direction $index $index]
    } elseif {$index ne ""} {
      lassign [dict get $ports $name] direction low high
      dict set ports $name [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
    }
  }
  puts $stubs "module [$master getName] ([join [dict keys $ports] {, }]);"
  dict for {name port} $ports {
    lassign $port direction low high
    puts $stubs "  $direction [expr {$low eq "" ? "" : "\[$high:$low\] "}]$name;"
  }
  puts $stubs "endmodule\n"
}
close $stubs

# DAMAGE FOR THE SELF-TEST
# A case script may change the netlist after the trace, so that the bench
# runs against lengths and inversions taken from the intact database.
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
}

write_verilog $out/[file rootname [file tail $database]].v
