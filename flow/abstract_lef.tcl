source $::env(FLOW_DIR)/kit.tcl
set level $::env(LEVEL)
set output $::env(VIEWS)/$level/$level.lef
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/4_place.odb
set block [ord::get_db_block]

# SUPPLY PINS
# The top joins each partition's grid at its M6 straps, so both supplies
# must be block pins on M6 before the abstract is written.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "$level has no $net pin"
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {"M6" ni $layers} {
    error "$level has no $net pin on M6"
  }
}

# ABSTRACT
# Every layer that the partition uses is blocked over its whole outline,
# which leaves the top only M7 above it.
file mkdir [file dirname $output]
write_abstract_lef -bloat_occupied_layers $output

set channel [open $output]
set text [read $channel]
close $channel
if {![regexp {PIN VDD.*?LAYER M6 ;.*?END VDD} $text] || ![regexp {PIN VSS.*?LAYER M6 ;.*?END VSS} $text]} {
  error "the abstract of $level lost its M6 supply pins"
}
set obstruction [lindex [regexp -inline {\n  OBS\n(.*?)\n  END} $text] 1]
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {![regexp "LAYER $layer ;" $obstruction]} {
    error "the abstract of $level leaves $layer open over the block"
  }
}
set pins [llength [regexp -all -inline {\n  PIN } $text]]
puts "views: $level abstract with $pins pins, M1 to M6 blocked, supplies on M6"
