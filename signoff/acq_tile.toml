# acq_tile: implementation settings for the correlator tile's sign-off

include = "signoff/acq_tile.limits.toml"
design  = "designs/acq_tile.json"

[files]
synth = "build/acq_tile/1_synth.v"
odb   = "build/acq_tile/6_final.odb"
gds   = "build/acq_tile/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/acq_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_tile.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
