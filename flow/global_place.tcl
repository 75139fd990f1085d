source $::env(FLOW_DIR)/open.tcl
open_stage 3_pdn
read_constraints func
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

# GLOBAL PLACEMENT
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
puts "gpl: [format %.1f [worst_slack -max]] ps worst setup slack, [format %.1f [total_negative_slack -max]] ps total, before repair"
write_db $results/4_gpl.odb
