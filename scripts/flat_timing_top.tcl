# ==============================================================================
# flat_timing_top.tcl : top netlist and placement parasitics from a database
# ==============================================================================

foreach name {FLAT_TOP_ODB FLAT_SDC FLAT_SLOW_LIBS FLAT_FAST_LIBS FLAT_RC FLAT_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_timing_top: $name is not set"
    }
}
foreach file [list $::env(FLAT_TOP_ODB) $::env(FLAT_SDC) $::env(FLAT_RC) \
        {*}$::env(FLAT_SLOW_LIBS) {*}$::env(FLAT_FAST_LIBS)] {
    if {![file readable $file] || [file size $file] == 0} {
        error "flat_timing_top: $file is missing or empty"
    }
}
set output $::env(FLAT_OUTPUT)
file delete -force $output.v ${output}_slow.spef ${output}_fast.spef

# Corners
define_corners slow fast
foreach lib $::env(FLAT_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLAT_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Database and clocks
# The constraints are read only so that clock nets take the clock wire model.
# Their clocks are propagated, since the estimate leaves out the nets of an
# ideal clock.
read_db $::env(FLAT_TOP_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLAT_RC)

# Placement estimate
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    error "flat_timing_top: $unplaced instances are not placed, so no wire can be estimated"
}
estimate_parasitics -placement -spef_file $output.spef

# Netlist
write_verilog $output.v
foreach file [list $output.v ${output}_slow.spef ${output}_fast.spef] {
    if {![file exists $file] || [file size $file] == 0} {
        error "flat_timing_top: $file was not written"
    }
}
puts "flat_timing_top: $output.v and its placement parasitics at slow and fast written"
