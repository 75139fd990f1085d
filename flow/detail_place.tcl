source $::env(FLOW_DIR)/open.tcl
open_stage 4_gpl
read_constraints func
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# PORT BUFFERS
# Each port that switches gets a buffer of its own next to the pin.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# ELECTRICAL REPAIR
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_tie_fanout -separation 1 $tie_low_cell/L
repair_tie_fanout -separation 1 $tie_high_cell/H

# DETAILED PLACEMENT
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement -max_displacement $place_max_displacement

# SETUP REPAIR
# Paths still short on the legal placement are repaired and legalized once
# more. At the top these are the long nets across the die, whose repair
# buffers the legalizer had to carry off the partitions.
estimate_parasitics -placement
repair_timing -setup
detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Cells added by repair need their supplies, and every rail must now reach
# the grid.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
puts "place: [llength [$block getInsts]] instances, [format %.1f [worst_slack -max]] ps worst setup slack, [format %.1f [total_negative_slack -max]] ps total"
write_db $results/4_place.odb
