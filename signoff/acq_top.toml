# acq_top: implementation settings for the top level's sign-off

include  = "signoff/acq_top.limits.toml"
design   = "design.json"
# The top holds 52,000 cells and four tile copies: every tool gets three times
# its usual time-out.
patience = 3

# The kit's extra DRC rules are left out, as a --release run leaves them out
# at this size; the main rules run in every sign-off.
[decks]
extra_rules = false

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

# ---------------------------------------------------------------- crossings
# Synthesis merges the top bit of each Gray pointer with the top bit of its
# binary count, so the pointers' synchronisers take bin[4] for gray[4].
[[crossing]]
scheme = "synchroniser"
from   = ["u_pkt_rx.u_fifo.rd_bin[4]", "u_pkt_rx.u_fifo.rd_gray", "u_pkt_rx.u_fifo.wr_bin[4]", "u_pkt_rx.u_fifo.wr_gray",
          "u_pkt_tx.u_fifo.rd_bin[4]", "u_pkt_tx.u_fifo.rd_gray", "u_pkt_tx.u_fifo.wr_bin[4]", "u_pkt_tx.u_fifo.wr_gray"]
reason = "Gray pointers of the descriptor and result FIFOs, each into a two-flop synchroniser of the other clock"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.held_n", "u_core_reset.stage"]
modes  = ["func"]
reason = "outside core reset, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
to     = ["u_fabric_reset.held_n", "u_fabric_reset.stage"]
modes  = ["func"]
reason = "outside fabric reset, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.held_n", "u_fabric_reset.held_n"]
modes  = ["func"]
reason = "each domain's synchronised reset clears the other side's FIFO pointers through a reset synchroniser of that side"

[[crossing]]
scheme = "qualified"
from   = ["u_pkt_tx.u_fifo.g_entry[*].word", "u_pkt_rx.u_fifo.g_entry[*].word"]
reason = "FIFO words, read only at entries that the synchronised write pointer has passed"
