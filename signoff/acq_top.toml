# acq_top: implementation settings for the top level's sign-off

include = "signoff/acq_top.limits.toml"
design  = "design.json"

[files]
synth = "build/acq_top/1_synth.v"
odb   = "build/acq_top/6_final.odb"
gds   = "build/acq_top/6_final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "acq_tile"
lef  = "build/acq_tile/views/acq_tile.lef"
gds  = "build/acq_tile/6_final.gds"
lib  = { slow = "build/acq_tile/views/acq_tile_slow.lib", fast = "build/acq_tile/views/acq_tile_fast.lib", typical = "build/acq_tile/views/acq_tile_typ.lib" }
report = "build/signoff/acq_tile/report.json"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/acq_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_top.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
