source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/settings_floorplan.tcl
open_stage 2_scan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# PARTITIONS
# Bank p serves priority p. Banks 0 and 2 stand north, beside the lanes.
set banks {}
set dispatch ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mdu_bank {dict set banks [$inst getName] $inst}
    mdu_dispatch {set dispatch $inst}
  }
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  if {![dict exists $banks $name]} {
    error "no bank instance $name"
  }
}
if {[dict size $banks] != 4 || $dispatch eq ""} {
  error "the top needs four mdu_bank instances and one mdu_dispatch"
}
set bank_master [[dict get $banks u_bank0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set dispatch_width [um [[$dispatch getMaster] getWidth]]
set dispatch_height [um [[$dispatch getMaster] getHeight]]

# PARTITION GRID
# Bank ports are on M4 (0.048 um pitch) and rows are 0.27 um high, so banks
# stand on multiples of 2.16 um in y. Dispatch ports are on M5 (0.048 um
# pitch) and sites are 0.054 um wide, so the dispatch stands on 0.432 um
# steps in x from the core edge plus 0.216 um.
set bank_grid_y 2.16
set dispatch_grid_x 0.432
set dispatch_offset_x 0.216

# OUTLINE
# Two banks stacked on each side set the height, and the die is exactly
# twice as wide as it is high.
set south_y [snap $core_margin $bank_grid_y]
set north_y [snap [expr {$south_y + $bank_height}] $bank_grid_y]
set core_top [expr {$north_y + $bank_height}]
set die_height [expr {$core_top + $core_margin}]
set die_width [expr {2 * $die_height}]
if {abs($die_width / $site_width - round($die_width / $site_width)) > 1e-6} {
  error "die width $die_width um is off the site grid"
}
initialize_floorplan \
  -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set core_right [expr {$die_width - $core_margin}]

# LANE WIDTHS
# A lane carries every net of its north bank from north to south on the
# vertical layers M3, M5 and M7, about 64 tracks per um together. We plan
# 40% of those tracks for these nets, because the lane's own registers and
# repeaters wire locally on M2 and M3, the supply straps take part of M7,
# and the nets leave the bank edge on M4 and need room to turn. About 800
# nets of a bank then need about 31 um. The west lane also carries the
# router link down to the ingress, about 130 nets more.
set lane_track_use 0.40
set tracks_per_um 0.0
foreach name {M3 M5 M7} {
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [[$tech findLayer $name] getPitch]]}]
}

proc bank_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ne "clk"} {
      dict set nets [$net getName] 1
    }
  }
  return [dict size $nets]
}

set router_nets 0
foreach bterm [$block getBTerms] {
  if {[string match rtr_* [$bterm getName]]} {
    incr router_nets
  }
}
set west_nets [expr {[bank_nets [dict get $banks u_bank0]] + $router_nets}]
set east_nets [bank_nets [dict get $banks u_bank2]]
set west_lane [snap [expr {$west_nets / ($tracks_per_um * $lane_track_use)}] $site_width]
set east_lane [snap [expr {$east_nets / ($tracks_per_um * $lane_track_use)}] $site_width]

# CHANNELS
# The centre column is what the 2:1 outline leaves between the banks, more
# than the dispatch and both lanes need. The rest goes into four plain
# channels, one on each side of each lane. The outer two lie in front of
# the banks' port pins, where the nets leave on M4 and turn.
set max_channel 10.0
set column [expr {$core_right - $core_margin - 2 * $bank_width}]
set channel_width [snap_down [expr {($column - $dispatch_width - $west_lane - $east_lane) / 4}] $site_width]

set west_bank_x $core_margin
set east_bank_x [expr {$core_right - $bank_width}]
set column_left [expr {$west_bank_x + $bank_width}]
set column_right $east_bank_x
set west_lane_x [expr {$column_left + $channel_width}]
set dispatch_x [expr {$west_lane_x + $west_lane + $channel_width}]
set dispatch_x [expr {$core_margin + $dispatch_offset_x + round(($dispatch_x - $core_margin - $dispatch_offset_x) / $dispatch_grid_x) * $dispatch_grid_x}]
set dispatch_y [expr {$core_top - $dispatch_height}]
set east_lane_right [expr {$column_right - $channel_width}]
set east_lane_x [expr {$east_lane_right - $east_lane}]

set channels [list \
  [expr {$west_lane_x - $column_left}] \
  [expr {$dispatch_x - $west_lane_x - $west_lane}] \
  [expr {$east_lane_x - $dispatch_x - $dispatch_width}] \
  [expr {$column_right - $east_lane_right}] \
  [expr {$north_y - $south_y - $bank_height}]]
foreach width $channels {
  if {$width < -1e-6 || $width > $max_channel + 1e-6} {
    error [format "a channel of %.3f um, outside 0 to %.1f um" $width $max_channel]
  }
}

# PARTITION PLACEMENT
# Ports of mdu_bank are on its east edge and those of mdu_dispatch on its
# south edge, so the west banks stand R0 and the east banks MY, all facing
# the centre column, and the dispatch stands R0 at its north end.
set placements [list \
  u_bank0 $west_bank_x $north_y R0 \
  u_bank1 $west_bank_x $south_y R0 \
  u_bank2 $east_bank_x $north_y MY \
  u_bank3 $east_bank_x $south_y MY \
  [$dispatch getName] $dispatch_x $dispatch_y R0]
foreach {name x y orient} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {abs([um [$box xMin]] - $x) > 1e-3 || abs([um [$box yMin]] - $y) > 1e-3} {
    error "$name landed at [um [$box xMin]] [um [$box yMin]], not $x $y"
  }
}

# REGIONS OF TOP LOGIC
# Lanes and channels run beside the dispatch, the spine below it between
# the south banks. They go to a file for the checks and the picture. The
# bank fronts, each a lane or an end of the spine with the channel in front
# of that bank's pins, are kept in the database for the placer's lane step.
set lane_bottom $dispatch_y
set regions [list \
  west_lane $west_lane_x $lane_bottom [expr {$west_lane_x + $west_lane}] $core_top \
  east_lane $east_lane_x $lane_bottom $east_lane_right $core_top \
  spine $column_left $core_margin $column_right $lane_bottom]
set regions_file [open $results/3_floorplan.regions w]
foreach {name x0 y0 x1 y1} $regions {
  puts $regions_file [format "%-10s %9.3f %9.3f %9.3f %9.3f" $name $x0 $y0 $x1 $y1]
}
close $regions_file

set bank_fronts [list \
  north_west $column_left $lane_bottom [expr {$west_lane_x + $west_lane}] $core_top \
  south_west $column_left $core_margin [expr {$west_lane_x + $west_lane}] $lane_bottom \
  north_east $east_lane_x $lane_bottom $column_right $core_top \
  south_east $east_lane_x $core_margin $column_right $lane_bottom]
foreach {name x0 y0 x1 y1} $bank_fronts {
  odb::dbStringProperty_create $block region_$name [list $x0 $y0 $x1 $y1]
}

# ROWS AND TAPS
# The halo cuts the rows around each partition, and a hard blockage over
# the same area keeps global placement off it.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
foreach {name x y orient} $placements {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list \
    [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
    [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

# PINS
# Ports spread evenly over their span of an edge on M5, in the listed order
# from west to east.
proc port_names {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_edge_pins {names edge low high} {
  global block tech dbu die_height pin_length pin_spacing_tracks
  set layer [$tech findLayer M5]
  set usable {}
  foreach track [[$block findTrackGrid $layer] getGridX] {
    if {$track >= round($low * $dbu) && $track <= round($high * $dbu)} {
      lappend usable $track
    }
  }
  set count [llength $names]
  set step [expr {max($pin_spacing_tracks, [llength $usable] / $count)}]
  if {$step * ($count - 1) >= [llength $usable]} {
    error "$count pins do not fit between $low and $high um on the $edge edge"
  }
  set index [expr {([llength $usable] - $step * ($count - 1)) / 2}]
  set y [expr {$edge eq "top" ? $die_height - $pin_length / 2 : $pin_length / 2}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  foreach name $names {
    set x [expr {[lindex $usable $index] / double($dbu)}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $width $pin_length] -force_to_die_boundary
    incr index $step
  }
  return $step
}

# Core c uses bits [c*W +: W] of each core port, so each core gets one
# stretch of the south edge, with clk and rst_n between cores 1 and 2.
set core_ports {
  core_launch_valid core_launch_ctx core_launch_entry core_launch_args
  core_launch_ptr core_launch_len core_launch_src
  core_rd_req_valid core_rd_req_ctx core_rd_req_ready
  core_rd_pop core_rd_pop_ctx core_rd_valid core_rd_last core_rd_data
  core_rel_valid core_rel_ctx
}
set south_order {}
foreach core {0 1 2 3} {
  if {$core == 2} {
    lappend south_order clk rst_n
  }
  foreach base $core_ports {
    set bits [port_names "$base\\\[*\\\]"]
    set width [expr {[llength $bits] / 4}]
    if {$width * 4 != [llength $bits]} {
      error "$base has [llength $bits] bits, not four equal parts"
    }
    lappend south_order {*}[lrange $bits [expr {$core * $width}] [expr {($core + 1) * $width - 1}]]
  }
}
set router_order [concat rtr_in_valid [port_names {rtr_in_flit*}] rtr_in_credit]

# Each chain port is ordered by the partition at its other end, west first
# and then south first, so the chains from the south-west bank, which have
# the farthest to go, get the west end of the span. Outputs come first,
# since a chain's last flop leaves them less time than an input has. The
# top's own chains follow.
proc chain_key {port} {
  global block dbu
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      }
    }
  }
  return {1e9 1e9}
}

proc chain_order {pattern} {
  set keyed {}
  foreach port [port_names $pattern] {
    lappend keyed [concat $port [chain_key $port]]
  }
  return [lmap entry [lsort -real -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]
}
set scan_order [concat [chain_order {scan_out*}] scan_en [chain_order {scan_in*}]]

set placed [concat $south_order $router_order $scan_order]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[lsort $placed] ne [lsort $signal_ports]} {
  error "the pin lists and the ports differ"
}

set south_step [place_edge_pins $south_order bottom [expr {$column_left + $macro_halo}] [expr {$column_right - $macro_halo}]]
set router_step [place_edge_pins $router_order top $west_lane_x [expr {$west_lane_x + $west_lane}]]
set scan_step [place_edge_pins $scan_order top $east_lane_x $east_lane_right]

# REPORT
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [expr {$core_right - $core_margin}] [expr {$core_top - $core_margin}]]
puts [format "floorplan: %.1f tracks per um on M3, M5 and M7, %.0f%% planned for lane nets" $tracks_per_um [expr {100 * $lane_track_use}]]
puts [format "floorplan: west lane %.3f um for %d nets, east lane %.3f um for %d nets" $west_lane $west_nets [expr {$east_lane_right - $east_lane_x}] $east_nets]
puts [format "floorplan: channels %s um (west bank, west lane, east lane, east bank, north and south banks)" [join [lmap width $channels {format %.3f $width}] " "]]
puts [format "floorplan: centre column %.3f um, dispatch at %.3f %.3f" $column $dispatch_x $dispatch_y]
puts [format "floorplan: pins every %d, %d and %d M5 tracks on the south, router and scan spans" $south_step $router_step $scan_step]
puts [format "floorplan: top cells %.1f um2 over rows %.1f um2, %.1f%%" $cell_area $row_area [expr {100 * $cell_area / $row_area}]]

write_db $results/3_floorplan.odb
