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

# PORT REGISTER LEAVES
# The clock nets of the closed block's port registers: the first registers
# behind each input but clk and scan_en, and the last in front of each
# output, as flat timing counts them. New flops stay off these nets (CLOCK
# AND SCAN ENABLE below). On the mended design's ECO (commit 9f80016)
# four new flops on clkbuf_leaf_59_clk_regs took its load from 17.0 to
# 26.6 fF and its flops' clock 13 ps later, and flat timing after the ECO
# read 41 port registers of u_dispatch up to 37.3 ps from the flat mean,
# against the 30 ps allowed.
# The cones are walked in the database, through combinational cells only.
proc cone_registers {net forward} {
  set registers {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set next {}
    foreach net $pending {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          lappend registers $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set pending $next
  }
  return $registers
}
set port_leaves [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk scan_en} || [$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach inst [cone_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      dict set port_leaves [[$clock getNet] getName] 1
    }
  }
}
if {![dict size $port_leaves]} {
  error "no clock net of a port register found"
}
puts "eco: [dict size $port_leaves] clock nets clock port registers and take no new flop"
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
# with the same clock source whose leaf clocks no port register. A leaf
# takes at most four new flops, so that its load stays near what the tree
# was balanced for.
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
    if {[dict exists $port_leaves [$net getName]] || \
        ([dict exists $leaf_flops [$net getName]] && [dict get $leaf_flops [$net getName]] >= 4)} {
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

# LEGALIZATION
# New cells take the flow's padding, which the repair stage checks.
set_placement_padding -global -left $place_padding -right $place_padding
eco_legalize
check_placement -verbose
global_connect

# ROUTING STARTS AGAIN
# A post-route ECO that kept the other nets' wires as held special wires
# routed clean by the router's count, but sign-off found 115 corner-spacing
# violations between rerouted and held nets on the dispatch (run record,
# post-route ECO). Three rounds that kept them as ordinary routed nets, with
# incremental global routing, still had 849 to 7,373 router violations when
# stopped after one to three passes of 10 to 15 minutes each (run record,
# the handler-base ECO on kept wires). The patched block therefore leaves
# here as a placed database, every signal wire and guide removed, and goes
# through the flow's own global route (with its setup and hold repair),
# detailed route, swap and finish stages. Every net is routed again, and
# sign-off's [frozen] check reports how many differ.
set cleared 0
foreach net [eco_signal_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  $net clearGuides
}

# ROUTED EXTENT KEPT
# The top routes over the dispatch's edges up to the obstructions of its
# closed abstract, which cover the extent of the closed block's routed
# shapes on each layer. On the third ECO run the rerouted block reached
# 0.181 um from its west edge on M4 to M6 where the closed one stopped at
# 0.229 um, and sign-off's routing check of the top over the ECO found M5
# and M6 spacing violations between that abstract and a top net 0.151 um
# inside the dispatch. Each routing layer of the closed abstract's
# obstructions therefore gets routing blockages over the strips between its
# rectangle and the die edge, so that the ECO's routing stays inside it. The
# hold swap stage removes them after detailed routing, as listed in
# eco/blockages.txt.
set closed_lef $::env(ECO_CLOSED_LEF)
set channel [open $closed_lef]
set lef_text [read $channel]
close $channel
if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef_text -> obs_text]} {
  error "no obstructions found in $closed_lef"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_blockages 0
set blockage_list {}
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
      odb::dbObstruction_create $block $tech_layer $sx1 $sy1 $sx2 $sy2
      lappend blockage_list [list $layer $sx1 $sy1 $sx2 $sy2]
      incr edge_blockages
    }
  }
}
if {!$edge_blockages} {
  error "no routing blockage made from $closed_lef"
}
set channel [open $work/blockages.txt w]
puts $channel [join $blockage_list \n]
close $channel
puts "eco: $edge_blockages routing blockages keep the ECO's routing inside the closed abstract's obstructions"

# INPUT PORT PATHS KEPT
# The closed block's input port paths sit in a narrow window: hold at FF
# wants about 45 ps from the port to the register, setup at SS allows about
# 220 ps, and a hold cell takes about four times as long at SS as at FF. The
# flow's global route stage repairs setup against port budgets widened by its
# port guard, so there these paths fail setup, and its unbuffer and threshold
# moves take hold cells off them or make them faster; its hold repair then
# puts back only the flow's 5 ps margin, which detailed routing used up. On
# the first ECO run hold2562 left the path from desc_slot[26] and hold was
# -3.0 ps at sign-off; on the second, 15 ps of port margin inserted here
# before the flow's stages failed setup at 164 endpoints, the repair removed
# 70 buffers and made 99 cells faster, and hold was -5.6 ps (6_final.timing
# and logs/5_grt.log of both runs). The buffers and delay cells between each
# input port and its first other cell are therefore kept: every net that one
# of them drives is marked do-not-touch, so that none of them can be removed,
# and each of them that a port does not drive directly is marked
# do-not-touch too, so that it keeps its size and flavour. A port's own loads
# stay free: with them marked, the stage's hold repair stopped on the port's
# net (RSZ-3009, insertBufferBeforeLoads with no loads, on desc_handler[0]).
# Those are locked in place as well: do-not-touch does not stop the
# legalizer, and on the mended design's ECO (commit 720feb8) the global
# route stage's legalization carried input1475, on the path from
# desc_args[30], 27 um away from the port corner where the closed block
# has it, and that path read -147.3 ps of setup at SS there. The swap stage
# after detailed routing clears every mark and lock.
set kept_port_cells 0
set kept_port_nets 0
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk scan_en}} {
    lappend port_nets [$bterm getNet]
  }
}
set depth 1
set seen [dict create]
while {[llength $port_nets]} {
  set next {}
  foreach net $port_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {$depth > 1} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
        incr kept_port_cells
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          [$output getNet] setDoNotTouch 1
          incr kept_port_nets
          lappend next [$output getNet]
        }
      }
    }
  }
  set port_nets $next
  incr depth
}
puts "eco: [dict size $seen] buffers and delay cells on input port paths kept, $kept_port_nets nets and $kept_port_cells cells marked do-not-touch"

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
write_db $results/5_cts.odb
set runtime [expr {[clock seconds] - $start}]

# REPORT
set channel [open $results/5_eco.report w]
puts $channel "HANDLER BASE ECO, NETLIST AND PLACEMENT"
puts $channel [format "%-26s %s" level $level]
puts $channel [format "%-26s %s" input $closed]
puts $channel [format "%-26s %d" cells_added [llength $new_cells]]
puts $channel [format "%-26s %d" cells_removed [expr {[llength $eco_removed_flops] + [llength $swept]}]]
puts $channel [format "%-26s %d" new_flops [llength $new_flops]]
puts $channel [format "%-26s %d" removed_flops [llength $eco_removed_flops]]
puts $channel [format "%-26s %d" copied_gates [llength $eco_gates]]
puts $channel [format "%-26s %d" swept_cells [llength $swept]]
puts $channel [format "%-26s %d" wires_removed $cleared]
puts $channel [format "%-26s %d" kept_port_cells [dict size $seen]]
puts $channel [format "%-26s %d" kept_port_nets $kept_port_nets]
puts $channel [format "%-26s %d" edge_blockages $edge_blockages]
puts $channel [format "%-26s %s" scan_chain $splice]
puts $channel [format "%-26s %s" scan_chains_before $chains_before]
puts $channel [format "%-26s %s" scan_chains_after $chains_after]
puts $channel [format "%-26s %s" pins_and_order_kept [expr {$pins_kept ? "yes" : "no"}]]
puts $channel [format "%-26s %s" outline_kept [expr {$outline_kept ? "yes" : "no"}]]
puts $channel [format "%-26s %d s" runtime $runtime]
close $channel

puts [format "eco: %s handler base, %d cells added, %d removed, %d wires removed for the flow's routing, %d s" \
  $level [llength $new_cells] [expr {[llength $eco_removed_flops] + [llength $swept]}] $cleared $runtime]
