source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_route.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# HOLD BY THRESHOLD SWAP
# The last stage of the ECO's routing, after the flow's slew swap. First the
# do-not-touch marks, placement locks and edge routing blockages that the
# ECO's placement stage made are cleared. Then endpoints that miss hold at FF by a
# few ps get cells on their data path moved to the slower threshold flavour
# of the same cell (L to R), whose layout differs only in its implant, so no
# wire changes. A swap stays only if the block's worst setup at SS stays at
# or above the lower of its value before and 5 ps. On the second ECO run the
# finish stage's extraction read 2.4 ps less hold than this stage's SPEF, and
# sign-off 1.9 ps less again, so paths are brought to a margin of 8 ps here,
# input port paths to 12 ps (below). Last, paths short of setup get cells
# moved the other way (SETUP BY THRESHOLD SWAP).
#
# Run by hand once before it joined the chain, on a copy of the second ECO
# run's 5_swap.odb and SPEF: it moved one cell (hold3683) and took hold at
# FF from -1.3 to +1.5 ps on that SPEF (runs/signoff_run.rst, the
# handler-base ECO).
set hold_target_ps 8.0
# Paths from the input ports are brought to 12 ps. After the third ECO run
# flat timing (make flat-timing-eco) read hold at FF -0.9 ps from the top's
# cfg_addr[0]_reg into cfg_addr_q[0]_reg, where the dispatch alone reads
# 8.4 ps against its port budget; its capture leaf is one of the ten that
# took the ECO's new flops. On a copy of that run's database this target
# moved hold2735 and took that path to 12.9 ps, setup at SS unchanged.
set port_hold_target_ps 12.0
set setup_floor_ps 5.0

# The SPEF is read before the constraints too, as in the swap stage, so
# that the port budgets count from the routed clock arrival.
open_route_stage 5_swap
foreach corner $route_corners {
  read_spef -corner $corner $results/5_swap.spef
}
read_route_constraints
foreach corner $route_corners {
  read_spef -corner $corner $results/5_swap.spef
}
set released 0
set unlocked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      incr unlocked
    }
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
# Only the blockages that the ECO's placement stage listed go, each of
# them exactly once.
set channel [open $results/eco/blockages.txt]
set blockages [split [string trim [read $channel]] \n]
close $channel
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  set index [lsearch -exact $blockages [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  if {$index >= 0} {
    odb::dbObstruction_destroy $obstruction
    set blockages [lreplace $blockages $index $index]
    incr removed
  }
}
if {[llength $blockages]} {
  error "[llength $blockages] of the ECO's routing blockages not found: [lrange $blockages 0 3]"
}
puts "route: $level, $released do-not-touch marks cleared, $unlocked cells unlocked, $removed routing blockages removed"
set setup_before [worst_slack -scene SS -max]
set hold_before [worst_slack -scene FF -min]

proc slower_master {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_(L|SL)$} $name -> base flavour]} {
    return NULL
  }
  set slower [[ord::get_db] findMaster ${base}_[expr {$flavour eq "SL" ? "L" : "R"}]]
  if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth] || [$slower getHeight] != [$master getHeight]} {
    return NULL
  }
  return $slower
}

# One swap a round: a swap changes the timing graph, and the paths found
# before it are not read again. Each round reads up to 5,000 endpoints,
# since scan shift paths, a flop's output wired to the next flop's scan
# input, have no cell to swap and may fill a shorter list.
set swapped {}
set rejected {}
for {set round 1} {$round <= 200} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $port_hold_target_ps -group_path_count 5000 -endpoint_path_count 1] {
    if {[get_property $path slack] >= $hold_target_ps && [get_ports -quiet [get_full_name [get_property $path startpoint]]] eq ""} {
      continue
    }
    # Data path cells, from the endpoint back, without the flops.
    set cells {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || $name in $cells} {
        continue
      }
      lappend cells $name
    }
    foreach name [lreverse $cells] {
      if {$name ni $swapped && $name ni $rejected && [slower_master [[ord::get_db_block] findInst $name]] ne "NULL"} {
        lappend candidates $name
        break
      }
    }
  }
  set changed 0
  foreach name $candidates {
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    $inst swapMaster [slower_master $inst]
    if {[worst_slack -scene SS -max] < min($setup_before, $setup_floor_ps) - 0.05} {
      $inst swapMaster $master
      lappend rejected $name
      continue
    }
    lappend swapped $name
    set changed 1
    break
  }
  if {!$changed} {
    break
  }
}

set setup_after [worst_slack -scene SS -max]
set hold_after [worst_slack -scene FF -min]
puts [format "route: %s, %d cells moved to a slower flavour for hold, hold at FF %.1f ps before and %.1f ps after, setup at SS %.1f ps before and %.1f ps after, %d swaps refused for setup" \
  $level [llength $swapped] $hold_before $hold_after $setup_before $setup_after [llength $rejected]]
if {[llength $swapped]} {
  puts "route: swapped [join $swapped {, }]"
}

# SETUP BY THRESHOLD SWAP
# Then endpoints under setup_target_ps at SS get cells on their data path
# moved to the faster flavour (R to L), one swap a round. On the mended
# design's ECO run (commit f9f317b) this stage read +3.2 ps of setup, the
# finish stage's extraction -4.5 ps and sign-off -3.8 ps, on an input port
# path from desc_args[139] through delay cells that the ECO keeps from the
# closed block. A swap stays only if its endpoint gains at least 0.5 ps,
# the worst hold at FF stays at or above the lower of its value before and
# hold_target_ps, and no endpoint falls under hold_target_ps that was above
# it.
set setup_target_ps 12.0

proc faster_master {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_R$} [$master getName] -> base]} {
    return NULL
  }
  set faster [[ord::get_db] findMaster ${base}_L]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
    return NULL
  }
  return $faster
}

proc hold_endpoints_under {target} {
  set names {}
  foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return $names
}

set setup_swapped {}
set setup_rejected {}
set hold_before_setup [worst_slack -scene FF -min]
set under_before_setup [hold_endpoints_under $hold_target_ps]
for {set round 1} {$round <= 200} {incr round} {
  set records {}
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $setup_target_ps -group_path_count 200 -endpoint_path_count 1] {
    set names {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $name in $names} {
        continue
      }
      lappend names $name
    }
    lappend records [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $names]
  }
  set changed 0
  foreach record $records {
    lassign $record endpoint slack names
    foreach name $names {
      if {$name in $swapped || $name in $setup_swapped || $name in $setup_rejected} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      set faster [faster_master $inst]
      if {$faster eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      $inst swapMaster $faster
      set grown 0
      foreach under [hold_endpoints_under $hold_target_ps] {
        if {$under ni $under_before_setup} {
          set grown 1
          break
        }
      }
      if {[get_property [get_pins $endpoint] slack_max] < $slack + 0.5 || \
          [worst_slack -scene FF -min] < min($hold_before_setup, $hold_target_ps) - 0.05 || $grown} {
        $inst swapMaster $master
        lappend setup_rejected $name
        continue
      }
      lappend setup_swapped $name
      set changed 1
      break
    }
    if {$changed} {
      break
    }
  }
  if {!$changed} {
    break
  }
}
puts [format "route: %s, %d cells moved to a faster flavour for setup under %.0f ps, setup at SS %.1f ps after, hold at FF %.1f ps after, %d swaps refused for hold or gain" \
  $level [llength $setup_swapped] $setup_target_ps [worst_slack -scene SS -max] [worst_slack -scene FF -min] [llength $setup_rejected]]
if {[llength $setup_swapped]} {
  puts "route: swapped for setup [join $setup_swapped {, }]"
}

write_db $results/5_swap.odb
