# TOP AFTER THE HANDLER-BASE ECO: THE DISPATCH'S NEW ABSTRACT
# The closed top's routed database before fill is read as it is, and the
# dispatch instance is moved to the abstract that the ECO's views give.
# Outline and pins must be the same; the obstructions may differ, since they
# cover the extent of the block's routed shapes. The ECO's LEF is read from
# a run-time copy named mdu_dispatch_eco.lef, so that its library does not
# clash with the closed one, which is then removed from the database. The
# top's own cells, wires and pins are not touched. The copy sits in a folder
# of its own: KLayout reads every LEF beside the DEF when the finish stage
# writes the GDS, and stopped on the duplicate macro.
set results $::env(RESULTS)
set closed $::env(ECO_TOP_CLOSED)
file mkdir $results/eco_abstract
file delete -force $results/mdu_dispatch_eco.lef
set lef $results/eco_abstract/mdu_dispatch_eco.lef
file copy -force $::env(ECO_DISPATCH_LEF) $lef

read_db $closed
set db [ord::get_db]
set block [ord::get_db_block]
set old_master [$db findMaster mdu_dispatch]
if {$old_master eq "NULL"} {
  error "no mdu_dispatch master in $closed"
}
set old_lib [$old_master getLib]
read_lef -library $lef
set new_lib [$db findLib mdu_dispatch_eco]
if {$new_lib eq "NULL" || [$new_lib findMaster mdu_dispatch] eq "NULL"} {
  error "$lef gave no mdu_dispatch master"
}
set new_master [$new_lib findMaster mdu_dispatch]

# The closed top's database marks the dispatch's clock pin CLOCK where its
# LEF says SIGNAL; each pin of the new abstract takes the use that the
# closed one has in the database.
set uses_carried {}
foreach mterm [$old_master getMTerms] {
  set new_mterm [$new_master findMTerm [$mterm getName]]
  if {$new_mterm ne "NULL" && [$new_mterm getSigType] ne [$mterm getSigType]} {
    $new_mterm setSigType [$mterm getSigType]
    lappend uses_carried "[$mterm getName] [$mterm getSigType]"
  }
}
puts "check: pin uses carried from the closed abstract in the database: [expr {[llength $uses_carried] ? [join $uses_carried {, }] : {none}}]"

# Outline and pins: every pin's name, direction, use and shapes.
proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
  }
  return [lsort -index 0 $pins]
}
proc master_obstructions {master} {
  return [llength [$master getObstructions]]
}
foreach {what old new} [list \
  outline [list [$old_master getWidth] [$old_master getHeight]] [list [$new_master getWidth] [$new_master getHeight]] \
  pins [master_pins $old_master] [master_pins $new_master]] {
  if {$old ne $new} {
    error "the ECO's abstract differs from the closed one in its $what"
  }
}
puts "check: the ECO's abstract has the closed one's outline and [llength [$new_master getMTerms]] pins; obstruction shapes [master_obstructions $old_master] closed, [master_obstructions $new_master] after the ECO"

set moved 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $old_master} {
    set location [$inst getLocation]
    set orient [$inst getOrient]
    if {![$inst swapMaster $new_master]} {
      error "[$inst getName] could not take the ECO's abstract"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      error "[$inst getName] moved when it took the ECO's abstract"
    }
    incr moved
  }
}
if {$moved != 1} {
  error "$moved instances of mdu_dispatch found, one expected"
}
odb::dbLib_destroy $old_lib
puts "check: u_dispatch now uses the ECO's abstract, and the closed abstract's library is removed"
write_db $results/5_swap.odb
