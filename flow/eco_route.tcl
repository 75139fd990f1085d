# NET STATE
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
# The fillers go first, so that the legalizer may use their sites, and the
# caller puts them back once routing is done. Global routing then loads the
# closed block's guides and starts its incremental mode, in which it marks
# every net that an edit or a move touches.
proc eco_begin {} {
  global eco_cells eco_pins eco_wires eco_fillers top_routing_layer clock_bottom_layer routing_adjustment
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

  set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
  foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {![grt::have_routes]} {
    error "the database holds no global routes"
  }
  global_route -start_incremental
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

# Nets named in the router's messages about pins without an access point.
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

# ROUND END
# Wires go from every net whose pins changed or moved and from every new net.
# Incremental global routing gives those nets new guides. The others keep
# their wires and guides as ordinary routed nets, which the detailed router
# may move where a violation needs it. Blockages (layer and box each) bound the new wires and are removed
# after routing. The database before detailed routing is written to before,
# and the routed one to after, with its antenna report beside it. Returns
# the counts of the round.
proc eco_finish_routing {before after blockages} {
  global eco_cells eco_pins eco_wires droute_end_iteration top_routing_layer clock_bottom_layer
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set report [file rootname $after].drc.rpt

  set new {}
  set changed {}
  foreach net [eco_signal_nets] {
    set name [$net getName]
    if {![dict exists $eco_pins $name]} {
      lappend new $net
    } elseif {[dict get $eco_pins $name] ne [eco_net_pins $net] || [$net getWire] eq "NULL"} {
      lappend changed $net
    }
  }
  foreach net [concat $new $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach blockage $blockages {
    odb::dbObstruction_create $block [$tech findLayer [lindex $blockage 0]] {*}[lrange $blockage 1 end]
  }
  global_route -end_incremental -congestion_report_file [file rootname $after].congestion.rpt
  set unguided [lmap net [concat $new $changed] {
    expr {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 ? [continue] : [$net getName]}
  }]
  if {[llength $unguided]} {
    error "[llength $unguided] nets to route have no guides: [lrange $unguided 0 9]"
  }

  set kept [expr {[llength [eco_signal_nets]] - [llength $new] - [llength $changed]}]
  puts "eco: [llength $new] new nets and [llength $changed] with changed pins to route, $kept nets kept, [llength $blockages] routing blockages"

  # DETAILED ROUTE
  # The router runs in a session of its own, since DRT-1231 (a pin without
  # an access point) ends the process. A new cell may take the only access
  # to a pin of an untouched net: the wires of the nets named go too, and
  # the router runs again.
  # A session fed on its input goes on after an error, so the script runs
  # as one command and leaves with a failure on any error.
  set routing [format {
    if {[catch {
      set_thread_count %s
      read_db %s
      set block [ord::get_db_block]
      set_routing_layers -signal M2-%s -clock %s-%s
      detailed_route -output_drc %s -droute_end_iter %s -verbose 1
      set blockages {%s}
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set index [lsearch -exact $blockages [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        if {$index >= 0} {
          odb::dbObstruction_destroy $obstruction
          set blockages [lreplace $blockages $index $index]
        }
      }
      if {[llength $blockages]} {
        error "routing blockages not found: $blockages"
      }
      puts "antenna: [check_antennas -report_file %s]"
      write_db %s
    } message]} {
      puts "routing session failed: $message"
      exit 1
    }
  } $::env(THREADS) $before $top_routing_layer $clock_bottom_layer $top_routing_layer $report $droute_end_iteration \
    $blockages [file rootname $after].antenna.rpt $after]
  set log [file rootname $after].log
  set access {}
  for {set round 1} {1} {incr round} {
    write_db $before
    file delete $after $report
    if {![catch {exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) << $routing >& $log}] && [file exists $after]} {
      break
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set more [lmap name [eco_access_nets $text] {
      set net [$block findNet $name]
      expr {$net eq "NULL" || [$net getWire] eq "NULL" ? [continue] : $net}
    }]
    if {![llength $more] || $round == 5} {
      error "detailed routing failed in round $round, see $log"
    }
    puts "eco: round $round, pins without access on [llength $more] untouched nets, their wires removed: [lmap net $more {$net getName}]"
    foreach net $more {
      odb::dbWire_destroy [$net getWire]
    }
    lappend access {*}$more
  }
  set channel [open $log]
  regexp -line {^antenna: (\d+)$} [read $channel] -> antenna_nets
  close $channel

  # COUNTS
  # Read on the routed database, beside the session's own.
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $after
  set routed_block [[$routed_db getChip] getBlock]
  set added 0
  set moved 0
  set present [dict create]
  foreach inst [$routed_block getInsts] {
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
  set routed [dict create]
  foreach net [concat $new $changed $access] {
    dict set routed [$net getName] 1
  }
  set moved_nets {}
  foreach net [$routed_block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $routed $name] && [dict get $eco_wires $name] ne [eco_net_wire $net]} {
      lappend moved_nets $name
    }
  }
  odb::dbDatabase_destroy $routed_db
  set violations 0
  if {[file exists $report]} {
    set channel [open $report]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "eco: $added cells added, $removed removed, $moved moved; [llength $new] new nets, [llength $changed] with changed pins, [llength $access] without pin access and [llength $moved_nets] moved by the router rerouted; $violations router violations, $antenna_nets antenna nets"
  return [dict create cells_added $added cells_removed $removed cells_moved $moved \
    nets_new [llength $new] nets_changed [llength $changed] nets_access [llength $access] \
    nets_moved [llength $moved_nets] moved_nets $moved_nets router_violations $violations antenna_nets $antenna_nets]
}
