# Signal nets in database order.
proc eco_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# ROUND START
# Fill goes first, so that the legalizer may use its sites. The fillers are
# not put back here: the finish stage does that once routing is done.
proc eco_begin {} {
  global eco_cells eco_fillers
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]
  remove_fillers
  set eco_fillers [expr {$cells - [llength [$block getInsts]]}]
  set eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  puts "eco: recorded [dict size $eco_cells] cells, $eco_fillers fillers removed"
}

# LEGALIZATION
# Cells with their recorded master and place are locked, so that only new and
# resized cells move.
proc eco_legalize {} {
  global eco_cells place_max_displacement
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $eco_cells $name] && [dict get $eco_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $place_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
