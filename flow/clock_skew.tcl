source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# CLOCK SKEW AFTER ROUTING
# The tree stage balances the top's clock tree on placement estimates. On
# the routed top of commit b3f60f1 sign-off read the port registers from
# -72.0 to +71.4 ps about the mean flop at SS, against the 55.6 ps that the
# specification allows (5% of the period), and 66.4 ps of clock slew at TT
# against 60 ps. This stage's own measure of that database (below) gave:
# - clkbuf_leaf_32_clk_regs, 140 um from the tree's root buffer that drives
#   it, clocked 12 flops 83 ps early.
# - clkbuf_leaf_1_clk_regs, next to the root but hung on a branch buffer
#   67 um away, clocked 2 port registers 71 ps late; clkbuf_leaf_4_clk_regs
#   one 56 ps late. Each carried a large dummy load (CKINVDCx14 and
#   CKINVDCx8) that the tree builder had hung there to delay it.
# - Three flops hung directly on the branch buffer clkbuf_2_2_0_clk_regs,
#   whose wire spans 250 um, and the farthest saw 75.7 ps of slew at SS.
# Global route estimates were no help: they put the leaves' flops 24 ps
# before to 31 ps after their routed arrival against the mean. This stage
# therefore measures the routed tree on the extraction of the routed
# database, mends each such place with a small change and routes the top
# again (ROUNDS below).
#
# The round measures at SS, late rise arrival, against the mean of all
# flops, as sign-off's port register check does:
# - A leaf whose port registers come earlier than the band gets balance
#   buffers in front of it, the fewest that at one step each would bring
#   its earliest port register inside the band.
# - A leaf whose port registers come later than the band moves to the
#   nearest branch buffer of the same depth, in the same gate's tree, that
#   is nearer to it than its own branch and no later. With none, it loses
#   the dummy loads on its own net and on its branch's net; with none
#   there either, it moves up one tree level.
# - A flop clock pin over the slew bound gets a buffer of its own in front
#   of it.
# Trials on that database, each round routing only the changed nets: with
# dummy loads first and a 45 ps band, two rounds took the port registers to
# -38.3 to +49.9 ps and the worst slew to 42.1 ps, with setup and hold as
# before the stage; the dummy loads had moved their leaves by 16 ps at
# most. With the rules above, one round gave -37.4 to +49.3 ps (the
# leaf with no nearer branch) and 42.1 ps.
# The band and the bound keep a margin under the specification's limits:
# this stage's extraction read the early leaf 10 ps earlier than sign-off
# did (-82.7 against -72.0 ps), and slew at SS is 14% above that at TT,
# where the limit stands (75.7 against 66.4 ps on the same pin).
set skew_band_ps 40
# One balance buffer (BUFx2) in front of a leaf moved its flops by 21.9 ps
# at SS in the trial.
set skew_step_ps 22
set skew_slew_bound_ps 60
# Each round routes the whole top again (about 40 minutes on 8 threads), so
# the stage makes one, and reports what is still outside the band.
set skew_rounds 1
set skew_buffer $clock_balance_buffer
set skew_max_buffers 4

# EXTRACTION
# Extraction rewrites every wire, so each round's database is extracted in a
# session of its own, as in the swap stage.
proc skew_extract {odb spef} {
  global platform_dir results
  set script [format {
    set_thread_count %s
    read_db %s
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file %s
    write_spef %s
  } $::env(THREADS) $odb $platform_dir/rcx_patterns.rules $spef]
  file delete $spef
  exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) << $script >& $results/logs/5_skew.extract.log
  if {![file exists $spef]} {
    error "the extraction of $odb wrote no SPEF, see logs/5_skew.extract.log"
  }
}

proc skew_read_spef {spef} {
  global route_corners
  foreach corner $route_corners {
    read_spef -corner $corner $spef
  }
}

set spef $results/5_skew.extract.spef
skew_extract $results/5_route.odb $spef
open_route_stage 5_route
skew_read_spef $spef
read_route_constraints
skew_read_spef $spef
set block [ord::get_db_block]

# PORT REGISTERS
# As sign-off counts them: the registers that capture from an input port or
# launch to an output port. The functional mode holds scan_en low, so its
# paths are left out; scan_in and scan_out count, as sign-off counts the
# first and last flop of each chain.
set port_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in {clk scan_en}} continue
  set port
}]
set port_outputs [all_outputs]
# Names are compared without the database's escapes.
proc plain {name} {
  string map {\\ {}} $name
}
set port_registers {}
foreach pin [concat [get_fanout -from $port_inputs -flat -endpoints_only] [get_fanin -to $port_outputs -flat -startpoints_only]] {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    continue
  }
  dict set port_registers [plain [file dirname $name]] 1
}
set flop_pins [flop_clock_pins]
set port_flops 0
foreach pin $flop_pins {
  if {[dict exists $port_registers [plain [file dirname $pin]]]} {
    incr port_flops
  }
}
puts "check: $port_flops of [llength $flop_pins] flops are port registers"
if {!$port_flops} {
  error "no port register found"
}

# MEASURE
# The flops by clock net, with their late arrival and slew at SS (with both
# corners loaded, the pin properties give the late values at SS).
proc skew_measure {} {
  global flop_pins port_registers
  set block [ord::get_db_block]
  set total 0.0
  set flops {}
  foreach pin $flop_pins {
    set sta_pin [sta::find_pin $pin]
    set arrival [get_property $sta_pin arrival_max_rise]
    set slew [get_property $sta_pin slew_max_rise]
    set total [expr {$total + $arrival}]
    set inst [sta::sta_to_db_inst [$sta_pin instance]]
    set net [[$inst findITerm CLK] getNet]
    lappend flops [list $inst $net $arrival $slew [dict exists $port_registers [plain [file dirname $pin]]]]
  }
  set mean [expr {$total / [llength $flops]}]
  set groups {}
  set worst_early 0.0
  set worst_late 0.0
  set worst_slew 0.0
  foreach flop $flops {
    lassign $flop inst net arrival slew port
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {!$port} {
      continue
    }
    set deviation [expr {$arrival - $mean}]
    set worst_early [expr {min($worst_early, $deviation)}]
    set worst_late [expr {max($worst_late, $deviation)}]
    if {[dict exists $groups $net]} {
      lassign [dict get $groups $net] early late
      dict set groups $net [list [expr {min($early, $deviation)}] [expr {max($late, $deviation)}]]
    } else {
      dict set groups $net [list $deviation $deviation]
    }
  }
  dict create mean $mean flops $flops groups $groups early $worst_early late $worst_late slew $worst_slew
}

proc skew_report {round measure} {
  puts [format "check: round %s, mean flop %.1f ps at SS, port registers from %+.1f to %+.1f ps about it, worst flop clock slew %.1f ps" \
    $round [dict get $measure mean] [dict get $measure early] [dict get $measure late] [dict get $measure slew]]
}

# TREE EDITS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock input of a tree cell: A of a buffer, CLK of a clock gate.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

# The tree builder's dummy loads: inverters and buffers on a clock net whose
# outputs drive nothing.
proc dummy_loads {net} {
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match *INV* $master] && ![string match BUF* $master]} {
      continue
    }
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      lappend dummies $inst
    }
  }
  return $dummies
}

# A buffer in front of a pin, placed at x y, whose net takes the pin.
proc skew_buffer_before {iterm name x y} {
  global skew_buffer
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $skew_buffer] clkbuf_skew_$name]
  set net [odb::dbNet_create $block clknet_skew_$name]
  $net setSigType CLOCK
  set upper [$iterm getNet]
  [$buffer findITerm A] connect $upper
  $iterm disconnect
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The clock cells above a tree cell, nearest first.
proc clock_ancestors {inst} {
  set ancestors {}
  while 1 {
    set driver [net_driver [[clock_input $inst] getNet]]
    if {$driver eq "NULL"} {
      return $ancestors
    }
    set inst [$driver getInst]
    lappend ancestors $inst
  }
}

proc manhattan {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# A leaf that hangs far from its branch: the output net of the nearest
# buffer at the same depth in the same clock gate's tree as the leaf's
# driver (above), which is nearer to the leaf than that driver and whose
# output arrives no later, or NULL.
proc nearer_branch {leaf above} {
  if {$above eq "NULL"} {
    return NULL
  }
  set driver [$above getInst]
  set lineage [clock_ancestors $driver]
  set depth [llength $lineage]
  set gate {}
  foreach cell $lineage {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate $cell
      break
    }
  }
  set limit [manhattan $leaf $driver]
  set arrival [get_property [sta::find_pin [$driver getName]/Y] arrival_max_rise]
  set best NULL
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $driver || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set distance [manhattan $leaf $inst]
    if {$distance >= $limit} {
      continue
    }
    set ancestors [clock_ancestors $inst]
    if {[llength $ancestors] != $depth || $leaf in $ancestors || $inst eq $leaf} {
      continue
    }
    set own {}
    foreach cell $ancestors {
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set own $cell
        break
      }
    }
    if {$own ne $gate} {
      continue
    }
    if {[get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise] > $arrival} {
      continue
    }
    set limit $distance
    set best [$output getNet]
  }
  return $best
}

proc skew_edit {round measure} {
  global skew_band_ps skew_step_ps skew_slew_bound_ps skew_max_buffers
  set edits 0
  dict for {net span} [dict get $measure groups] {
    lassign $span early late
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {$early < -$skew_band_ps} {
      set count [expr {int(ceil((-$skew_band_ps - $early) / double($skew_step_ps)))}]
      if {$count > $skew_max_buffers} {
        error [format "%s is %.1f ps early, more than %d balance buffers make up" [$net getName] $early $skew_max_buffers]
      }
      set input [clock_input $inst]
      lassign [$inst getLocation] x y
      set name [string map {. _ \\ {} \[ _ \] _} [$inst getName]]_$round
      for {set step 0} {$step < $count} {incr step} {
        skew_buffer_before $input ${name}_$step $x $y
      }
      puts [format "check: round %s, %s port registers from %+.1f ps, %d balance buffers in front of %s" \
        $round [$net getName] $early $count [$inst getName]]
      incr edits
    } elseif {$late > $skew_band_ps} {
      set input [clock_input $inst]
      set upper [$input getNet]
      set above [net_driver $upper]
      set branch [nearer_branch $inst $above]
      set dummies {}
      foreach load_net [list $net $upper] {
        foreach dummy [dummy_loads $load_net] {
          lappend dummies [list $dummy [$load_net getName]]
        }
      }
      if {$branch ne "NULL"} {
        $input disconnect
        $input connect $branch
        puts [format "check: round %s, %s port registers to %+.1f ps, %s moved from %s to the nearer branch %s" \
          $round [$net getName] $late [$inst getName] [$upper getName] [$branch getName]]
      } elseif {[llength $dummies]} {
        foreach entry $dummies {
          lassign $entry dummy where
          puts [format "check: round %s, %s port registers to %+.1f ps, dummy load %s (%s) removed from %s" \
            $round [$net getName] $late [$dummy getName] [[$dummy getMaster] getName] $where]
          odb::dbInst_destroy $dummy
        }
      } else {
        if {$above eq "NULL"} {
          error "[$net getName] is late and its driver has no driver to move to"
        }
        set higher [[clock_input [$above getInst]] getNet]
        $input disconnect
        $input connect $higher
        puts [format "check: round %s, %s port registers to %+.1f ps, %s moved up to %s" \
          $round [$net getName] $late [$inst getName] [$higher getName]]
      }
      incr edits
    }
  }
  foreach flop [dict get $measure flops] {
    lassign $flop inst net arrival slew port
    if {$slew <= $skew_slew_bound_ps} {
      continue
    }
    set iterm [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set name [string map {. _ \\ {} \[ _ \] _} [$inst getName]]_$round
    skew_buffer_before $iterm $name $x $y
    puts [format "check: round %s, %s/CLK at %.1f ps of slew, a buffer of its own on %s" $round [$inst getName] $slew [$net getName]]
    incr edits
  }
  return $edits
}

# DETAILED ROUTE
# The router runs with the flow's settings. With kept wires it had stopped
# with DRT-1231, a pin without an access point, on nets that no edit
# touched (the scan enable pins of two flops, in every trial). If it stops
# so, or ends with violations, the nets named lose their wires and it runs
# again, up to four runs in all.
set skew_route_passes $droute_end_iteration

proc skew_violation_nets {} {
  global results
  set channel [open $results/5_skew.drc.rpt]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        dict set nets $name 1
      }
    }
  }
  list [regexp -all -line {^violation type:} $text] [dict keys $nets]
}

proc skew_detailed_route {} {
  global results skew_route_passes
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $results/5_skew.drc.rpt \
        -droute_end_iter $skew_route_passes \
        -drc_report_iter_step 10 \
        -verbose 1
    } message]
    set text [utl::teeStringEnd]
    set cleared {}
    if {$failed} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
      if {![llength $pins]} {
        error "detailed routing failed: $message"
      }
      foreach {match name} $pins {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          error "the router named a pin that the timer does not know: $name"
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set net [[$inst findITerm [file tail $name]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend cleared [$net getName]
        }
      }
      puts "route: run $attempt stopped with DRT-1231 at [expr {[llength $pins] / 2}] pins, nets routed again: $cleared"
    } else {
      lassign [skew_violation_nets] violations names
      if {!$violations} {
        return
      }
      foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend cleared $name
        }
      }
      puts "route: run $attempt ended with $violations router violations, nets routed again: $cleared"
    }
    if {![llength $cleared]} {
      error "detailed routing left violations on nets that have no wires left to clear"
    }
  }
  error "detailed routing was not clean after four runs"
}

# ROUNDS
# Cells that the round keeps are locked while its new buffers are legalized
# (eco_legalize), and global routing gives the changed nets new guides.
# Then every signal wire is removed and the router routes the whole top
# again inside the guides, as the flow's detailed route stage does. Routing
# only the changed nets among the kept wires had failed in trials: read back
# from the routed database, the double-spaced clock nets gave the router 85
# spacing violations in its first pass over 5_route.odb with no edit at all,
# where it had ended at none, and a round that cleared those rules still
# ended with 14 shorts between its rerouted clock branches and kept wires,
# the same after their nets were routed again twice.
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set measure [skew_measure]
skew_report 0 $measure
for {set round 1} {$round <= $skew_rounds} {incr round} {
  eco_begin
  global_route -start_incremental
  set edits [skew_edit $round $measure]
  if {!$edits} {
    global_route -end_incremental
    puts "check: round $round, nothing to mend"
    break
  }
  set_placement_padding -global -left $place_padding -right $place_padding
  eco_legalize
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $results/5_skew.congestion_$round.rpt
  set cleared 0
  foreach net [eco_signal_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  skew_detailed_route
  set channel [open $results/5_skew.drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "route: round $round, $edits edits, $cleared nets routed again, $violations router violations"

  set round_db /tmp/5_skew_[pid]_$round.odb
  write_db $round_db
  skew_extract $round_db $spef
  file delete $round_db
  skew_read_spef $spef
  set measure [skew_measure]
  skew_report $round $measure
}

if {[dict get $measure early] < -$skew_band_ps || [dict get $measure late] > $skew_band_ps || [dict get $measure slew] > $skew_slew_bound_ps} {
  puts "check: after $skew_rounds rounds the tree is still outside the band or over the slew bound"
}
set antenna_nets [check_antennas -report_file $results/5_skew.antenna.rpt]
puts "route: $level, $antenna_nets antenna nets"
report_route_stage 5_skew
write_db $results/5_skew.odb
