source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings_place.tcl
source $::env(FLOW_DIR)/settings_route.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# INPUT
# The routed database: 5_route, or at the top 5_skew, whose stage mends the
# clock tree after routing (clock_skew.tcl).
set routed [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_route"}]

# EXTRACTION
# Extraction rewrites every wire and drops the router's patches, so the
# routed database is extracted in a session of its own and only its SPEF is
# read here.
set extraction [format {
  set_thread_count %s
  read_db %s
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file %s
  write_spef %s
} $::env(THREADS) $results/$routed.odb $platform_dir/rcx_patterns.rules $results/5_swap.spef]
file delete $results/5_swap.spef
exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) << $extraction >& $results/logs/5_swap.extract.log
if {![file exists $results/5_swap.spef]} {
  error "the extraction of $routed.odb wrote no SPEF, see logs/5_swap.extract.log"
}

# The SPEF is read before the constraints as well as after them: the port
# budgets count from the flops' mean clock arrival when the constraints are
# read, and read before any SPEF that mean came from the placement's wire
# estimate. The dispatch's input port path from desc_src[8] then read
# +12.8 ps here and -0.6 ps in the finish stage, which reads the SPEF first.
open_route_stage $routed
foreach corner $route_corners {
  read_spef -corner $corner $results/5_swap.spef
}
read_route_constraints
foreach corner $route_corners {
  read_spef -corner $corner $results/5_swap.spef
}
set block [ord::get_db_block]

# SLEW AFTER ROUTING
# A few long nets come out of detailed routing just over the slew limit,
# which global routing had met with margin. Their drivers move to the next
# faster threshold flavour of the same cell, whose layout differs only in
# its implant, so no wire changes.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# The same cell in another threshold flavour, whose layout differs only in
# its implant, so that a swap changes no wire: NULL where the cell is not of
# flavour from, or where the twin is missing or has another outline.
proc flavour_twin {inst from to} {
  set master [$inst getMaster]
  if {![regexp "^(.*)_${from}\$" [$master getName] -> base]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}_$to]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}

# The cells on a timing path, in path order, without flops and macros. A
# cell shows once for each of its pins on the path.
proc data_path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend insts $inst
  }
  return $insts
}

# The cells' Liberty limit is 320 ps, and swapped nets are brought 5% under it.
# A driver without a faster twin, such as a partition's output or a cell
# already in the fastest flavour placed, is left as it is, and its net still
# counts against the limit.
set max_slew_ps 320
set slew_target_ps [expr {$max_slew_ps * 0.95}]
set faster_flavour {}
foreach {from to} {R L L SL} {
  if {$from in $place_flavours && $to in $place_flavours} {
    dict set faster_flavour $from $to
  }
}
set swapped {}
set kept {}
set worst_before 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set slew [worst_load_slew $net]
  if {$slew <= $slew_target_ps} {
    continue
  }
  set worst_before [expr {max($worst_before, $slew)}]
  set faster NULL
  if {[regexp {_([A-Z]+)$} [[$driver getMaster] getName] -> flavour] && [dict exists $faster_flavour $flavour]} {
    set faster [flavour_twin $driver $flavour [dict get $faster_flavour $flavour]]
  }
  if {$faster eq "NULL"} {
    lappend kept $net
    continue
  }
  $driver swapMaster $faster
  lappend swapped $net
}

set worst_after 0.0
foreach net [concat $swapped $kept] {
  set worst_after [expr {max($worst_after, [worst_load_slew $net])}]
}
puts [format "route: %s, %d drivers moved to a faster flavour for load slew over %.0f ps, %d without one, worst %.1f ps before and %.1f ps after" \
  $level [llength $swapped] $slew_target_ps [llength $kept] $worst_before $worst_after]
if {$worst_after > $max_slew_ps} {
  error [format "load slew %.1f ps is still over %.0f ps after the swap" $worst_after $max_slew_ps]
}

# TOP FLOPS AGAINST THE PARTITIONS
# See balance_top_flops in settings_route.tcl. The tree stage balanced the
# top's flops against the partitions' on placement estimates, and both are
# measured again here on the routed database, by the mean of early and late
# arrival at SS. Where the top's flops are still more than the tolerance
# early, they are grouped by the highest clock cell that clocks none of the
# partitions or macros, and in each group the buffers from there down,
# while each drives one clock cell, move from the L to the R flavour, one at
# a time, while that brings the group nearer to the shift the partitions
# need. Every group gets the same shift at SS, so the top's own skew stays
# as it was there; hold paths that the small differences at FF leave under
# the floor are mended after it (below). A threshold swap changes only the
# implant, so no wire changes.
proc clock_cell_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock cells from a clock pin up to the port, nearest first.
proc clock_cells_above {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    lappend cells $driver
    set input [clock_cell_input $driver]
    if {$input eq "NULL"} {
      error "clock cell [$driver getName] ([[$driver getMaster] getName]) has no A or CLK input"
    }
    set net [$input getNet]
  }
  return $cells
}

proc is_buffer {inst} {
  expr {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The top's flops: mean of early and late arrival at SS, and early arrival
# at FF.
proc top_flop_means {pins} {
  set fast {}
  foreach pin $pins {
    lappend fast [get_property [get_pins $pin] arrival_min_rise]
  }
  list [mean_arrival_ss $pins] [mean_of $fast]
}

# Moves the group's chain toward the shift. Where the chain ends at a cell
# that drives several clock cells short of the shift, each branch below it
# is taken on as a group of its own with the rest of the shift.
proc shift_group {root pins shift} {
  global balance_swaps balance_top_tolerance_ps
  set block [ord::get_db_block]
  set chain {}
  set inst [$block findInst $root]
  set last $inst
  while {$inst ne "NULL"} {
    set last $inst
    if {[is_buffer $inst]} {
      lappend chain $inst
    }
    set output [$inst findITerm [expr {[is_buffer $inst] ? "Y" : "GCLK"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      break
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    if {[llength $sinks] != 1} {
      break
    }
    set inst [lindex $sinks 0]
    if {![is_buffer $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
      break
    }
  }
  set probe [lindex $pins 0]
  set start [mean_arrival_ss [list $probe]]
  set moved 0.0
  set count 0
  foreach inst $chain {
    set slower [flavour_twin $inst L R]
    if {$slower eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    $inst swapMaster $slower
    set trial [expr {[mean_arrival_ss [list $probe]] - $start}]
    if {abs($trial - $shift) >= abs($moved - $shift)} {
      $inst swapMaster $master
      break
    }
    set moved $trial
    incr count
    lappend balance_swaps $inst $master
  }
  puts [format "route: group %s, %d flops, %d of %d chain buffers to R, %.1f of %.1f ps later at SS" $root [llength $pins] $count [llength $chain] $moved $shift]
  if {$shift - $moved <= $balance_top_tolerance_ps} {
    return
  }
  # Branches below the chain's last cell.
  set branches {}
  set direct 0
  foreach pin $pins {
    set above [clock_cells_above [$block findITerm $pin]]
    set index [lsearch -exact [lmap cell $above {$cell getName}] [$last getName]]
    if {$index < 0} {
      error "$pin is not below [$last getName]"
    }
    if {$index == 0} {
      incr direct
      continue
    }
    dict lappend branches [[lindex $above [expr {$index - 1}]] getName] $pin
  }
  if {$direct} {
    puts [format "route: group %s, %d flops on [$last getName] itself stay %.1f ps short" $root $direct [expr {$shift - $moved}]]
  }
  dict for {branch branch_pins} $branches {
    shift_group $branch $branch_pins [expr {$shift - $moved}]
  }
}

# The endpoints under a hold floor at FF, by name.
proc hold_under {floor} {
  set names {}
  foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return $names
}

# Whether an endpoint lies under the floor now that was not under it before.
# A count is not enough: the top's first launching-clock mend lifted
# core_launch_entry[31]_reg/SI over the floor and took rel_ctx[4]_reg/D,
# which shares its capture clock, from +17.4 to -0.2 ps, one endpoint for
# another.
proc hold_under_grew {before floor} {
  foreach name [hold_under $floor] {
    if {$name ni $before} {
      return 1
    }
  }
  return 0
}

# A hold path with no data cell left to swap, such as a scan path from one
# flop's output straight to the next one's scan input, can instead have the
# launching flop's own clock buffers moved to the R flavour, from the leaf
# up while they clock none of the partitions or macros. A swap is kept only
# if the path's endpoint gains, the worst hold at FF does not drop, no
# endpoint falls under the floor that was above it, the worst clock pin slew
# does not rise and setup holds as for the data path swaps.
proc mend_hold_at_launch_clock {launch endpoint} {
  global shared tried balance_swaps setup_before_balance setup_margin_ps balance_hold_floor_ps top_pins
  if {$launch eq "NULL" || ![[$launch getMaster] isSequential] || [[$launch getMaster] isBlock]} {
    return 0
  }
  set clock_pin [$launch findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return 0
  }
  set candidates {}
  foreach cell [clock_cells_above $clock_pin] {
    if {[dict exists $shared [$cell getName]]} {
      break
    }
    if {[is_buffer $cell] && [$cell getName] ni $tried && [flavour_twin $cell L R] ne "NULL"} {
      lappend candidates $cell
    }
  }
  if {![llength $candidates]} {
    return 0
  }
  set path_before [get_property [get_pins $endpoint] slack_min]
  set hold_before [worst_slack -scene FF -min]
  set under_before [hold_under $balance_hold_floor_ps]
  set clock_slew_before [clock_pin_slew $top_pins]
  foreach cell $candidates {
    set slower [flavour_twin $cell L R]
    lappend tried [$cell getName]
    set master [$cell getMaster]
    $cell swapMaster $slower
    if {[get_property [get_pins $endpoint] slack_min] < $path_before + 0.5 || \
        [worst_slack -scene FF -min] < $hold_before - 0.05 || \
        [hold_under_grew $under_before $balance_hold_floor_ps] || \
        [clock_pin_slew $top_pins] > $clock_slew_before + 0.05 || \
        [worst_slack -scene SS -max] < min($setup_before_balance, $setup_margin_ps) - 0.05} {
      $cell swapMaster $master
      continue
    }
    lappend balance_swaps $cell $master
    return 1
  }
  return 0
}

# Worst slew at SS over clock pins.
proc clock_pin_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max_rise])}]
  }
  return $worst
}

if {$balance_top_flops} {
  # The partitions' flops as the tree stage takes them, weighted by their
  # count. With SS and FF loaded, the early pin arrival is the FF one.
  set shared {}
  set weight 0
  set target_ss 0.0
  set target_ff 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL"} {
      error "macro [$inst getName] has no clk pin"
    }
    foreach cell [clock_cells_above $clock_pin] {
      dict set shared [$cell getName] 1
    }
    if {[$master getName] ni $partitions} {
      continue
    }
    set fast [read_view_clock [$master getName] fast]
    set flops [dict get $fast flops]
    set ss [partition_flops_ss $inst]
    set ff [expr {[get_property [get_pins [$inst getName]/clk] arrival_min_rise] + [dict get $fast early_mean]}]
    puts [format "route: %s flops %.1f ps at SS, %.1f ps early at FF" [$inst getName] $ss $ff]
    set target_ss [expr {$target_ss + $flops * $ss}]
    set target_ff [expr {$target_ff + $flops * $ff}]
    incr weight $flops
  }
  if {!$weight} {
    error "no partition found to balance the top's flops against"
  }
  set target_ss [expr {$target_ss / $weight}]
  set target_ff [expr {$target_ff / $weight}]

  # The top's flops, grouped by the highest clock cell that is not shared.
  set top_pins [flop_clock_pins]
  set groups {}
  foreach pin $top_pins {
    set root ""
    foreach cell [clock_cells_above [[ord::get_db_block] findITerm $pin]] {
      if {[dict exists $shared [$cell getName]]} {
        break
      }
      set root [$cell getName]
    }
    if {$root eq ""} {
      error "the clock of $pin has no cell of its own below the shared tree"
    }
    dict lappend groups $root $pin
  }
  lassign [top_flop_means $top_pins] top_ss top_ff
  set shift [expr {$target_ss - $top_ss}]
  puts [format "route: top flops %.1f ps at SS against the partitions' %.1f ps, %.1f ps early at FF against %.1f ps, %d groups" \
    $top_ss $target_ss $top_ff $target_ff [dict size $groups]]

  set balance_swaps {}
  set setup_before_balance [worst_slack -scene SS -max]
  set hold_before_balance [worst_slack -scene FF -min]
  if {$shift > $balance_top_tolerance_ps} {
    dict for {root pins} $groups {
      shift_group $root $pins $shift
    }
  }
  # The shifts match at SS, where they are measured, to within a swap, but
  # not quite at FF. Hold paths that end under the floor then get cells on
  # their data path moved to the R flavour, one swap a round, each kept only
  # if the worst setup at SS stays at or above the lower of its value before
  # the balance and setup_margin_ps. The same is done without a balance
  # where routing left hold under the floor: the top balanced by the tree
  # stage came out of routing with -2.1 ps at FF on a path between two of
  # its own flops (core_launch_ctx[7]_reg to u_read.context_bank[26]_reg),
  # which global route had repaired to its 10 ps margin.
  set hold_swaps 0
  set clock_hold_swaps 0
  set tried {}
  set mend [expr {[llength $balance_swaps] || $hold_before_balance < $balance_hold_floor_ps}]
  for {set round 1} {$mend && $round <= 300} {incr round} {
    set changed 0
    # Each path is read before any swap, since a swap or a new path search
    # frees the paths found before it.
    set records {}
    foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $balance_hold_floor_ps -group_path_count 300 -endpoint_path_count 1] {
      set start [get_cells -quiet -of_objects [get_property $path startpoint]]
      lappend records [list [get_full_name [get_property $path endpoint]] \
        [expr {$start eq "" ? "NULL" : [sta::sta_to_db_inst $start]}] [data_path_insts $path]]
    }
    foreach record $records {
      lassign $record endpoint launch insts
      foreach inst [lreverse $insts] {
        if {[$inst getName] in $tried || [flavour_twin $inst L R] eq "NULL"} {
          continue
        }
        lappend tried [$inst getName]
        set master [$inst getMaster]
        $inst swapMaster [flavour_twin $inst L R]
        if {[worst_slack -scene SS -max] < min($setup_before_balance, $setup_margin_ps) - 0.05} {
          $inst swapMaster $master
          continue
        }
        lappend balance_swaps $inst $master
        incr hold_swaps
        set changed 1
        break
      }
      if {$changed} {
        break
      }
      if {[mend_hold_at_launch_clock $launch $endpoint]} {
        incr clock_hold_swaps
        set changed 1
        break
      }
    }
    if {!$changed} {
      break
    }
  }
  puts "route: $hold_swaps data path cells and $clock_hold_swaps launching clock buffers moved to R for hold after the balance, [llength $tried] tried"

  lassign [top_flop_means $top_pins] top_ss_after top_ff_after
  set setup_after_balance [worst_slack -scene SS -max]
  set hold_after_balance [worst_slack -scene FF -min]
  puts [format "route: top flops %.1f ps at SS after %d swaps (partitions %.1f ps), %.1f ps early at FF (partitions %.1f ps); setup at SS %.1f to %.1f ps, hold at FF %.1f to %.1f ps" \
    $top_ss_after [expr {[llength $balance_swaps] / 2}] $target_ss $top_ff_after $target_ff \
    $setup_before_balance $setup_after_balance $hold_before_balance $hold_after_balance]
  foreach {side scene} {max SS min FF} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] 0]
    puts [format "route: worst %s path at %s after the balance, %s to %s, %.1f ps" $side $scene \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  if {$hold_after_balance < min($hold_before_balance, $balance_hold_floor_ps) - 0.05 || \
      $setup_after_balance < min($setup_before_balance, $setup_margin_ps) - 0.05} {
    foreach {inst master} $balance_swaps {
      $inst swapMaster $master
    }
    puts "route: balance refused for its setup or hold, [expr {[llength $balance_swaps] / 2}] swaps taken back"
  }
}

# PARTITION INPUTS
# See partition_input_guard_ps in settings_route.tcl.
if {$partition_input_guard_ps > 0} {
  set floor $balance_hold_floor_ps
  set hold_before_guard [worst_slack -scene FF -min]
  set under_before_guard [hold_under $floor]
  set guard_swaps {}
  set guard_tried {}
  set guarded {}
  for {set round 1} {$round <= 300} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $partition_input_guard_ps -group_path_count 2000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set owner [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
      if {$owner eq "NULL" || ![[$owner getMaster] isBlock]} {
        continue
      }
      set name [get_full_name $endpoint]
      set slack [get_property $path slack]
      if {![dict exists $guarded $name]} {
        dict set guarded $name $slack
      }
      foreach inst [data_path_insts $path] {
        if {[$inst getName] in $guard_tried || [flavour_twin $inst R L] eq "NULL"} {
          continue
        }
        lappend guard_tried [$inst getName]
        set master [$inst getMaster]
        $inst swapMaster [flavour_twin $inst R L]
        set gained [expr {[get_property [get_pins $name] slack_max] - $slack}]
        if {$gained < 0.5 || [worst_slack -scene FF -min] < min($hold_before_guard, $floor) - 0.05 || [hold_under_grew $under_before_guard $floor]} {
          $inst swapMaster $master
          continue
        }
        lappend guard_swaps [$inst getName]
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
  set worst_after {}
  dict for {name before} $guarded {
    lappend worst_after [list $name $before [get_property [get_pins $name] slack_max]]
  }
  puts [format "route: %d paths into partition pins under %.0f ps at SS, %d of the top's cells moved to L, %d tried, hold at FF %.1f to %.1f ps" \
    [dict size $guarded] $partition_input_guard_ps [llength $guard_swaps] [llength $guard_tried] $hold_before_guard [worst_slack -scene FF -min]]
  foreach row [lsort -real -index 2 $worst_after] {
    puts [format "route: partition pin %s, setup at SS %.1f to %.1f ps" {*}$row]
  }
}

# SETUP AFTER ROUTING
# Endpoints under route_setup_target_ps at SS get cells on their data path
# moved from R to L, one swap a round, each kept only if its endpoint gains
# at least 0.5 ps, the worst hold at FF stays at or above the lower of its
# value before and the hold floor, and no endpoint falls under that floor
# that was above it. Do-not-touch cells are passed over: the ECO's kept
# port paths carry the mark until its hold swap stage. The mended design's
# dispatch (commit 6d2a4ec) came out of its finish stage at -0.6 ps on an
# input port path (desc_src[8] to
# prefetch[1].u_prefetch.input_word[24]_reg), from -2.2 ps against budgets
# 30 ps wider at global route; the ECO's finish stage read 7.7 ps less
# setup than its swap stage, so the target is 12 ps. The top built after
# it came out of its finish stage at -9.9 ps on an input port path too
# (core_rd_pop_ctx[6] to pop_valid[7]_reg), so it has the same target. The
# bank is left as it was.
set route_setup_target_ps [dict get {mdu_bank 0 mdu_dispatch 12 mdu_top 12} $level]
if {$route_setup_target_ps > 0} {
  set floor $balance_hold_floor_ps
  set setup_before_swaps [worst_slack -scene SS -max]
  set hold_before_swaps [worst_slack -scene FF -min]
  set under_before_swaps [hold_under $floor]
  set setup_swaps {}
  set setup_tried {}
  for {set round 1} {$round <= 300} {incr round} {
    set records {}
    foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $route_setup_target_ps -group_path_count 300 -endpoint_path_count 1] {
      lappend records [list [get_full_name [get_property $path endpoint]] [get_property $path slack] [data_path_insts $path]]
    }
    set changed 0
    foreach record $records {
      lassign $record endpoint slack insts
      foreach inst $insts {
        if {[$inst getName] in $setup_tried || [$inst isDoNotTouch] || [flavour_twin $inst R L] eq "NULL"} {
          continue
        }
        lappend setup_tried [$inst getName]
        set master [$inst getMaster]
        $inst swapMaster [flavour_twin $inst R L]
        if {[get_property [get_pins $endpoint] slack_max] < $slack + 0.5 || \
            [worst_slack -scene FF -min] < min($hold_before_swaps, $floor) - 0.05 || \
            [hold_under_grew $under_before_swaps $floor]} {
          $inst swapMaster $master
          continue
        }
        lappend setup_swaps [$inst getName]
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
  puts [format "route: %s, %d cells moved to L for setup under %.0f ps at SS, %d tried, setup at SS %.1f to %.1f ps, hold at FF %.1f to %.1f ps" \
    $level [llength $setup_swaps] $route_setup_target_ps [llength $setup_tried] $setup_before_swaps [worst_slack -scene SS -max] \
    $hold_before_swaps [worst_slack -scene FF -min]]
}

write_db $results/5_swap.odb
