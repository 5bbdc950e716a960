# acq_tile: implementation settings for the correlator tile's sign-off

include = "signoff/acq_tile.limits.toml"
design  = "designs/acq_tile.json"

[files]
synth = "build/acq_tile/1_synth.v"
odb   = "build/acq_tile/6_final.odb"
gds   = "build/acq_tile/6_final.gds"

# ---------------------------------------------------------------- macros
# The tile holds no SRAM; the top's two are listed so that the top's bench,
# which tests the tile where it stands, finds their models.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
