# ROUTER PASSES
# A violation against a held net can't be mended, and the bank's round went
# on for 40 passes between 9 and 19 of them. The router stops after 20
# passes, and the stage sends the nets of what is left to the release file.
set eco_route_end_iteration 20

# NET STATE
# Names of the signal nets with a load and no wire.
proc eco_unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_net_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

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
# not put back here: the caller does that once routing is done, as the finish
# stage does.
proc eco_begin {} {
  global eco_cells eco_pins eco_wires eco_fillers
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]
  remove_fillers
  set eco_fillers [expr {$cells - [llength [$block getInsts]]}]

  set eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set eco_pins [dict create]
  set eco_wires [dict create]
  foreach net [eco_signal_nets] {
    dict set eco_pins [$net getName] [eco_net_pins $net]
    dict set eco_wires [$net getName] [eco_net_wire $net]
  }

  puts "eco: recorded [dict size $eco_cells] cells and [dict size $eco_wires] nets, $eco_fillers fillers removed"
}

# LEGALIZATION
# Cells with their recorded master and place are locked, so that only new and
# resized cells move, and the wires of the rest stay valid.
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

# HELD NETS
# The detailed router rips up every net in its first pass, wired or not, and
# routes it again from its guide: on a routed block that is a full route, with
# the old wires in the way. Nets that keep their wires are therefore turned
# into special nets for the run, their wire detached and its shapes copied
# into special wires, which the router only avoids. Their guides are kept
# aside too, since the router stops on the guides of a special net (DRT-0218).
proc eco_hold_nets {nets} {
  global eco_held
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }

    # The router's patches are rectangles in the wire, which the path
    # iterator skips, and the decoder gives their point but not their
    # offsets. The offsets are read from the wire's data (opcode 14, three
    # operands after it), in the decoder's order.
    set patches {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      if {([$wire getOpcode $i] & 0x1f) == 14} {
        lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$i + $offset}]}]
      }
    }
    if {[llength $patches]} {
      $decoder begin $wire
      set patch 0
      for {set i 0} {$i < $length} {incr i} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
          break
        }
        if {$opcode == $odb::dbWireDecoder_RECT} {
          lassign [$decoder getPoint] x y
          lassign [lindex $patches $patch] x1 y1 x2 y2
          incr patch
          odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
        }
      }
      if {$patch != [llength $patches]} {
        error "[$net getName]: [llength $patches] patches in the wire, $patch decoded"
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set eco_held $net [list $wire $special $guides]
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $path_iterator
}

# Released nets get back their guides, and their wires unless dropped.
proc eco_release_nets {nets drop} {
  global eco_held
  foreach net $nets {
    lassign [dict get $eco_held $net] wire special guides
    dict unset eco_held $net
    odb::dbSWire_destroy $special
    $net clearSpecial
    if {$drop} {
      odb::dbWire_destroy $wire
    } else {
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $connected
    }
  }
}

# ROUTE OF THE CHANGED NETS
# Global routing from the database's guides with -start_incremental took
# over ten minutes of maze routing on the dispatch, and rerouted clock nets
# without their rule. Here global routing sees only the changed nets, all
# others being held; it can't see the held wires, though. Kept nets, whose
# pins are where they were, are released after it without their wires and
# go to the detailed router on their old guides.
proc eco_route_nets {changed kept report} {
  global eco_held eco_route_log eco_route_end_iteration top_routing_layer clock_bottom_layer routing_adjustment
  set eco_route_log {}
  set routed [dict create]
  foreach net $changed {
    dict set routed $net 1
  }
  set held {}
  foreach net [eco_signal_nets] {
    if {![dict exists $routed $net] && [$net getWire] ne "NULL"} {
      lappend held $net
    }
  }
  set eco_held [dict create]
  eco_hold_nets $held
  puts "eco: [llength $changed] nets to route, [llength $kept] on their old guides, [expr {[llength $held] - [llength $kept]}] held"

  set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
  foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # The access points in the database go first. Loaded, they are left to
  # the held nets' pins, and the router then crashes on writing them back
  # (dbITerm::setAccessPoint). Its own pin access covers the routed nets.
  foreach point [[ord::get_db_block] getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  file delete $report
  utl::teeStringBegin
  set failed [catch {
    if {[llength $changed]} {
      global_route -allow_congestion -verbose
    }
    eco_release_nets $kept 1
    detailed_route \
      -output_drc $report \
      -droute_end_iter $eco_route_end_iteration \
      -verbose 1
  } message]
  set eco_route_log [utl::teeStringEnd]
  eco_release_nets [dict keys $eco_held] 0
  if {$failed} {
    error $message
  }
}

# Nets named in the router's messages about pins without access.
proc eco_access_nets {log} {
  set block [ord::get_db_block]
  set names {}
  foreach line [split $log \n] {
    if {![regexp {DRT-1231} $line]} {
      continue
    }
    if {[regexp {net (\S+)} $line -> name]} {
      lappend names $name
    }
    foreach {-> inst pin} [regexp -all -inline {(\S+)/([^\s/.]+)} $line] {
      set instance [$block findInst $inst]
      if {$instance ne "NULL"} {
        set iterm [$instance findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# NEIGHBOURS
# A held wire over a new or changed cell may take the only way into its pins,
# and the router can't move it: one such M2 short on the dispatch outlived all
# 64 passes. Nets with M1 to M3 shapes within two sites of such a cell are
# therefore routed again as well.
proc eco_neighbour_nets {exclude} {
  global eco_cells site_width
  set block [ord::get_db_block]
  set margin [expr {round(2 * $site_width * [$block getDbUnitsPerMicron])}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set boxes [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name] && [dict get $eco_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
    for {set row [expr {[$box yMin] / $row_height}]} {$row <= ([$box yMax] - 1) / $row_height} {incr row} {
      dict lappend boxes $row $area
    }
  }

  set skip [dict create]
  foreach net $exclude {
    dict set skip $net 1
  }
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set neighbours {}
  foreach net [eco_signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $skip $net]} {
      continue
    }
    set near 0
    $path_iterator begin $wire
    while {!$near && [$path_iterator getNextPath $path]} {
      while {!$near && [$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [expr {$via eq "NULL" ? [[$shape getVia] getBottomLayer] : [$via getBottomLayer]}]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getName] ni {M1 M2 M3}} {
          continue
        }
        set box [$shape getBox]
        for {set row [expr {[$box yMin] / $row_height}]} {!$near && $row <= [$box yMax] / $row_height} {incr row} {
          if {![dict exists $boxes $row]} {
            continue
          }
          foreach area [dict get $boxes $row] {
            lassign $area x1 y1 x2 y2
            if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
              set near 1
              break
            }
          }
        }
      }
    }
    if {$near} {
      lappend neighbours $net
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $path_iterator
  return $neighbours
}

# ROUND END
# Wires go from every net whose pins changed or moved, from new nets, from
# the neighbours above and from the nets named in the release file. Returns
# the counts of the round: cells added, removed and moved, nets routed, nets
# rerouted (any net whose wire now differs from the recorded one) and the
# router's violations.
proc eco_finish_routing {report release} {
  global eco_cells eco_pins eco_wires eco_route_log
  set block [ord::get_db_block]

  set changed {}
  foreach net [eco_signal_nets] {
    set name [$net getName]
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne [eco_net_pins $net]} {
      lappend changed $net
    } elseif {[$net getWire] eq "NULL" && $terms > 1} {
      lappend changed $net
    }
  }
  set neighbours {}
  if {[llength $changed]} {
    set neighbours [eco_neighbour_nets $changed]
  }
  set released {}
  if {[file exists $release]} {
    set channel [open $release]
    foreach name [read $channel] {
      set net [$block findNet $name]
      if {$net ne "NULL" && $net ni $changed && $net ni $neighbours} {
        lappend released $net
      }
    }
    close $channel
  }
  puts "eco: [llength $changed] nets changed, [llength $neighbours] neighbours and [llength $released] nets from [file tail $release] routed again"

  set routed {}
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend routed $net
    }
  }
  set kept [concat $neighbours $released]

  # DRT-1231
  # Pins of untouched nets may lose their access points to a new neighbour.
  # A second detailed_route in the same session reuses the first one's nets
  # and stops on their guides (DRT-0218), so the nets go to the release file
  # and the run fails; the next run of the stage routes them again.
  if {[llength $routed] + [llength $kept] && [catch {eco_route_nets $routed $kept $report} message]} {
    set access [eco_access_nets $eco_route_log]
    if {[llength $access]} {
      set channel [open $release a]
      puts $channel $access
      close $channel
      error "pins without access on [llength $access] nets, written to $release for the next run: [lrange $access 0 9]"
    }
    error $message $::errorInfo
  }

  # COUNTS
  set added 0
  set moved 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $eco_cells $name]} {
      incr added
    } elseif {[lrange [dict get $eco_cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $eco_cells] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  set rerouted 0
  foreach net [eco_signal_nets] {
    set name [$net getName]
    if {![dict exists $eco_wires $name] || [dict get $eco_wires $name] ne [eco_net_wire $net]} {
      incr rerouted
    }
  }
  set violations 0
  if {[file exists $report]} {
    set channel [open $report]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "eco: $added cells added, $removed removed, $moved moved, [expr {[llength $routed] + [llength $kept]}] nets routed, $rerouted rerouted, $violations router violations"
  return [dict create cells_added $added cells_removed $removed cells_moved $moved \
    nets_routed [expr {[llength $routed] + [llength $kept]}] nets_rerouted $rerouted router_violations $violations]
}
