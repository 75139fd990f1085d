source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_route.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
open_route_stage 4_place
read_sdc $::env(CONSTRAINTS_DIR)/$level.func.sdc
set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM keeps the flops that shared its clock net, to find its tap later.
set sram_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} {
    continue
  }
  set pin [$inst findITerm clk]
  set flops {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [$iterm getInst]
    }
  }
  if {![llength $flops]} {
    error "[$inst getName] shares its clock net with no flop"
  }
  dict set sram_flops $inst $flops
  $pin disconnect
}

# SCAN ENABLE
# Placement timed the functional mode with scan_en held low, which left its
# net to every scan flop unbuffered. Repair made a chain of it, up to 42
# buffers deep, so it gets a buffer tree here, before the clock tree, whose
# nets lie well inside the slew limit and which the repair below leaves alone.
source $::env(FLOW_DIR)/scan_enable_tree.tcl
build_scan_enable_tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement -max_displacement $place_max_displacement

# CLOCK TREE
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -balance_levels \
  -repair_clock_nets

# SRAM TAPS
# The nearest flop's leaf net leads up through sram_tap_levels buffers to a
# branch, which drives a buffer of the SRAM's own in front of its clock pin.
# The pin's 25 fF would otherwise slow every leaf on that branch.
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input eq "NULL"} {
        return NULL
      }
      return [$input getNet]
    }
  }
  return NULL
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
dict for {sram flops} $sram_flops {
  set pin [$sram findITerm clk]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set nearest {}
  foreach flop $flops {
    lassign [centre [$flop getBBox]] x y
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $flop]
  }
  set flop [lindex [lsort -integer -index 0 $nearest] 0 1]
  set net [[$flop findITerm CLK] getNet]
  for {set step 0} {$step < $sram_tap_levels} {incr step} {
    set upper [driver_input $net]
    if {$upper eq "NULL"} {
      error "the clock of [$flop getName] has fewer than $sram_tap_levels buffer levels"
    }
    set net $upper
  }

  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_$name]
  set sram_net [odb::dbNet_create $block clknet_$name]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  lassign [centre [$sram getBBox]] sram_x sram_y
  set offset [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$pin_x > $sram_x} {
    set x [expr {$pin_x + $offset}]
  } else {
    set x [expr {$pin_x - $offset - [$sram_buffer_master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "check: [$sram getName] clocked through [$buffer getName] from [$net getName], $step levels above [$flop getName]"
}

# PORT BUDGETS FROM THE TREE
read_route_constraints $port_guard_ps
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder leaves the flops behind many clock gates 20 to 30 ps
# earlier than the ungated ones, which costs hold buffers on every path
# between them. Each gate whose flops arrive early at the slow corner gets
# buffers in front of its clock pin, one for every balance step. At the top
# some gates came out up to 94 ps late instead: each gate more than a step
# late is first moved up the tree, one buffer level at a time.
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set all_flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  format %s/CLK [$inst getName]
}]
set mean [mean_arrival $all_flops]
set raised 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  if {![llength $sinks]} {
    continue
  }
  set pin [$gate findITerm CLK]
  while {[mean_arrival $sinks] - $mean > $clock_balance_step_ps} {
    set upper [driver_input [$pin getNet]]
    if {$upper eq "NULL"} {
      break
    }
    $pin disconnect
    $pin connect $upper
    incr raised
    estimate_parasitics -placement
  }
}
puts "check: clock gates moved up $raised tree levels"

# LATE LEAVES
# At the top, a leaf buffer that the tree builder placed far from its branch
# left the head registers 60 ps after the mean, which every entry of the
# ingress store then had to make up in hold buffers. Each leaf whose flops
# arrive more than a step late is moved up the tree like a gate.
set raised 0
if {$raise_late_leaves} {
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf* [$leaf getName]]} {
      continue
    }
    set sinks [clock_sinks [[$leaf findITerm Y] getNet]]
    if {![llength $sinks]} {
      continue
    }
    set pin [$leaf findITerm A]
    while {[mean_arrival $sinks] - $mean > $clock_balance_step_ps} {
      set upper [driver_input [$pin getNet]]
      if {$upper eq "NULL"} {
        break
      }
      $pin disconnect
      $pin connect $upper
      incr raised
      estimate_parasitics -placement
    }
  }
}
puts "check: clock leaves moved up $raised tree levels"

set mean [mean_arrival $all_flops]
set balance_master [[ord::get_db] findMaster $clock_balance_buffer]
set balanced 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  if {![llength $sinks]} {
    continue
  }
  set steps [expr {round(($mean - [mean_arrival $sinks]) / $clock_balance_step_ps)}]
  set pin [$gate findITerm CLK]
  lassign [centre [$gate getBBox]] x y
  for {set step 0} {$step < $steps} {incr step} {
    set name [string map {. _} [$gate getName]]_$step
    set buffer [odb::dbInst_create $block $balance_master clkbuf_balance_$name]
    set net [odb::dbNet_create $block clknet_balance_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr balanced
  }
}
puts "check: $balanced balance buffers in front of clock gates, mean flop arrival [format %.1f $mean] ps at the slow corner"

# PARTITION CLOCKS
# Each partition is balanced against the top's own flops by the mean of
# early and late flop arrival at SS, its flops taken as partition_flops_ss
# (settings_route.tcl) gives them. It is aimed partition_route_lead_ps ahead
# of the top's flops, by which the top's flops lost more than the
# partitions' clock pins from these estimates to the routed database. A
# partition more than half a step late moves up the tree like a gate, and
# one more than half a step early gets buffers in front of its clock pin.
# A buffer there moves a partition by about a step, so the one next to the
# pin then takes whichever of partition_tune_buffers brings the partition
# nearest the aim. A partition without one that is still more than a
# quarter step early gets one for this, if that brings it nearer.
proc add_pin_buffer {pin master name} {
  set block [ord::get_db_block]
  lassign [centre [$pin getBBox]] x y
  set buffer [odb::dbInst_create $block $master clkbuf_balance_$name]
  set net [odb::dbNet_create $block clknet_balance_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  return $buffer
}

proc remove_pin_buffer {pin buffer} {
  set net [$pin getNet]
  set upper [[$buffer findITerm A] getNet]
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $pin connect $upper
  estimate_parasitics -placement
}

# The tuning cell that brings the partition nearest the aim, as a list of
# the distance and the master.
proc tune_pin_buffer {inst buffer target} {
  global partition_tune_buffers
  set best [list [expr {abs([partition_flops_ss $inst] - $target)}] [$buffer getMaster]]
  foreach cell $partition_tune_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set distance [expr {abs([partition_flops_ss $inst] - $target)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance [$buffer getMaster]]
    }
  }
  $buffer swapMaster [lindex $best 1]
  estimate_parasitics -placement
  return $best
}

if {[llength $partitions]} {
  estimate_parasitics -placement
  set top_mean [mean_arrival_ss $all_flops]
  set target [expr {$top_mean - $partition_route_lead_ps}]
  set partition_balance_master [[ord::get_db] findMaster $partition_balance_buffer]
  set weighted 0.0
  set weight 0
  set balanced {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $partitions} {
      continue
    }
    set pin [$inst findITerm clk]
    set name [string map {. _} [$inst getName]]
    set flops [partition_flops_ss $inst]
    set raised 0
    while {$flops - $target > $clock_balance_step_ps / 2.0} {
      set upper [driver_input [$pin getNet]]
      if {$upper eq "NULL"} {
        break
      }
      $pin disconnect
      $pin connect $upper
      incr raised
      estimate_parasitics -placement
      set flops [partition_flops_ss $inst]
    }
    set added {}
    while {$target - $flops > $clock_balance_step_ps / 2.0} {
      if {[llength $added] == 20} {
        error "[$inst getName] is still early after 20 balance buffers"
      }
      lappend added [add_pin_buffer $pin $partition_balance_master ${name}_[llength $added]]
      set flops [partition_flops_ss $inst]
    }
    if {[llength $added]} {
      tune_pin_buffer $inst [lindex $added end] $target
    } elseif {$target - $flops > $clock_balance_step_ps / 4.0} {
      set buffer [add_pin_buffer $pin $partition_balance_master ${name}_0]
      if {[lindex [tune_pin_buffer $inst $buffer $target] 0] < $target - $flops} {
        lappend added $buffer
      } else {
        remove_pin_buffer $pin $buffer
      }
    }
    dict set balanced $inst [list $added $raised]
  }

  # Tuning moves the top's flops a little through the shared nets, so the
  # cells next to the pins are tuned once more against the new aim.
  set top_mean [mean_arrival_ss $all_flops]
  set target [expr {$top_mean - $partition_route_lead_ps}]
  dict for {inst change} $balanced {
    lassign $change added raised
    if {[llength $added]} {
      tune_pin_buffer $inst [lindex $added end] $target
    }
  }
}
if {$legalize_after_balance} {
  detailed_placement -max_displacement $place_max_displacement
}
estimate_parasitics -placement

# The balance as legalized.
if {[llength $partitions]} {
  set top_mean [mean_arrival_ss $all_flops]
  dict for {inst change} $balanced {
    lassign $change added raised
    set flops [partition_flops_ss $inst]
    set count [dict get [read_view_clock [[$inst getMaster] getName] slow] flops]
    set weighted [expr {$weighted + $count * $flops}]
    incr weight $count
    set last [expr {[llength $added] ? [[[lindex $added end] getMaster] getName] : "none"}]
    puts [format "check: %s flops at %.1f ps against %.1f ps aimed, %d balance buffers (%s next to the pin), moved up %d levels" \
      [$inst getName] $flops $target [llength $added] $last $raised]
  }
  puts [format "check: top flops at %.1f ps against the partitions' %.1f ps at SS, %.1f ps apart for routing" \
    $top_mean [expr {$weighted / $weight}] [expr {$top_mean - $weighted / $weight}]]
}
report_route_stage 5_cts_built

# TIMING REPAIR
# Legalizing the hold buffers next to the pins moves many of them away, so
# each repair is followed by detailed placement and a second round.
foreach round {1 2} {
  repair_timing -setup -setup_margin $setup_margin_ps
  repair_hold
  legalize_repair
  estimate_parasitics -placement
}
check_placement -verbose
global_connect

report_route_stage 5_cts
write_db $results/5_cts.odb
