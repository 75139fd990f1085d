source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_route.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# HOLD CELLS ON INPUT PORT NETS
# Runs after the flow's global route stage, on its database. The ECO's new
# flops load some of the capture leaves of the input port registers, whose
# clocks then come a few ps later, and the stage's hold repair puts delay
# cells on ports' own nets in front of the kept port paths, with more delay
# than hold needs. On the dispatch of commit e7ba6bc it put 21 HB2 cells
# there. One of them (hold3334, in front of hold2776 on desc_len[3]) took
# setup at SS against the port budget from about +93 ps to -108.9 ps, and
# with a BUFx2 in its place the path still read -11.0 ps, with 50.9 ps of
# hold at FF. Each such delay cell, one that an input port drives and whose
# output net is not among the kept paths' (do-not-touch), and whose path
# misses the flow's setup margin at SS, is therefore removed where hold at
# FF through it, less its own delay there, keeps the flow's margin and this
# much more for the wires that change. Otherwise it moves to a buffer of the
# same outline where hold then keeps the margin, and otherwise it stays.
# The others stay too, since the ECO's hold swap wants 12 ps on port paths.
set port_hold_buffer BUFx2_ASAP7_75t_R
set port_hold_removal_margin_ps 5.0

open_route_stage 5_grt
read_route_constraints
estimate_parasitics -global_routing
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $port_hold_buffer]
if {$buffer eq "NULL"} {
  error "no master $port_hold_buffer"
}
set hold_start [worst_slack -scene FF -min]

# Early arrival at FF on a pin, the earlier of rise and fall.
proc early_arrival_ff {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

global_route -start_incremental
set removed {}
set moved 0
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk scan_en}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![string match HB* [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] isDoNotTouch]} {
      continue
    }
    set name [$inst getName]
    set pin [get_pins $name/Y]
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    if {$setup_before >= $setup_margin_ps} {
      incr kept
      continue
    }
    set delay_ff [expr {[early_arrival_ff $pin] - [early_arrival_ff [get_pins $name/A]]}]
    if {$hold_before - $delay_ff >= $hold_margin_ps + $port_hold_removal_margin_ps} {
      puts [format "eco: %s (%s) on %s removed, hold at FF %.1f ps less %.1f ps of its own delay; setup at SS %.1f ps" \
        $name [$master getName] [$bterm getName] $hold_before $delay_ff $setup_before]
      lappend removed $name
      continue
    }
    if {[$buffer getWidth] != [$master getWidth] || [$buffer getHeight] != [$master getHeight]} {
      puts [format "eco: %s (%s) on %s kept, no buffer of its outline; hold at FF %.1f ps, setup at SS %.1f ps" \
        $name [$master getName] [$bterm getName] $hold_before $setup_before]
      incr kept
      continue
    }
    $inst swapMaster $buffer
    set hold_after [get_property $pin slack_min]
    set setup_after [get_property $pin slack_max]
    if {$hold_after < $hold_margin_ps} {
      $inst swapMaster $master
      puts [format "eco: %s (%s) on %s kept, hold at FF would be %.1f ps; setup at SS %.1f ps" \
        $name [$master getName] [$bterm getName] $hold_after $setup_before]
      incr kept
      continue
    }
    puts [format "eco: %s on %s from %s to %s, hold at FF %.1f to %.1f ps, setup at SS %.1f to %.1f ps" \
      $name [$bterm getName] [$master getName] $port_hold_buffer $hold_before $hold_after $setup_before $setup_after]
    incr moved
  }
}
# The removed cells' loads join the port's net, and the cell and its output
# net go.
foreach name $removed {
  set inst [$block findInst $name]
  set port_net [[$inst findITerm A] getNet]
  set cell_net [[$inst findITerm Y] getNet]
  if {[llength [$cell_net getBTerms]]} {
    error "$name drives a port"
  }
  foreach iterm [$cell_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $cell_net
}
global_route -end_incremental -congestion_report_file $results/5_grt.congestion_port.rpt
estimate_parasitics -global_routing
puts "eco: hold cells on input port nets: [llength $removed] removed, $moved moved to $port_hold_buffer, $kept kept"
set hold_end [worst_slack -scene FF -min]
if {$hold_end < min($hold_start, $hold_margin_ps) - 0.05} {
  error [format "worst hold at FF fell from %.1f to %.1f ps" $hold_start $hold_end]
}

# PIN ACCESS
# Access points are computed again for the changed cells, on one thread as
# in the global route stage.
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set_thread_count 1
pin_access
set_thread_count $::env(THREADS)

report_route_stage 5_grt
write_db $results/5_grt.odb
