include = "signoff/mdu_top.limits.toml"
design = "designs/mdu_top.json"
patience = 4

[files]
synth = "build/flow/mdu_top/1_synth.v"
odb = "build/flow/mdu_top/6_final.odb"
gds = "build/flow/mdu_top/6_final.gds"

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
lef = "build/flow/mdu_dispatch/views/mdu_dispatch.lef"
gds = "build/flow/mdu_dispatch/views/mdu_dispatch.gds"
lib = { slow = "build/flow/mdu_dispatch/views/mdu_dispatch_slow.lib", typical = "build/flow/mdu_dispatch/views/mdu_dispatch_typical.lib", fast = "build/flow/mdu_dispatch/views/mdu_dispatch_fast.lib" }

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
