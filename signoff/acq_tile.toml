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

# ---------------------------------------------------------------- ports
# Neighbour crossings, derived in constraints/acq_tile.sdc: 1.00 ns of
# clock-to-output in the sending tile and 0.05 ns of channel; the receiving
# tile's input hold margin is 0.21 ns at slow and 0.12 ns at fast.
[[timing.port]]
name     = ["bc_in_*", "dump_in_*", "scan_in*"]
modes    = ["func", "shift"]
input_ns = [-0.12, 1.05]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["bc_out_*", "dump_out_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 7.177]
load_ff   = 20

[[timing.port]]
name      = ["bc_out_*", "dump_out_*", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 38.75]
load_ff   = 20

[[timing.port]]
name   = ["clk_core", "scan_en"]
modes  = ["func", "shift"]
driver = "sg13g2_buf_4"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ---------------------------------------------------------------- synthesis
# Synthesis widens each lane's 16-word accumulator arrays into two words of
# 136 bits, so their flops are named acc_i[0][0] to acc_i[1][135] where the
# RTL has acc_i[0][0] to acc_i[15][16]. Paired by name, 96 of them met other
# RTL bits and failed, so they are left to the random runs, with the dump
# registers that they feed.
[[retimed]]
registers = ["g_lane*.u_lane.acc_i", "g_lane*.u_lane.acc_q"]
reason    = "synthesis widens each lane's 16-word accumulator arrays into two 136-bit words, so their flops carry word and bit indices instead of the RTL's tap and bit"
