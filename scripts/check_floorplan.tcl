set level $::env(LEVEL)
set database $::env(DATABASE)
set targets $::env(TARGETS)
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check: pass $message"
}

# TARGETS AND FLOW SETTINGS
# The targets are the specification's. The flow's own settings are read as
# the flow reads them, so a setting that drifts from a target fails here.
source $targets
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_floorplan.tcl

if {![file exists $database]} {
  puts "check: FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ROUTING LAYERS
if {$top_routing_layer ne $target_routing_layer} {
  fail "flow routes signals to $top_routing_layer, target $target_routing_layer"
} else {
  pass "signal routing layers M1 to $top_routing_layer"
}
if {$scan_chains != $target_chains} {
  fail "flow stitches $scan_chains chains, target $target_chains"
}
if {$target_starting_utilization ne "none" && abs($target_utilization - $target_starting_utilization) > 1e-9} {
  fail "flow aims at utilization $target_utilization, target $target_starting_utilization"
}

set tech [[ord::get_db] getTech]
set routing_limit [[$tech findLayer $target_routing_layer] getRoutingLevel]
set supply_limit [[$tech findLayer $target_supply_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $routing_limit}]
      if {[$layer getRoutingLevel] > $limit} {
        incr high_pins
      }
    }
  }
}
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
      }
    }
  }
}
if {$high_pins} {
  fail "$high_pins pin shapes above their layer limit"
} elseif {$supply_top != $supply_limit} {
  fail "supply grid tops out on routing level $supply_top, target $target_supply_layer"
} else {
  pass "pins within $target_routing_layer, supply grid up to $target_supply_layer"
}

# MACROS, ORIENTATION AND KEEP-OUTS
set macros {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {[llength $macros] != $target_macros} {
  fail "[llength $macros] macros, target $target_macros"
}
set halo [expr {round($target_keep_out_um * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  # fakeram pins are on the master's west edge, so MY turns them east. Rows
  # must lie in front of the pins, or the pins face the core's edge. A
  # hardened partition's own check holds its pin side.
  set box [$inst getBBox]
  set fakeram [string match fakeram* [[$inst getMaster] getName]]
  set facing [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  set reach [expr {round(2 * $pin_channel * $dbu)}]
  set front_x0 [expr {$facing eq "east" ? [$box xMax] : [$box xMin] - $reach}]
  set front_x1 [expr {$facing eq "east" ? [$box xMax] + $reach : [$box xMin]}]
  set rows_in_front 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $front_x1 && [$row_box xMax] > $front_x0 && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      incr rows_in_front
    }
  }
  if {[$inst getOrient] ni $target_macro_orients} {
    fail "macro $name is [$inst getOrient], target one of $target_macro_orients"
  } elseif {$fakeram && !$rows_in_front} {
    fail "macro $name has its pins to the $facing with no rows in front of them"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed"
  }
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set inside 0
  foreach cell [expr {$::env(LEGALIZED) ? $cells : {}}] {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr inside
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside cells or rows inside the keep-out of $name"
  }
}
pass "[llength $macros] macros checked for orientation and a $target_keep_out_um um keep-out"

# THRESHOLD MIX
set slvt 0
foreach cell $cells {
  if {[string match *_ASAP7_75t_SL [[$cell getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {[llength $cells] ? $slvt / double([llength $cells]) : 0}]
if {![llength $cells]} {
  fail "no standard cells"
} elseif {$slvt_share > $target_slvt_share} {
  fail [format "SLVT %.1f%% of %d cells, target at most %.0f%%" [expr {100 * $slvt_share}] [llength $cells] [expr {100 * $target_slvt_share}]]
} else {
  pass [format "SLVT %.1f%% of %d cells" [expr {100 * $slvt_share}] [llength $cells]]
}

# UTILIZATION
# Starting utilization is judged on the floorplan, before placement adds
# buffers.
if {![file exists $::env(FLOORPLAN)]} {
  fail "no floorplan database $::env(FLOORPLAN)"
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN)
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$floorplan_block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {$target_starting_utilization eq "none"} {
  puts "check: skip utilization, no starting utilization target at this level"
} elseif {$row_area <= 0} {
  fail "no rows"
} else {
  set utilization [expr {$cell_area / $row_area}]
  if {abs($utilization - $target_starting_utilization) > $target_utilization_tolerance} {
    fail [format "utilization %.3f, target %.2f within %.2f" $utilization $target_starting_utilization $target_utilization_tolerance]
  } else {
    pass [format "utilization %.3f of the rows" $utilization]
  }
}

# OUTLINE
if {[info exists target_aspect]} {
  set aspect [expr {[$die dx] / double([$die dy])}]
  if {abs($aspect - $target_aspect) > 0.001 * $target_aspect} {
    fail [format "die is %.3f x %.3f um, aspect %.4f, target %.1f" [um [$die dx]] [um [$die dy]] $aspect $target_aspect]
  } else {
    pass [format "die %.3f x %.3f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $aspect]
  }
}

# CHANNELS AND LANES
# Between two neighbouring partitions the gap is either a plain channel no
# wider than the target, or it holds a lane or spine of the top's regions
# with plain channels no wider than the target on each side.
if {[info exists target_max_channel_um]} {
  set regions {}
  set regions_file [file rootname $::env(FLOORPLAN)].regions
  if {![file exists $regions_file]} {
    fail "no regions file $regions_file"
  } else {
    set channel [open $regions_file]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
        fail "unreadable line in $regions_file: $line"
        continue
      }
      lappend regions $line
    }
    close $channel
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set gaps 0
  foreach axis {x y} {
    set low [expr {$axis eq "x" ? 1 : 2}]
    set high [expr {$low + 2}]
    set other_low [expr {$axis eq "x" ? 2 : 1}]
    set other_high [expr {$other_low + 2}]
    foreach first $boxes {
      set nearest {}
      foreach second $boxes {
        set band_low [expr {max([lindex $first $other_low], [lindex $second $other_low])}]
        set band_high [expr {min([lindex $first $other_high], [lindex $second $other_high])}]
        set gap [expr {[lindex $second $low] - [lindex $first $high]}]
        if {$band_high > $band_low && $gap >= 0 && ($nearest eq "" || $gap < [lindex $nearest 0])} {
          set nearest [list $gap $second $band_low $band_high]
        }
      }
      if {$nearest eq ""} {
        continue
      }
      lassign $nearest gap second band_low band_high
      incr gaps
      set pair "[lindex $first 0] to [lindex $second 0]"
      if {$gap <= $target_max_channel_um + 1e-6} {
        pass [format "%s: plain channel %.3f um" $pair $gap]
        continue
      }
      set start [lindex $first $high]
      set end [lindex $second $low]
      set inside {}
      foreach region $regions {
        if {[lindex $region $low] >= $start - 1e-6 && [lindex $region $high] <= $end + 1e-6 &&
            [lindex $region $other_low] < $band_high && [lindex $region $other_high] > $band_low} {
          lappend inside $region
        }
      }
      if {[llength $inside] != 1} {
        fail [format "%s: gap of %.3f um holds %d regions, not one lane or spine" $pair $gap [llength $inside]]
        continue
      }
      set region [lindex $inside 0]
      set before [expr {[lindex $region $low] - $start}]
      set after [expr {$end - [lindex $region $high]}]
      set width [expr {[lindex $region $high] - [lindex $region $low]}]
      if {max($before, $after) > $target_max_channel_um + 1e-6} {
        fail [format "%s: %s of %.3f um leaves plain channels of %.3f and %.3f um, target at most %.1f" $pair [lindex $region 0] $width $before $after $target_max_channel_um]
      } else {
        pass [format "%s: %s of %.3f um, plain channels %.3f and %.3f um" $pair [lindex $region 0] $width $before $after]
      }
    }
  }
  if {!$gaps} {
    fail "no gaps between partitions found"
  }
}

# PIN SIDES
# target_pin_sides pairs a port pattern with its die edge; the first pattern
# that matches a port decides.
set wrong_side 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set edge ""
  foreach {pattern side} $target_pin_sides {
    if {[string match $pattern [$bterm getName]]} {
      set edge $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if {$edge eq "" || ![llength $bpins]} {
    incr wrong_side
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set on_edge [switch $edge {
    left {expr {[$box xMin] == [$die xMin]}}
    right {expr {[$box xMax] == [$die xMax]}}
    bottom {expr {[$box yMin] == [$die yMin]}}
    top {expr {[$box yMax] == [$die yMax]}}
  }]
  if {!$on_edge} {
    incr wrong_side
  }
}
if {$wrong_side} {
  fail "$wrong_side of $signal_pins signal pins are not on their edge ($target_pin_sides)"
} else {
  pass "$signal_pins signal pins on their edges ($target_pin_sides)"
}

# SCAN CHAINS
# A chain runs from scan_in[n] through SI and QN of each scan flop, across
# buffers and inverters that repair may add, to scan_out[n].
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# The nets that a net reaches through cells whose master matches pattern.
proc nets_through {net pattern} {
  set seen [dict create [$net getName] $net]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {![regexp $pattern [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] $next
          lappend nets $next
        }
      }
    }
  }
  return [dict values $seen]
}

proc next_scan_input {net} {
  foreach reached [nets_through $net {^(BUF|INV|HB)}] {
    foreach iterm [loads_of $reached] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  foreach reached [nets_through $net {^(BUF|INV|HB)}] {
    foreach bterm [$reached getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}

set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [lindex $target_chain_bits $chain]
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$port\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    set flop [next_scan_input $net]
    if {$flop eq ""} {
      break
    }
    if {![dict exists $scan_flops [$flop getName]] || [dict get $scan_flops [$flop getName]]} {
      fail "chain $port reaches [$flop getName] twice or through a flop that is no scan flop"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $port stops at [$flop getName]"
      break
    }
  }
  if {$net ne "NULL" && ![reaches_port $net "scan_out\[$port\]"]} {
    fail "chain $port does not end at scan_out\[$port\]"
  }
  lappend lengths $length
}
set unchained 0
dict for {name on_chain} $scan_flops {
  if {!$on_chain} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths are not balanced"
}

set scan_enable [$block findBTerm scan_en]
set enabled 0
if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"} {
  foreach reached [nets_through [$scan_enable getNet] {^(BUF|HB)}] {
    foreach iterm [loads_of $reached] {
      if {[[$iterm getMTerm] getName] eq "SE" && [dict exists $scan_flops [[$iterm getInst] getName]]} {
        incr enabled
      }
    }
  }
}
if {$enabled != [dict size $scan_flops]} {
  fail "scan_en reaches SE of $enabled of [dict size $scan_flops] scan flops"
}
if {![dict size $scan_flops]} {
  fail "no scan flops"
} else {
  pass "[dict size $scan_flops] scan flops on $target_chains chains of $lengths"
}

if {$failures} {
  puts "check: $level FAIL, $failures failures"
  exit 1
}
puts "check: $level PASS"
