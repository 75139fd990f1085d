# CORNERS
# From the clock tree on, setup is repaired and judged at the slow corner and
# hold at the fast one, both loaded in one session.
set route_corners {SS FF}

# CLOCK TREE
# LVT buffers cut the insertion delay by about 80 ps against RVT at the slow
# corner. Clusters of 20 flops within 25 um keep the leaf wires short, which
# took 30% of the hold endpoints off the dispatch against 30 within 60 um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 25
set clock_gate_cluster_size 8
set clock_gate_cluster_diameter 25
set clock_wire_layer M5
set clock_bottom_layer M4

# SRAM clock pins are left off the tree and then fed by a buffer of their
# own from the branch this many levels above the nearest flops. Their own
# buffer keeps the 25 fF clock pin off the flops' leaves, and the macros are
# clocked 10 to 15 ps before the mean flop, which eases the 50 ps hold of
# their inputs and gives their read data the same time.
set sram_tap_levels 2
set sram_clock_buffer BUFx8_ASAP7_75t_L

# Gates whose flops arrive early get a buffer in front for each step, and
# late gates move up the tree. At the top, late leaves move up as well.
set clock_balance_buffer BUFx2_ASAP7_75t_L
set clock_balance_step_ps 20
# A partition's clock pin loads a BUFx2 with 56 to 59 ps at SS against 19 to
# 23 ps for a BUFx2 in front of it, so the buffers in front of a partition
# are BUFx8, whose steps are nearer the balance step. The one next to the
# pin is then tuned among these cells, a few ps apart at SS.
set partition_balance_buffer BUFx8_ASAP7_75t_L
set partition_tune_buffers {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
}
set raise_late_leaves [dict get {mdu_bank 0 mdu_dispatch 0 mdu_top 1} $::env(LEVEL)]

# REPAIR
# The platform bars every xp cell, the HB delay cells too. HB1 and HB2 are
# freed for hold repair, which then needs about half the cells that BUFx2
# does and keeps the rows behind the input pins legal. HB3 and HB4 stay
# barred, since on the input ports they took more than the setup budget at
# the slow corner.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set setup_margin_ps 10
# A trial route of the top lost up to 10 ps of hold at FF between global and
# detailed routing, on shift paths from gated to free branches, so the top
# keeps 10. At 15 its hold cells nearly doubled and crowded the lanes.
# Inside the top, a partition's own paths time 3 to 6 ps worse than alone
# (flat timing of the second top layout), and a partition lost about 3 ps
# from repair to sign-off, so paths inside a bank keep 11. Its port paths
# keep 5: at 11 the hold cells on the inputs took up to 92 ps of the setup
# budget. The dispatch keeps 5 inside as well, since at 11 the legalizer
# found no room for the hold cells behind its pins (DPL-0036).
set hold_margin_ps [dict get {mdu_bank 5 mdu_dispatch 5 mdu_top 10} $::env(LEVEL)]
set internal_hold_margin_ps [dict get {mdu_bank 11 mdu_dispatch 5 mdu_top 10} $::env(LEVEL)]

proc repair_hold {} {
  global setup_margin_ps hold_margin_ps internal_hold_margin_ps
  repair_timing -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
  if {$internal_hold_margin_ps <= $hold_margin_ps} {
    return
  }
  set inputs [delete_from_list [all_inputs] [get_ports clk]]
  set_false_path -hold -from $inputs
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -setup_margin $setup_margin_ps -hold_margin $internal_hold_margin_ps
  unset_path_exceptions -hold -from $inputs
  unset_path_exceptions -hold -to [all_outputs]
}

# LEGALIZING REPAIR CELLS
# At the top, repair cells crowd the lanes and the legalizer may carry a cell
# up to 60 um, which once left a clock buffer 166 ps of wire from its flops
# and a scan input with 633 ps of slew. The top therefore legalizes its
# clock tree once after balancing, keeps the tree's drivers locked while
# repair cells are legalized, and repairs slew in every round of global
# route, not only in the first.
set legalize_after_balance [dict get {mdu_bank 0 mdu_dispatch 0 mdu_top 1} $::env(LEVEL)]
set lock_clock_drivers [dict get {mdu_bank 0 mdu_dispatch 0 mdu_top 1} $::env(LEVEL)]
set slew_repair_rounds [dict get {mdu_bank {1} mdu_dispatch {1} mdu_top {1 2 3}} $::env(LEVEL)]
# The top's data buses from the ingress head to the bus registers in front
# of each bank cross the die, and the worst of them came out of detailed
# routing at 358.6 and 371.7 ps in two builds, against the 320 ps limit and
# 256 ps aimed at in global route. The top therefore repairs slew there to
# 30% under the limit.
set route_slew_margin [dict get {mdu_bank 20 mdu_dispatch 20 mdu_top 30} $::env(LEVEL)]

proc legalize_repair {} {
  global place_max_displacement lock_clock_drivers
  set locked {}
  if {$lock_clock_drivers} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
          break
        }
      }
    }
  }
  detailed_placement -max_displacement $place_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# TOP FLOPS AGAINST THE PARTITIONS
# Flat timing (make flat-timing) counts the port budgets and the port
# register check from the mean clock arrival over every flop of the design,
# each flop taken midway between its early and late arrival. On the routed
# top of commit c4cfe32 the top's own 3,157 flops arrived at 515.4 ps at SS,
# the partitions' at about 562 ps, so an input path of the top with 40.6 ps
# of setup at the top's sign-off read -4.4 ps flat, and three u_bank2 port
# registers lay +32.1 ps from the flat mean against the 30 ps limit.
#
# The tree stage (PARTITION CLOCKS in cts.tcl) therefore takes each
# partition's flops the mean latency that its slow view session measured
# (views/NAME_slow.clock) after its clock pin, and balances both sides by the
# same mean at SS. Two offsets, measured on the release top of commit
# 37e9428 (5_cts.odb with placement estimates against 5_route.odb with its
# extracted SPEF, and flat timing), are added to that:
# - Flat timing puts each partition's flops 9.1 to 9.3 ps later behind its
#   clock pin than the view's mean, in each of the five instances. The view
#   session times the clock port without input slew. There, a BUFx2 drove
#   each bank's pin. With the BUFx8 and BUFx12f that this stage now puts
#   there, the offset came out at 1.7 to 3.1 ps instead, so the first top
#   built with this stage, at 9.2 ps, landed 7.8 ps after the partitions in
#   flat timing. The setting is the middle of the new range.
# - The top's flops arrived 49.8 ps earlier routed than estimated, the
#   partitions' clock pins 36.8 ps earlier (mean over their flops). The
#   estimates take every clock wire as M5. Of eight trunk nets compared, six
#   routed with 25 to 48% less wire capacitance than estimated and two with
#   8 and 14% more. That drift did not repeat: a later top aimed 15.4 ps
#   ahead landed 15.1 ps after the partitions. The swap stage can only
#   delay the top's flops, so the tree stage aims them at the partitions
#   with no lead, and routing leaves them on target or early.
set partition_view_offset_ps 2.4
set partition_route_lead_ps 0.0

# The swap stage measures both sides again on the routed database, the same
# way, and where the top's flops are still more than this tolerance early it
# moves delay buffers that clock only the top's flops to the slower
# threshold flavour.
set balance_top_flops [dict get {mdu_bank 0 mdu_dispatch 0 mdu_top 1} $::env(LEVEL)]
set balance_top_tolerance_ps 5.0
# A balance stays only if the top's worst hold at FF after it is at or above
# the lower of its value before and this floor, and setup at SS likewise
# against setup_margin_ps.
set balance_hold_floor_ps 5.0
# The swap stage brings the top's paths that end at a partition's pin to
# this much setup at SS, by moving the top's cells on them from the R to the
# L flavour, each swap kept only if the path gains and hold at FF keeps its
# worst value (or the floor above) with no more endpoints under the floor.
# make view-accuracy fails where a partition pin reads more than 10 ps more
# setup against the views than flat timing (at most 6.4 ps on the release
# layout). The top's sign-off also counts its port budgets from the top's
# own flops, which arrived 9.0 ps before the flat mean at SS in the release
# run, so a path from a top port into a partition reads that much less
# flat. The guard covers both, rounded up. On a copy of the release top's
# routed database with the slew-table views it moved one cell, and left the
# worst such path (scan_in[3] to u_bank1/scan_in[1]) at +8.9 ps flat.
set partition_input_guard_ps [dict get {mdu_bank 0 mdu_dispatch 0 mdu_top 20} $::env(LEVEL)]

# The clock pins of the flops: sequential cells that are neither macros nor
# clock gates.
proc flop_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      error "flop [$inst getName] ([$master getName]) has no CLK pin"
    }
    lappend pins [$inst getName]/CLK
  }
  return $pins
}

# Early and late rise arrival at SS of a clock pin. With both corners
# loaded, the pin properties give the late arrival at SS but the early one
# at FF.
proc clock_arrival_ss {pin} {
  sta::redirect_string_begin
  report_arrival -scene SS -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at SS on $pin: $text"
  }
  list $early $late
}

# Mean of early and late arrival at SS over clock pins.
proc mean_arrival_ss {pins} {
  set total 0.0
  foreach pin $pins {
    lassign [clock_arrival_ss $pin] early late
    set total [expr {$total + $early + $late}]
  }
  expr {$total / (2.0 * [llength $pins])}
}

# The flop count and mean flop latency that a partition's view session
# wrote (write_views.tcl), as a dict.
proc read_view_clock {name role} {
  set path [file rootname [handoff_view $name $role]].clock
  set channel [open $path]
  set found {}
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(flops|early_mean|late_mean) ([0-9.]+)$} $line -> key value]} {
      error "unparsed line in $path: $line"
    }
    dict set found $key $value
  }
  close $channel
  foreach key {flops early_mean late_mean} {
    if {![dict exists $found $key]} {
      error "$path gives no $key"
    }
  }
  return $found
}

# Mean arrival at SS of a partition instance's flops: the mean at its clock
# pin, the view's mean latency and the offset to flat timing.
proc partition_flops_ss {inst} {
  global partition_view_offset_ps
  set view [read_view_clock [[$inst getMaster] getName] slow]
  lassign [clock_arrival_ss [$inst getName]/clk] early late
  expr {($early + $late + [dict get $view early_mean] + [dict get $view late_mean]) / 2 + $partition_view_offset_ps}
}

# GLOBAL ROUTING
set routing_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# DETAILED ROUTING
set droute_end_iteration 64

# FILL
# Decap cells are left out, since after routing they can break spacing to
# the wires. The finish adds the same cells in every threshold flavour used.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# HAND-OFF VIEWS
set view_corners {slow SS typical TT fast FF}

# SESSION
# Both corners are read before the database. open.tcl reads the slow corner
# alone, and OpenSTA can't add a corner once a library is loaded.
# From the clock tree on, the top reads each partition by its hand-off timing
# views, one per corner, whose clock tree paths the tree builder balances.
# Placement used the views of the placed partitions, whose abstracts are the
# same.
proc partition_liberty {corner} {
  global partitions view_corners
  set role [dict get [lreverse $view_corners] $corner]
  lmap name $partitions {handoff_view $name $role}
}

proc open_route_stage {stage} {
  global route_corners platform_dir place_flavours macro_liberty dont_use_place clock_wire_layer hold_cells
  define_corners {*}$route_corners
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  foreach corner $route_corners {
    foreach lib [concat [kit_liberty $corner $place_flavours] $macro_liberty [partition_liberty $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(RESULTS)/$stage.odb
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_place
  unset_dont_use [get_lib_cells [lmap cell $hold_cells {format */%s $cell}]]
}

# PORT GUARD BAND
# A partition's port paths lost 18 to 40 ps of setup between global and
# detailed routing at commit dfdaddb: the capture tree came out faster than
# its estimate, and the wire from a register to its pin slower. While the
# clock tree and global route stages repair, each outside budget is widened
# by this much, so the repaired port paths keep that margin. The reports of
# the finish stage, like sign-off, read the budgets alone.
set port_guard_ps 30

# The constraints as sign-off reads them, with port budgets counted from the
# built tree. Scan_en is then left free, so that repair also sees the hold
# paths of shift mode, and its setup is dropped, because sign-off times it in
# shift mode at 10 ns only. With a guard above zero, a partition's -max port
# delays are set again, from the share that its constraints give the outside
# (their PARTITION PORTS section), plus the guard.
proc read_route_constraints {{guard_ps 0}} {
  set ::clock_tree_built 1
  set sdc $::env(CONSTRAINTS_DIR)/$::env(LEVEL).func.sdc
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  if {$guard_ps == 0 || $::env(LEVEL) eq "mdu_top"} {
    return
  }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {![regexp {set budget \[expr \{([0-9.]+) \* \$period\}\]} $text -> share]} {
    error "no outside share of the period found in $sdc"
  }
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival clk]
  set guarded [expr {$share * [get_property [get_clocks clk] period] + $guard_ps}]
  set inputs [delete_from_list [all_inputs] [get_ports clk]]
  set_input_delay {*}$outside -max $guarded $inputs
  set_output_delay {*}$outside -max $guarded [all_outputs]
  puts "check: port budgets widened by $guard_ps ps to [format %.1f $guarded] ps for repair"
}

# STAGE REPORT
# Slack at both corners, the tree at the slow one, and the worst paths.
proc report_route_stage {stage} {
  global results level
  set block [ord::get_db_block]
  set report $results/$stage.timing
  set setup_wns [worst_slack -scene SS -max]
  set setup_tns [total_negative_slack -scene SS -max]
  set hold_wns [worst_slack -scene FF -min]
  set hold_tns [total_negative_slack -scene FF -min]

  sta::redirect_string_begin
  report_clock_latency -scenes SS
  set latency_text [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $latency_text -> earliest latest skew]} {
    error "no clock latency found in the report of $stage"
  }

  set clock_cells 0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match delaybuf* $name]} {
      incr clock_cells
    } elseif {[string match hold* $name]} {
      incr hold_cells
    }
  }
  set cells [llength [$block getInsts]]

  set channel [open $report w]
  puts $channel "SUMMARY"
  puts $channel [format "%-22s %s" level $level]
  puts $channel [format "%-22s %s" stage $stage]
  puts $channel [format "%-22s %d" instances $cells]
  puts $channel [format "%-22s %d" clock_tree_cells $clock_cells]
  puts $channel [format "%-22s %d" hold_buffers $hold_cells]
  puts $channel [format "%-22s %.1f ps" setup_wns_ss [expr {min(0, $setup_wns)}]]
  puts $channel [format "%-22s %.1f ps" setup_tns_ss $setup_tns]
  puts $channel [format "%-22s %.1f ps" setup_worst_ss $setup_wns]
  puts $channel [format "%-22s %.1f ps" setup_worst_ff [worst_slack -scene FF -max]]
  puts $channel [format "%-22s %.1f ps" hold_wns_ff [expr {min(0, $hold_wns)}]]
  puts $channel [format "%-22s %.1f ps" hold_tns_ff $hold_tns]
  puts $channel [format "%-22s %.1f ps" hold_worst_ff $hold_wns]
  puts $channel [format "%-22s %.1f ps" hold_worst_ss [worst_slack -scene SS -min]]
  puts $channel [format "%-22s %s to %s ps" clock_latency_ss $earliest $latest]
  puts $channel [format "%-22s %s ps" clock_skew_ss $skew]
  puts $channel ""
  puts $channel $latency_text
  close $channel

  report_clock_skew -scenes SS >> $report
  report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  puts [format "timing: %s %s, %d instances, %d in the clock tree, setup %.1f ps (tns %.1f) at SS, hold %.1f ps (tns %.1f) at FF, clock latency %s to %s ps, skew %s ps at SS" \
    $level $stage $cells $clock_cells $setup_wns $setup_tns $hold_wns $hold_tns $earliest $latest $skew]
}
