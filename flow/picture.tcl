source $::env(FLOW_DIR)/kit.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $results/$stage.shapes w]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# CELL KINDS
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* $name] ? "macro" : "partition"}]
  }
  switch -glob $name {
    TAPCELL* {return tap}
    FILLER* {return fill}
    SDF* - DFF* {return flop}
    ICG* {return gate}
    BUF* - HB* {return buffer}
    TIE* {return tie}
    default {return logic}
  }
}

# Cells and macros of a block, moved by an offset and mirrored about a
# vertical axis for MY. The partitions' own databases fill in their
# abstracts in the top's picture, with their cells marked as inner.
proc write_cells {channel block dx dy mirror_width {prefix ""}} {
  foreach inst [$block getInsts] {
    set kind [cell_kind [$inst getMaster]]
    if {$kind in {partition fill}} {
      continue
    }
    if {$kind ne "macro"} {
      set kind $prefix$kind
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {$mirror_width ne ""} {
      set x0 [expr {$mirror_width - [$box xMax]}]
      set x1 [expr {$mirror_width - [$box xMin]}]
    }
    set name [expr {$kind eq "macro" ? [$inst getName] : "-"}]
    puts $channel "$kind $name [um [expr {$x0 + $dx}]] [um [expr {[$box yMin] + $dy}]] [um [expr {$x1 + $dx}]] [um [expr {[$box yMax] + $dy}]]"
  }
}

# OUTLINE AND REGIONS
puts $output "die $level [box_um [$block getDieArea]]"
set regions $results/3_floorplan.regions
if {[file exists $regions]} {
  set channel [open $regions]
  foreach line [split [string trim [read $channel]] "\n"] {
    puts $output "region $line"
  }
  close $channel
}

# PARTITIONS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[cell_kind $master] ne "partition"} {
    continue
  }
  set name [$master getName]
  set box [$inst getBBox]
  puts $output "partition [$inst getName] [box_um $box] [$inst getOrient]"
  if {![info exists partition_blocks($name)]} {
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db [file dirname $results]/$name/$stage.odb
    set partition_blocks($name) [[$partition_db getChip] getBlock]
  }
  set partition_block $partition_blocks($name)
  set mirror [expr {[$inst getOrient] eq "MY" ? [$box getDX] : ""}]
  write_cells $output $partition_block [$box xMin] [$box yMin] $mirror inner_
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      puts $output "partition_pin [box_um [lindex $shape 1]]"
    }
  }
}

# CELLS AND PINS
write_cells $output $block 0 0 ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $output "pin [box_um [$bpin getBBox]]"
  }
}
close $output
puts "picture: shapes of $level written"
