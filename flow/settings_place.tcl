# THRESHOLD FLAVOURS
set place_flavours {R L}

# CELL CHOICE
# Repair may size scan flops and clock gates, but never picks a plain flop.
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFASRHQNx1_* DFFL* DHL* DLL* SDFL*}

# GLOBAL PLACEMENT
set place_density 0.66
set place_padding 1

# SCAN CHAINS
set scan_chains 2
set scan_stripe_um 5.4

# REPAIR
set repair_slew_margin 20
set repair_cap_margin 20

# ROUTING LAYERS
# Partitions route on M2 to M6, the top adds M7.
set top_routing_layer [dict get {mdu_bank M6 mdu_dispatch M6 mdu_top M7} $::env(LEVEL)]
