include = "signoff/mdu_top.limits.toml"
name = "mdu_top-eco"
# The top over the dispatch after the handler-base ECO (make
# eco-layout-mdu_top). The RTL and bench are the patched copy that make
# eco-src writes. The top's own netlist is not changed by the ECO.
design = "eco/mdu_top_eco.json"
patience = 4

[files]
synth = "build/flow/mdu_top/1_synth.v"
odb = "build/flow-eco/mdu_top/6_final.odb"
gds = "build/flow-eco/mdu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdu_top.shift.sdc"]

[[macro]]
name = "mdu_bank"
lef = "build/flow/mdu_bank/views/mdu_bank.lef"
gds = "build/flow/mdu_bank/views/mdu_bank.gds"
lib = { slow = "build/flow/mdu_bank/views/mdu_bank_slow.lib", typical = "build/flow/mdu_bank/views/mdu_bank_typical.lib", fast = "build/flow/mdu_bank/views/mdu_bank_fast.lib" }

[[macro]]
name = "mdu_dispatch"
lef = "build/flow/mdu_dispatch_eco/views/mdu_dispatch.lef"
gds = "build/flow/mdu_dispatch_eco/views/mdu_dispatch.gds"
lib = { slow = "build/flow/mdu_dispatch_eco/views/mdu_dispatch_slow.lib", typical = "build/flow/mdu_dispatch_eco/views/mdu_dispatch_typical.lib", fast = "build/flow/mdu_dispatch_eco/views/mdu_dispatch_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# ECO
# The top keeps its netlist, placement, pins and outline: only the
# dispatch's layout and views under it change.
# The start is the closed top's final database; the top after the ECO is
# the same routed database with the dispatch on the ECO's abstract.
[frozen]
start = "build/flow/mdu_top/6_final.odb"
keep = ["netlist", "placement", "pins", "outline"]
reason = "the handler-base ECO is confined to the dispatch partition"

# The specification's ECO provision: launch stays within 12 cycles.
[[goal]]
figure = "bench_launch_latency_max_cycles"
max = 12

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
