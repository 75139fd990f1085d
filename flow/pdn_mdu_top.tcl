source $::env(FLOW_DIR)/open.tcl
open_stage 3_floorplan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 under the top's rows, straps on M7, M8 and M9 over the
# whole die. The M9 straps are the supply pins of the chip. The M7 straps
# run over the partitions as well, where they land on the partitions' M6
# supply pins.
define_pdn_grid -name top -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# The default V8 arrays break the spacing rule, so their cuts are spread.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The default V6 arrays break the spacing rule, so their cuts are spread.
# The halo is half the partitions' keep-out: at the full 1.08 um it reached
# down to the ground rail of the spine's top row under the dispatch, which
# then had no via to the straps for 78 um and dropped 3.7%.
set partition_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    lappend partition_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partitions -macro -cells [lsort -unique $partition_cells] -orient {R0 MY} -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# The scan-enable tree's buffers keep clear of the M7 straps, whose via
# stacks block M3 and M4 above the rails (scan enable tree, keep-out columns).
odb::dbStringProperty_create $block scan_enable_keepout M7

# SUPPLY CHECKS
# Every instance must be tied to both supplies, and every partition must
# be joined to the M7 straps by vias on its own M6 pins.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
foreach net {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getTechVia] ne "NULL" && [[$box getTechVia] getBottomLayer] eq $m6} {
        lappend vias $box
      }
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getBottomLayer] eq $m6} {
        lappend vias $box
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} {
      continue
    }
    set inside 0
    set outline [$inst getBBox]
    foreach via $vias {
      if {[$via xMin] >= [$outline xMin] && [$via xMax] <= [$outline xMax] && [$via yMin] >= [$outline yMin] && [$via yMax] <= [$outline yMax]} {
        incr inside
      }
    }
    if {!$inside} {
      error "[$inst getName] has no $net via from M7 onto its M6 pins"
    }
    puts "pdn: [$inst getName] $net joined by $inside M6 to M7 vias"
  }
  check_power_grid -net $net -floorplanning
}
puts "pdn: VDD and VSS reach every instance and partition"

write_db $results/3_pdn.odb
