# FLOORPLAN
set target_starting_utilization 0.56
set target_utilization_tolerance 0.01
set target_pin_sides {* right}
set target_macros 3
set target_macro_orients {R0 MY}
set target_keep_out_um 1.08

# THRESHOLD MIX
set target_slvt_share 0.28

# LAYERS
set target_routing_layer M6
set target_supply_layer M6

# SCAN
set target_chains 2
set target_chain_bits {0 1}
