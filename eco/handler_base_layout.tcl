source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set work $results/eco
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/handler_base_edit.tcl
set_thread_count $::env(THREADS)
set start [clock seconds]
file mkdir $work $results/logs

# CLOSED DATABASE
# The closed database and its SPEF are copied in, so that the stage opens it
# by name like any other, with both corners, and its timing can be read
# beside the ECO's.
set closed $::env(ECO_CLOSED)
file copy -force $closed $results/6_closed.odb
file copy -force [file rootname $closed].spef $results/6_closed.spef
open_route_stage 6_closed
set block [ord::get_db_block]
set db [ord::get_db]
set outline [$block getDieArea]
set outline [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
set pins_before [partition_pins]
set chains_before {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lappend chains_before [list [$bterm getName] {*}[scan_chain_of [$bterm getNet]]]
  }
}

# NETLIST COMPARISON
set liberty [concat [kit_liberty SS $place_flavours] $macro_liberty]
write_verilog $work/closed.v
netlist_json $::env(ECO_SYNTH) $work/patched.json $liberty
netlist_json $work/closed.v $work/closed.json $liberty
exec $::env(PYTHON_EXE) $eco_dir/handler_base_netlist.py patch \
  --gold $work/patched.json --gate $work/closed.json --liberty {*}$liberty \
  --patch $work/patch.tcl --report $work/cones.txt >@ stdout
source $work/patch.tcl

# NEW LOGIC
# New flops keep their register names, new gates and nets take the eco_
# prefix. Changed pins are moved to the patch's nets.
eco_begin
set scan_master [$db findMaster $scan_cell]
set eco_ties {}
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master source pins
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend new_flops $inst
}
set new_gates {}
foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict for {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend new_gates $inst
}

set seeds {}
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $reference]
  lappend seeds {*}[net_drivers $old]
}

# PLACEMENT
# A new cell is drawn to the drivers of its inputs, to the loads of its
# outputs and to the other new cells on its nets. Loads of a reused net are
# left out, since on a wide register bus they are spread over the block.
set new_cells [concat $new_flops $new_gates $eco_ties]
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] $inst
}
set anchors [dict create]
set links [dict create]
foreach inst $new_cells {
  set fixed {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drives [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[dict exists $is_new $name]} {
        lappend others $name
      } elseif {$drives || [$other isOutputSignal]} {
        lappend fixed [pin_center $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend fixed [bterm_center $bterm]
    }
  }
  dict set anchors [$inst getName] $fixed
  dict set links [$inst getName] $others
}

set middle [mean_point [concat {*}[dict values $anchors]]]
set position [dict create]
dict for {name fixed} $anchors {
  dict set position $name [expr {[llength $fixed] ? [mean_point $fixed] : $middle}]
}
for {set round 0} {$round < 30} {incr round} {
  set moved [dict create]
  dict for {name fixed} $anchors {
    set points [concat $fixed [lmap other [dict get $links $name] {dict get $position $other}]]
    dict set moved $name [expr {[llength $points] ? [mean_point $points] : [dict get $position $name]}]
  }
  set position $moved
}
dict for {name point} $position {
  set inst [dict get $is_new $name]
  set master [$inst getMaster]
  $inst setLocation [expr {int([lindex $point 0] - [$master getWidth] / 2)}] [expr {int([lindex $point 1] - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN ENABLE
# A new flop takes the clock leaf and scan enable net of the nearest flop
# with the same clock source. A leaf takes at most four new flops, so that
# its load stays near what the tree was balanced for.
set old_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend old_flops [list $inst {*}[inst_center $inst]]
  }
}
set leaf_flops [dict create]
foreach inst $new_flops entry $eco_flops {
  set source [list {*}[lindex $entry 2] 0]
  lassign [inst_center $inst] x y
  set nearest [lsort -real -index 1 [lmap flop $old_flops {
    list [lindex $flop 0] [expr {hypot([lindex $flop 1] - $x, [lindex $flop 2] - $y)}]
  }]]
  set leaf NULL
  foreach candidate $nearest {
    set flop [lindex $candidate 0]
    set net [[$flop findITerm CLK] getNet]
    if {[dict exists $leaf_flops [$net getName]] && [dict get $leaf_flops [$net getName]] >= 4} {
      continue
    }
    if {[clock_source $flop] eq $source} {
      set leaf $net
      break
    }
  }
  if {$leaf eq "NULL"} {
    error "no clock leaf on [lindex $entry 2] found for [$inst getName]"
  }
  dict incr leaf_flops [$leaf getName]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
}
puts "eco: [llength $new_flops] new flops on [dict size $leaf_flops] clock leaves: $leaf_flops"

# SCAN CHAIN
# The new flops take the place of the first removed flop in its chain, in
# nearest-neighbour order from it, and the links of any further removed
# flop are joined.
set splice ""
foreach name $eco_removed_flops {
  set inst [$block findInst $name]
  set previous [[$inst findITerm SI] getNet]
  set loads [scan_loads [[$inst findITerm QN] getNet]]
  if {![llength $loads]} {
    error "$name has nothing behind it in its scan chain"
  }
  if {$splice eq ""} {
    lassign [scan_chain_of $previous] port depth
    set before_link [lindex [net_drivers $previous] 0]
    lassign [inst_center $inst] x y
    set left $new_flops
    while {[llength $left]} {
      set next [lindex [lsort -real -index 1 [lmap flop $left {
        lassign [inst_center $flop] flop_x flop_y
        list $flop [expr {hypot($flop_x - $x, $flop_y - $y)}]
      }]] 0 0]
      set left [lsearch -all -inline -not -exact $left $next]
      [$next findITerm SI] connect $previous
      set previous [[$next findITerm QN] getNet]
      lassign [inst_center $next] x y
    }
    set splice "$port, between $before_link and the successor of $name, $depth flops from the port"
  }
  foreach load $loads {
    $load disconnect
    $load connect $previous
  }
}
puts "stitch: [llength $new_flops] flops spliced into the chain from $splice"

# DEAD LOGIC
# The removed flops go first. Then any cell that drives nothing is removed,
# back through its inputs, starting from the old nets of the changed pins.
foreach name $eco_removed_flops {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend seeds {*}[net_drivers [$iterm getNet]]
    }
  }
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    lappend seeds [[$iterm getInst] getName]
  }
}

set swept {}
set pending [lsort -unique $seeds]
while {[llength $pending]} {
  set next {}
  foreach name $pending {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [is_sequential $inst]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set loaded 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {!$outputs || $loaded} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    lappend swept [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    # Nets are taken in name order. Sorted as object handles, whose text
    # holds a memory address, they were destroyed in an order that followed
    # the session's heap layout, and with it the free list that the written
    # database keeps.
    foreach net [lmap name [lsort -unique $nets] {$block findNet $name}] {
      lappend next {*}[net_drivers $net]
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  set pending [lsort -unique $next]
}
puts "eco: [llength $eco_removed_flops] flops removed, [llength $swept] dead cells swept"
set channel [open $work/swept.txt w]
puts $channel [join $swept \n]
close $channel

# Every net with a load has a driver.
set undriven {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [net_driver $net] ne "NULL"} {
    continue
  }
  set port_driven 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port_driven 1
    }
  }
  if {!$port_driven && [llength [$net getITerms]]} {
    lappend undriven [$net getName]
  }
}
if {[llength $undriven]} {
  error "[llength $undriven] nets have loads and no driver: [lrange $undriven 0 9]"
}

# HOLD ON THE ECO'S PATHS
# Hold is repaired only on the endpoints behind a new cell or a changed pin.
# Every other endpoint within the margin gets a false hold path for the
# repair, so that the closed paths keep their cells and wires. On the first
# incremental trial the new handler_access_reg missed the table's 50 ps hold
# at its ce_in pins by 5.5 ps with the closed block's SPEF under the
# placement estimate, and met it by 5.1 ps on the estimate alone, which is
# what the repair reads. The ECO's endpoints are therefore repaired to 15 ps.
set eco_hold_margin_ps 15
read_route_constraints
estimate_parasitics -placement
set eco_sources {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend eco_sources [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
foreach entry $eco_reconnect {
  lappend eco_sources [join [lrange $entry 0 1] /]
}
set eco_endpoints [dict create]
set source_pins [lmap name $eco_sources {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "pin $name of the ECO not found in the timing graph"
  }
  set pin
}]
foreach pin [get_fanout -from $source_pins -endpoints_only -flat] {
  dict set eco_endpoints [get_full_name $pin] 1
}
set closed_endpoints {}
foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $eco_hold_margin_ps -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {![dict exists $eco_endpoints [get_full_name $endpoint]]} {
    lappend closed_endpoints $endpoint
  }
}
if {[llength $closed_endpoints]} {
  set_false_path -hold -to $closed_endpoints
}
set hold_before [worst_slack -scene FF -min]
set cells_before [llength [$block getInsts]]
set_placement_padding -global -left $place_padding -right $place_padding
repair_timing -hold -setup_margin $setup_margin_ps -hold_margin $eco_hold_margin_ps
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts [format "eco: %d endpoints behind the ECO, %d closed endpoints left out, hold at FF %.1f ps before and %.1f ps after %d hold cells" \
  [dict size $eco_endpoints] [llength $closed_endpoints] $hold_before [worst_slack -scene FF -min] $hold_cells]

# LEGALIZATION
# New cells take the flow's padding, which the repair stage checks.
eco_legalize
check_placement -verbose
global_connect

# ROUTED EXTENT KEPT
# The top routes over the dispatch's edges up to the obstructions of its
# closed abstract, which cover the extent of the closed block's routed
# shapes on each layer. On the third ECO run the rerouted block reached
# 0.181 um from its west edge on M4 to M6 where the closed one stopped at
# 0.229 um, and sign-off's routing check of the top over the ECO found M5
# and M6 spacing violations between that abstract and a top net 0.151 um
# inside the dispatch. Each routing layer of the closed abstract's
# obstructions therefore gets routing blockages over the strips between its
# rectangle and the die edge while the ECO routes, so that its new wires
# stay inside it. They are removed again before the database is written.
set closed_lef $::env(ECO_CLOSED_LEF)
set channel [open $closed_lef]
set lef_text [read $channel]
close $channel
if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef_text -> obs_text]} {
  error "no obstructions found in $closed_lef"
}
set die [$block getDieArea]
set edge_blockages {}
set dbu [$block getDbUnitsPerMicron]
set layer ""
foreach line [split $obs_text \n] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    error "unparsed line in the obstructions of $closed_lef: $line"
  }
  set tech_layer [[$db getTech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "layer $layer of $closed_lef is not in the technology"
  }
  if {[$tech_layer getType] ne "ROUTING"} {
    continue
  }
  lassign [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}] x1 y1 x2 y2
  foreach strip [list \
    [list [$die xMin] [$die yMin] $x1 [$die yMax]] \
    [list $x2 [$die yMin] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] $y1] \
    [list [$die xMin] $y2 [$die xMax] [$die yMax]]] {
    lassign $strip sx1 sy1 sx2 sy2
    if {$sx2 > $sx1 && $sy2 > $sy1} {
      lappend edge_blockages [list $layer $sx1 $sy1 $sx2 $sy2]
    }
  }
}
if {![llength $edge_blockages]} {
  error "no routing blockage made from $closed_lef"
}
puts "eco: [llength $edge_blockages] routing blockages keep the ECO's routing inside the closed abstract's obstructions"

# ROUTING
set eco [eco_finish_routing $results/5_eco.odb $results/5_route.odb $edge_blockages]
set channel [open $results/eco/moved_nets.txt w]
puts $channel [join [dict get $eco moved_nets] \n]
close $channel

# CHECKS
set chains_after [lmap entry $chains_before {
  list [lindex $entry 0] {*}[scan_chain_of [[$block findBTerm [lindex $entry 0]] getNet]]
}]
puts "stitch: chains before $chains_before, after $chains_after"
set die [$block getDieArea]
set pins_kept [expr {[partition_pins] eq $pins_before}]
set outline_kept [expr {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] eq $outline}]
if {!$pins_kept || !$outline_kept} {
  error "the partition's pins or outline changed"
}
# A round with router violations is kept under another name, so that make
# never takes it for the stage's result.
if {[dict get $eco router_violations]} {
  file rename -force $results/5_route.odb $results/5_route.failed.odb
  error "[dict get $eco router_violations] router violations left, see 5_route.drc.rpt"
}
set runtime [expr {[clock seconds] - $start}]

# REPORT
set channel [open $results/5_eco.report w]
puts $channel "HANDLER BASE ECO"
puts $channel [format "%-26s %s" level $level]
puts $channel [format "%-26s %s" input $closed]
puts $channel [format "%-26s %d" cells_added [dict get $eco cells_added]]
puts $channel [format "%-26s %d" cells_removed [dict get $eco cells_removed]]
puts $channel [format "%-26s %d" cells_moved [dict get $eco cells_moved]]
puts $channel [format "%-26s %d" new_flops [llength $new_flops]]
puts $channel [format "%-26s %d" removed_flops [llength $eco_removed_flops]]
puts $channel [format "%-26s %d" copied_gates [llength $eco_gates]]
puts $channel [format "%-26s %d" swept_cells [llength $swept]]
puts $channel [format "%-26s %d" nets_new [dict get $eco nets_new]]
puts $channel [format "%-26s %d" nets_changed [dict get $eco nets_changed]]
puts $channel [format "%-26s %d" nets_without_access [dict get $eco nets_access]]
puts $channel [format "%-26s %d" nets_moved_by_router [dict get $eco nets_moved]]
puts $channel [format "%-26s %d" router_violations [dict get $eco router_violations]]
puts $channel [format "%-26s %d" antenna_nets [dict get $eco antenna_nets]]
puts $channel [format "%-26s %d" edge_blockages [llength $edge_blockages]]
puts $channel [format "%-26s %s" scan_chain $splice]
puts $channel [format "%-26s %s" scan_chains_before $chains_before]
puts $channel [format "%-26s %s" scan_chains_after $chains_after]
puts $channel [format "%-26s %s" pins_and_order_kept [expr {$pins_kept ? "yes" : "no"}]]
puts $channel [format "%-26s %s" outline_kept [expr {$outline_kept ? "yes" : "no"}]]
puts $channel [format "%-26s %d s" runtime $runtime]
close $channel

puts [format "route: %s handler base, %d cells added, %d removed, %d moved, %d nets rerouted, %d router violations, %d antenna nets, %d s" \
  $level [dict get $eco cells_added] [dict get $eco cells_removed] [dict get $eco cells_moved] \
  [expr {[dict get $eco nets_new] + [dict get $eco nets_changed] + [dict get $eco nets_access] + [dict get $eco nets_moved]}] \
  [dict get $eco router_violations] [dict get $eco antenna_nets] $runtime]
