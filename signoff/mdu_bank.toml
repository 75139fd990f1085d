include = "signoff/mdu_bank.limits.toml"
design = "designs/mdu_bank.json"

[files]
synth = "build/flow/mdu_bank/1_synth.v"
odb = "build/flow/mdu_bank/6_final.odb"
gds = "build/flow/mdu_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdu_bank.shift.sdc"]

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
