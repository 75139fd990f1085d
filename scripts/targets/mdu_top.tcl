# FLOORPLAN
# The top's own cells fill lanes and spine, which have no utilization target.
set target_starting_utilization none
set target_utilization_tolerance 0.01
set target_aspect 2.0
set target_pin_sides {rtr_* top scan_* top core_* bottom clk bottom rst_n bottom}
set target_macros 5
set target_macro_orients {R0 MY}
set target_keep_out_um 0

# CHANNELS
set target_max_channel_um 10

# THRESHOLD MIX
set target_slvt_share 0.28

# LAYERS
set target_routing_layer M7
set target_supply_layer M9

# SCAN
set target_chains 2
set target_chain_bits {10 11}
