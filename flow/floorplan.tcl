source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/settings_floorplan.tcl
open_stage 2_scan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set row_area_needed [expr {$cell_area / $target_utilization}]

proc macros_of {master_name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# PORTS BY NAME
set signal_ports {}
set port_bus {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lappend signal_ports $name
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  dict set port_bus $base $bit $name
}

# Bits first to first + count - 1 of a port, lowest first.
proc port_bits {base {first 0} {count 0}} {
  global port_bus
  if {![dict exists $port_bus $base]} {
    error "no port $base"
  }
  set bits [lsort -integer [dict keys [dict get $port_bus $base]]]
  if {$count == 0} {
    set count [llength $bits]
  }
  set names {}
  foreach bit [lrange $bits $first [expr {$first + $count - 1}]] {
    lappend names [dict get $port_bus $base $bit]
  }
  return $names
}

proc port_width {base} {
  global port_bus
  return [dict size [dict get $port_bus $base]]
}

# Die, core, rows and tracks, with the core inset by core_margin.
proc create_outline {core_width core_height} {
  global site_name core_margin platform_dir
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan \
    -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl
}

# OUTLINE, MACROS AND PIN ORDER
# The partition's own script creates the outline, places its macros, and
# lists its ports in pin_order along pin_edge.
source $::env(FLOW_DIR)/floorplan_$level.tcl

# PINS
# Ports are spread evenly over the core's span of the edge, in the listed
# order: north to south on a vertical edge, west to east on a horizontal one.
set die [$block getDieArea]
set core [$block getCoreArea]
set missing {}
foreach name $signal_ports {
  if {$name ni $pin_order} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "ports left out of the pin order: [lrange $missing 0 20]"
}
if {[llength [lsort -unique $pin_order]] != [llength $pin_order] || [llength $pin_order] != [llength $signal_ports]} {
  error "pin order names a port twice or a port that does not exist"
}

if {$pin_edge in {left right}} {
  set pin_layer [$tech findLayer M4]
  set tracks [[$block findTrackGrid $pin_layer] getGridY]
  set low [$core yMin]
  set high [$core yMax]
} else {
  set pin_layer [$tech findLayer M5]
  set tracks [[$block findTrackGrid $pin_layer] getGridX]
  set low [$core xMin]
  set high [$core xMax]
}
set usable {}
foreach track $tracks {
  if {$track >= $low && $track <= $high} {
    lappend usable $track
  }
}
set count [llength $pin_order]
set step [expr {max($pin_spacing_tracks, [llength $usable] / $count)}]
if {$step * ($count - 1) >= [llength $usable]} {
  error "$count pins do not fit on the $pin_edge edge at $pin_spacing_tracks tracks each"
}
set first [expr {([llength $usable] - $step * ($count - 1)) / 2}]
if {$pin_edge in {left right}} {
  set usable [lreverse $usable]
}

set width [expr {[$pin_layer getWidth] / double($dbu)}]
set index $first
foreach name $pin_order {
  set track [expr {[lindex $usable $index] / double($dbu)}]
  switch $pin_edge {
    right {
      set location [list [expr {[$die xMax] / double($dbu) - $pin_length / 2}] $track]
      set size [list $pin_length $width]
    }
    left {
      set location [list [expr {[$die xMin] / double($dbu) + $pin_length / 2}] $track]
      set size [list $pin_length $width]
    }
    bottom {
      set location [list $track [expr {[$die yMin] / double($dbu) + $pin_length / 2}]]
      set size [list $width $pin_length]
    }
    top {
      set location [list $track [expr {[$die yMax] / double($dbu) - $pin_length / 2}]]
      set size [list $width $pin_length]
    }
  }
  place_pin -pin_name $name -layer [$pin_layer getName] -location $location -pin_size $size -force_to_die_boundary
  incr index $step
}
puts "floorplan: [llength $pin_order] pins on the $pin_edge edge ([$pin_layer getName]), every $step tracks"

# ROWS AND TAPS
# The halo cuts the rows around each macro, which is the keep-out.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# MACRO CHECKS
# Every macro is fixed inside the core, on the grid, R0 or MY, clear of the
# others by its halo, and has at least a pin channel in front of its pins.
set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {round($pin_channel * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro $name is [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box yMin] - [$core yMin]) % round($row_height * $dbu) || ([$box xMin] - [$core xMin]) % round($site_width * $dbu)} {
    error "macro $name is off the row and site grid"
  }

  # pins on the left edge of the master, so MY faces them east
  set faces_east [expr {[$inst getOrient] eq "MY"}]
  set front [expr {$faces_east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] + $halo && [$other_box xMax] + $halo > [$box xMin] &&
        [$other_box yMin] < [$box yMax] + $halo && [$other_box yMax] + $halo > [$box yMin]} {
      error "macros $name and [$other getName] are closer than their halo"
    }
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set gap [expr {$faces_east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
      if {$gap >= 0 && $gap < $front} {
        set front $gap
      }
    }
  }
  if {$front < $channel} {
    error "macro $name has [expr {$front / double($dbu)}] um in front of its pins, less than the $pin_channel um channel"
  }
}

# UTILIZATION
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set utilization [expr {$cell_area / $row_area}]
set die_size [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set core_size [format "%.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts "floorplan: die $die_size um, core $core_size um, [llength $macros] macros"
puts [format "floorplan: cells %.1f um2 over rows %.1f um2, utilization %.1f%%" $cell_area $row_area [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  error "utilization [format %.3f $utilization] is off the target $target_utilization"
}

write_db $results/3_floorplan.odb
