source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_route.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# EXTRACTION
# Extraction rewrites every wire and drops the router's patches, so the
# routed database is extracted in a session of its own and only its SPEF is
# read here.
set extraction [format {
  set_thread_count %s
  read_db %s
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file %s
  write_spef %s
} $::env(THREADS) $results/5_route.odb $platform_dir/rcx_patterns.rules $results/5_swap.spef]
file delete $results/5_swap.spef
exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) << $extraction >& $results/logs/5_swap.extract.log
if {![file exists $results/5_swap.spef]} {
  error "the extraction of 5_route.odb wrote no SPEF, see logs/5_swap.extract.log"
}

open_route_stage 5_route
read_route_constraints
foreach corner $route_corners {
  read_spef -corner $corner $results/5_swap.spef
}
set block [ord::get_db_block]

# SLEW AFTER ROUTING
# A few long nets come out of detailed routing just over the slew limit,
# which global routing had met with margin. Their drivers move to the
# faster threshold flavour of the same cell, whose layout differs only in
# its implant, so no wire changes.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# The cells' Liberty limit is 320 ps, and swapped nets are brought 5% under it.
set max_slew_ps 320
set slew_target_ps [expr {$max_slew_ps * 0.95}]
set swapped {}
set worst_before 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match *_R [[$driver getMaster] getName]]} {
    continue
  }
  set slew [worst_load_slew $net]
  if {$slew <= $slew_target_ps} {
    continue
  }
  set worst_before [expr {max($worst_before, $slew)}]
  set master [$driver getMaster]
  set faster [[ord::get_db] findMaster [regsub {_R$} [$master getName] _L]]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
    error "no faster flavour of [$master getName] with the same outline for [$driver getName]"
  }
  $driver swapMaster $faster
  lappend swapped $net
}

set worst_after 0.0
foreach net $swapped {
  set worst_after [expr {max($worst_after, [worst_load_slew $net])}]
}
puts [format "route: %s, %d drivers moved to the L flavour for load slew over %.0f ps, worst %.1f ps before and %.1f ps after" \
  $level [llength $swapped] $slew_target_ps $worst_before $worst_after]
if {$worst_after > $max_slew_ps} {
  error [format "load slew %.1f ps is still over %.0f ps after the swap" $worst_after $max_slew_ps]
}
write_db $results/5_swap.odb
