include = "signoff/mdu_dispatch.limits.toml"
name = "mdu_dispatch-eco"
# The handler-base ECO on the closed dispatch (make eco-layout-mdu_dispatch).
# The RTL and bench of this design are the patched copy that make eco-src
# writes; files.synth is the patched RTL synthesised again.
design = "eco/mdu_dispatch_eco.json"

[files]
synth = "build/flow/mdu_dispatch_eco/synth/1_synth.v"
odb = "build/flow/mdu_dispatch_eco/6_final.odb"
gds = "build/flow/mdu_dispatch_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdu_dispatch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdu_dispatch.shift.sdc"]

# The bench instantiates the whole design, so every SRAM of the top needs
# its entry here too.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# PORT BUDGETS
# Every partition port is registered next to its pin, and 30% of the period
# is kept inside the partition at each end (70% of 1.111 ns outside).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.777]
output_ns = [0.0, 0.777]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# ECO
# The dispatch keeps its outline, its pins and their order, so that the
# top's database and wires stay as they are.
[frozen]
start = "build/flow/mdu_dispatch/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the handler-base ECO adds logic inside the closed dispatch; the top is not routed again"

# The specification's ECO provision: launch stays within 12 cycles.
[[goal]]
figure = "bench_launch_latency_max_cycles"
max = 12

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
