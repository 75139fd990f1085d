# SCAN ENABLE TREE
# Left to repair_design, scan_en grows into a chain some 40 buffers deep.
# Its sinks are clustered by location instead, with a buffer at each
# centre, level by level up to the port. Each net stays well inside the
# slew limit, so that later repairs leave it alone.

proc scan_enable_split {points size span} {
  set count [llength $points]
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts == 1} {
    if {max($width, $height) <= $span} {
      return [list $points]
    }
    set parts 2
  }

  # Cut across the longer side
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set cut [expr {($count * ($parts / 2)) / $parts}]
  return [concat \
    [scan_enable_split [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [scan_enable_split [lrange $sorted $cut end] $size $span]]
}

# A spot's x for a cell of the given width, moved to the nearer side of any
# keep-out column that the cell would overlap. Columns are merged so that no
# cell fits between two of them.
proc scan_enable_clear_x {x width columns} {
  foreach column $columns {
    lassign $column c0 c1
    if {$x < $c1 && $x + $width > $c0} {
      return [expr {$x + $width - $c0 <= $c1 - $x ? $c0 - $width : $c1}]
    }
  }
  return $x
}

proc scan_enable_tree_node {name master input_net x y} {
  upvar 1 block block rows rows blockages blockages created created columns columns

  # Rows are cut around macros and partitions, so a centre may lie off
  # them. It moves to the nearest row outside every placement blockage, and
  # beside any keep-out column.
  set best {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set spot_x [scan_enable_clear_x $x [$master getWidth] $columns]
    set spot_x [expr {min(max($spot_x, $x0), $x1 - [$master getWidth])}]
    set spot_y [expr {min(max($y, $y0), $y1 - 1)}]
    set blocked 0
    foreach box $blockages {
      lassign $box bx0 by0 bx1 by1
      if {$spot_x >= $bx0 && $spot_x < $bx1 && $spot_y >= $by0 && $spot_y < $by1} {
        set blocked 1
        break
      }
    }
    set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
    if {!$blocked && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $spot_x $y0]
    }
  }
  if {$best eq ""} {
    error "no free row for $name"
  }

  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [regsub {_buf_|_rep_} $name {_net_}]]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[lrange $best 1 2]
  $buffer setPlacementStatus PLACED
  incr created
  return $net
}

# Nodes of the tree that overlap one of the given x ranges.
proc scan_enable_keepout_nodes {block spans} {
  set nodes {}
  foreach inst [$block getInsts] {
    if {![string match scan_enable_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach span $spans {
      lassign $span s0 s1
      if {[$box xMin] < $s1 && [$box xMax] > $s0} {
        lappend nodes $inst
        break
      }
    }
  }
  return $nodes
}

# The x that centres a cell in a free band beside the column that it
# overlaps: the nearer band, or with other set the band on the far side,
# for a node whose nearer band lies in a blockage or has no free site.
proc scan_enable_band_x {x width columns other} {
  set count [llength $columns]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $columns $k] c0 c1
    if {$x < $c1 && $x + $width > $c0} {
      break
    }
  }
  if {$k == $count} {
    return $x
  }
  set left [expr {$k > 0 ? ([lindex $columns [expr {$k - 1}] 1] + $c0 - $width) / 2 : $c0 - $width}]
  set right [expr {$k + 1 < $count ? ($c1 + [lindex $columns [expr {$k + 1}] 0] - $width) / 2 : $c1}]
  set nearer_left [expr {$x + $width / 2 - $c0 <= $c1 - $x - $width / 2}]
  return [expr {$nearer_left != $other ? $left : $right}]
}

proc build_scan_enable_tree {args} {
  global place_max_displacement
  set options [dict merge {
    -port scan_en
    -leaf_cell BUFx8_ASAP7_75t_R
    -branch_cell BUFx12f_ASAP7_75t_R
    -leaf_fanout 24
    -leaf_span 20
    -branch_fanout 10
    -branch_span 70
    -edge_length 80
    -keepout_margin 1.5
  } $args]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # CELLS
  foreach name {-leaf_cell -branch_cell} {
    set cell [dict get $options $name]
    set master($name) [$db findMaster $cell]
    if {$master($name) eq "NULL"} {
      error "no master $cell for the scan enable tree"
    }
    foreach pattern [concat $::dont_use_cells $::dont_use_place] {
      if {[string match $pattern $cell]} {
        error "$cell is barred by $pattern"
      }
    }
  }

  # SINKS
  set port_net [$block findNet [dict get $options -port]]
  if {$port_net eq "NULL" || [llength [$port_net getBTerms]] != 1} {
    error "no port net [dict get $options -port]"
  }
  set sinks {}
  set kinds {}
  foreach iterm [$port_net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} {
      error "$pin drives [$port_net getName]"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "$pin has no location"
    }
    lappend sinks [list $iterm $x $y]
    dict incr kinds [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  }
  if {![llength $sinks]} {
    error "[$port_net getName] drives nothing"
  }
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

  # FREE ROWS
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # KEEP-OUT COLUMNS
  # Where the block property scan_enable_keepout names a layer, the nodes
  # stay clear of that layer's vertical supply straps. The top's M7 straps
  # stand on via stacks down to the M2 rails, with a 0.5 um pad on M3 and M4
  # at every rail. The output pin of a scan-enable leaf buffer placed under
  # one had no clean way out: the rebuilt top's detailed route held one M3
  # spacing violation there from pass 16 to pass 48. Straps closer than the
  # widest node plus the margins are merged into one column.
  set columns {}
  set straps {}
  set property [odb::dbStringProperty_find $block scan_enable_keepout]
  if {$property ne "NULL"} {
    set layer_name [$property getValue]
    set layer [[$db getTech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "scan_enable_keepout names no layer: $layer_name"
    }
    set margin [expr {round([dict get $options -keepout_margin] * $dbu)}]
    set gap [expr {max([$master(-leaf_cell) getWidth], [$master(-branch_cell) getWidth]) + 2 * $margin}]
    set spans {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
            lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
            lappend straps [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
    if {![llength $spans]} {
      error "scan_enable_keepout: no vertical supply straps on $layer_name"
    }
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span s0 s1
      if {[llength $columns] && $s0 - [lindex $columns end 1] < $gap} {
        lset columns end 1 [expr {max([lindex $columns end 1], $s1)}]
      } else {
        lappend columns [list $s0 $s1]
      }
    }
  }

  # CLUSTERS, LEAVES FIRST
  # A node is {children x y}. A branch level that does not at least halve
  # the count is clustered again with twice the span, or the top's far
  # apart branches would take a level each to meet.
  set size [dict get $options -leaf_fanout]
  set span [expr {round([dict get $options -leaf_span] * $dbu)}]
  set points $sinks
  set levels {}
  while {1} {
    set clusters [scan_enable_split $points $size $span]
    if {[llength $levels] && 2 * [llength $clusters] > [llength $points]} {
      set span [expr {2 * $span}]
      continue
    }
    set nodes {}
    foreach cluster $clusters {
      set xs [lmap point $cluster {lindex $point 1}]
      set ys [lmap point $cluster {lindex $point 2}]
      set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      lappend nodes [list $cluster $x $y]
    }
    set levels [linsert $levels 0 $nodes]
    if {[llength $nodes] == 1} {
      break
    }
    set size [dict get $options -branch_fanout]
    set span [expr {max($span, round([dict get $options -branch_span] * $dbu))}]
    set points {}
    foreach node $nodes {
      lappend points [list [llength $points] [lindex $node 1] [lindex $node 2]]
    }
  }

  # INSTANCES, FROM THE PORT DOWN
  # L1 is the root. A node farther from its driver than the edge length is
  # reached through repeaters spaced evenly on the line between them.
  set edge_length [expr {[dict get $options -edge_length] * $dbu}]
  set created 0
  set repeaters 0
  set driver [list $port_net $port_x $port_y]
  set drivers {}
  set leaf_level [llength $levels]
  for {set level 1} {$level <= $leaf_level} {incr level} {
    set role [expr {$level == $leaf_level ? "-leaf_cell" : "-branch_cell"}]
    set index 0
    set next {}
    foreach node [lindex $levels [expr {$level - 1}]] {
      lassign $node cluster x y
      if {$level > 1} {
        set driver [lindex $drivers $index]
      }
      lassign $driver input_net driver_x driver_y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set steps [expr {int(ceil($distance / $edge_length)) - 1}]
      for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / ($steps + 1)}]
        set input_net [scan_enable_tree_node scan_enable_rep_L${level}_${index}_$step $master(-branch_cell) $input_net \
          [expr {round($driver_x + ($x - $driver_x) * $fraction)}] [expr {round($driver_y + ($y - $driver_y) * $fraction)}]]
        incr repeaters
      }
      set net [scan_enable_tree_node scan_enable_buf_L${level}_$index $master($role) $input_net $x $y]
      foreach point $cluster {
        if {$level == $leaf_level} {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $net
        } else {
          dict set next [lindex $point 0] [list $net $x $y]
        }
      }
      incr index
    }
    set drivers [lmap child [lsort -integer [dict keys $next]] {dict get $next $child}]
  }

  # LEGALIZE
  # The legalizer puts a node whose spot is taken on the nearest free site,
  # which may lie under a strap. Such nodes go back to the middle of a free
  # band between columns, the nearer one in the first and third round and
  # the other one in the second, and the legalizer runs again. With a margin
  # of 0.216 um and no further round, 12 of the top's 240 nodes had their
  # output pin under a strap. The repeater in front of the dispatch had its
  # nearer band in the dispatch's blockage.
  detailed_placement -max_displacement $place_max_displacement
  set legalized 1
  set fanouts [lmap nodes $levels {llength $nodes}]
  puts "check: scan enable tree of $created buffers to [llength $sinks] sinks, [join $fanouts { > }] on $leaf_level levels and $repeaters repeaters,\
    sinks [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]"
  if {[llength $columns]} {
    for {set round 1} {$round <= 3} {incr round} {
      set under [scan_enable_keepout_nodes $block $straps]
      if {![llength $under]} {
        break
      }
      foreach inst $under {
        set box [$inst getBBox]
        set x [scan_enable_band_x [$box xMin] [$box getDX] $columns [expr {$round == 2}]]
        $inst setLocation $x [$box yMin]
      }
      detailed_placement -max_displacement $place_max_displacement
      incr legalized
    }
    puts "check: scan enable tree, [llength [scan_enable_keepout_nodes $block $straps]] of $created nodes under the [llength $straps] supply straps on $layer_name after $legalized legalizing runs"
  }
  return $created
}
