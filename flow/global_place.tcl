source $::env(FLOW_DIR)/open.tcl
open_stage 3_pdn
read_constraints func
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

# GLOBAL PLACEMENT
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -routability_driven -density $place_density

# LANE REGISTERS
# Registers outside their region go to its nearest point inside, an inset
# from the edge, and detailed placement spreads them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round($lane_inset * $dbu)}]
foreach {region pattern} $lane_registers {
  set property [odb::dbStringProperty_find $block region_$region]
  if {$property eq "NULL"} {
    error "the floorplan has no region $region"
  }
  lassign [lmap value [$property getValue] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set matched 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} {
      continue
    }
    incr matched
    set box [$inst getBBox]
    set x [expr {max($x0 + $inset, min([$box xMin], $x1 - $inset - [$box getDX]))}]
    set y [expr {max($y0 + $inset, min([$box yMin], $y1 - $inset - [$box getDY]))}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  if {!$matched} {
    error "no instance matches the registers of $region"
  }
  puts "gpl: $moved of $matched lane registers moved into $region"
}

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
puts "gpl: [format %.1f [worst_slack -max]] ps worst setup slack, [format %.1f [total_negative_slack -max]] ps total, before repair"
write_db $results/4_gpl.odb
