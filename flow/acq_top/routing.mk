# ==============================================================================
# routing.mk : acq_top routing, diode and fill settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Metal2 carries the pin access and is derated hardest. Metal5 is free over
# the logic but carries the SRAMs' supply straps.
export EDGE_DIODE_CELL       = sg13g2_antennanp
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# Clock nets routed without the tree's non-default rule (grt.tcl): the peak
# unit's gated branches, in the densest logic of the column
export GRT_PLAIN_CLOCK_NETS  = *u_peak*
# Congested gcells that a global route may leave to the detailed router
export GRT_OVERFLOW_LIMIT    = 20
export DROUTE_END_ITERATION  = 64
export ANTENNA_RATIO_MARGIN  = 20
export ANTENNA_ROUTE_ROUNDS  = 3

# Plain fill only, because the decap cells break Metal1 spacing (M1.b).
export TOP_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Setup repair on the global routes, towards a margin that extraction keeps
export GRT_SETUP_MARGIN = 0.1

# Reach of legalisation after that repair, in sites and rows
export GRT_MAX_DISPLACEMENT = 3000 400
