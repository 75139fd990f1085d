# NETLIST DUMP
# Yosys reads a netlist against the kit's Liberty as black boxes and writes
# it as JSON for the cone comparison.
proc netlist_json {verilog json liberty} {
  set commands {}
  foreach lib $liberty {
    lappend commands "read_liberty -lib -ignore_miss_dir $lib"
  }
  lappend commands "read_verilog $verilog" "write_json $json"
  exec env TMPDIR=/tmp yosys -q -p [join $commands "; "]
}

# Worst slack over a set of endpoints in one scene.
proc endpoint_slack {pins delay scene} {
  set paths [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $delay paths to the ECO's endpoints in $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

# Ports in database order, with their shapes and layers.
proc partition_pins {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    lappend pins [list [$bterm getName] [$bterm getIoType] $shapes]
  }
  return $pins
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# A net of the patch: a new one by name, the net on a kept cell's output or
# on a port, or a tie cell's net.
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    tie {
      set value $name
      set cell [expr {$value ? $::tie_high_cell : $::tie_low_cell}]
      set inst [$block findInst eco_tie_$value]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_tie_$value]
        [$inst findITerm [expr {$value ? "H" : "L"}]] connect [odb::dbNet_create $block eco_tie_${value}_net]
        lappend ::eco_ties $inst
      }
      set net [$block findNet eco_tie_${value}_net]
    }
  }
  if {$net eq "NULL"} {
    error "no net for $reference"
  }
  return $net
}

proc net_drivers {net} {
  set names {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend names [[$iterm getInst] getName]
      }
    }
  }
  return $names
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock source of a flop: the port or clock gate found backwards through
# the tree's buffers and inverters, with the count of inversions.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName] [expr {$inversions % 2}]]
      }
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [list cell [$cell getName] [expr {$inversions % 2}]]
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return {}
    }
    set net [[$cell findITerm A] getNet]
  }
  return {}
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Loads on a net that carry the scan chain on: SI pins, scan outputs, and
# buffers or hold cells in front of them.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [scan_loads $output]]} {
        lappend loads $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Chain of a scan input net: back through flops and buffers to its port,
# with the number of flops passed.
proc scan_chain_of {net} {
  set flops 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        return [list [$bterm getName] $flops]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  error "scan path from [$net getName] reaches no scan input"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
