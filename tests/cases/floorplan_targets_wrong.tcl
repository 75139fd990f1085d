# Targets that the bank's floorplan does not meet: pins on the wrong edge,
# three chains, routing to M7, a higher utilization and a negative SLVT bound.
set target_starting_utilization 0.70
set target_utilization_tolerance 0.01
set target_pin_sides {* left}
set target_macros 3
set target_macro_orients {R0}
set target_keep_out_um 1.08
set target_routing_layer M7
set target_supply_layer M6
set target_chains 3
set target_chain_bits {0 1 2}
set target_slvt_share -0.01
