include = "signoff/mdu_dispatch.limits.toml"
name = "mdu_dispatch-eco"
# The RTL and bench of this design are the patched copy that make eco-src writes.
design = "eco/mdu_dispatch_eco.json"

# The bench instantiates the whole design, so every SRAM of the top needs
# its entry here too.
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
