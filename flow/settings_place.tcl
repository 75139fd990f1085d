# THRESHOLD FLAVOURS
set place_flavours {R L}

# CELL CHOICE
# Repair may size scan flops and clock gates, but never picks a plain flop.
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFASRHQNx1_* DFFL* DHL* DLL* SDFL*}

# GLOBAL PLACEMENT
set place_density 0.66
set place_padding 1

# LANE REGISTERS
# Each bank's write bus registers and their clock gate are moved after global
# placement into the region in front of that bank's pins, found by name. The
# timing-driven placer had spread one bank's bus across both sides of the
# dispatch, on one clock leaf whose wire crossed it. The placer's own fences
# diverged at the first iteration (GPL-0304).
set lane_registers [dict get {
  mdu_bank {}
  mdu_dispatch {}
  mdu_top {
    north_west {^u_steer\.(bank\\\[0\\\]\.(bus_flit|u_bus_gate)|wr_(valid|sop)\\\[0\\\])}
    south_west {^u_steer\.(bank\\\[1\\\]\.(bus_flit|u_bus_gate)|wr_(valid|sop)\\\[1\\\])}
    north_east {^u_steer\.(bank\\\[2\\\]\.(bus_flit|u_bus_gate)|wr_(valid|sop)\\\[2\\\])}
    south_east {^u_steer\.(bank\\\[3\\\]\.(bus_flit|u_bus_gate)|wr_(valid|sop)\\\[3\\\])}
  }
} $::env(LEVEL)]
set lane_inset 2.0

# DETAILED PLACEMENT
# Repair buffers on nets that cross a partition land on it, so at the top
# the legalizer may carry a cell up to 60 um to the nearest rows. Zero
# keeps the placer's own limit.
set place_max_displacement [dict get {mdu_bank 0 mdu_dispatch 0 mdu_top 60} $::env(LEVEL)]

# SCAN CHAINS
set scan_chains 2
set scan_stripe_um 5.4

# REPAIR
set repair_slew_margin 20
set repair_cap_margin 20

# HARDENED PARTITIONS
# The top reads each partition by its abstract and its slow timing model.
set partitions [dict get {mdu_bank {} mdu_dispatch {} mdu_top {mdu_bank mdu_dispatch}} $::env(LEVEL)]

# ROUTING LAYERS
# Partitions route on M2 to M6, the top adds M7.
set top_routing_layer [dict get {mdu_bank M6 mdu_dispatch M6 mdu_top M7} $::env(LEVEL)]

# SUPPLY PINS
# A partition's supply pins are its top straps, and the top's are its M9
# straps, where the chip's bumps land.
set supply_pin_layer [dict get {mdu_bank M6 mdu_dispatch M6 mdu_top M9} $::env(LEVEL)]
