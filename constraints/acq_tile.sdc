# ==============================================================================
# acq_tile.sdc : correlator tile clocks, port budgets and modes
# ==============================================================================

# Mode and corner
# Sign-off sets SIGNOFF_MODE (func, shift) and SIGNOFF_ROLE for each session.
# Without them the flow times the func clock with scan_en left free, so that
# shift paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "acq_tile.sdc: unknown mode '$mode'"
}
set role slow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && [string match fast* $::env(SIGNOFF_CORNER)]} {
    set role fast
}

# ==============================================================================
# Clock clk_core
# ==============================================================================
set clk_period [dict get {func 8.427 flow 8.427 shift 40.0} $mode]
set setup_uncertainty 0.25
set hold_uncertainty  0.05

create_clock -name clk_core -period $clk_period [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==============================================================================
# Mode
# ==============================================================================
# Functional mode holds the scan enable low, which also releases the forced
# reset and clock-gate overrides that scan_en applies.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds the scan enable high, so every chain is a shift register
# and the internal resets and clock gates are forced inactive and open.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ==============================================================================
# Drivers and loads
# ==============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ==============================================================================
# Neighbour crossing budgets
# ==============================================================================
# Every tile port but clk_core and scan_en is a flop at one tile's edge,
# reached from a flop at the neighbour's edge across at most 20 um of channel,
# in one clk_core cycle (8.427 ns less 0.25 ns of setup uncertainty). Delays
# count from the mean clock arrival at this tile's registers.
#
#   clock-to-output at the pin, slow corner, 5% late derate
#     edge register latency above the mean (port register window)  0.30 ns
#     sg13g2_sdfrbpq_1 CLK to Q, sg13g2_buf_4 and 20 fF             0.45 ns
#       (0.43 ns in OpenSTA with an ideal clock edge and no wire)
#     clock slew at the register and the wire to the pin            0.25 ns
#     budget                                        clock_to_output 1.00 ns
#   20 um channel (about 40 ohm and 3.5 fF), rounded up     channel 0.05 ns
#
#   input  -max = clock_to_output + channel                         1.05 ns
#   output -max = period - setup uncertainty - clock_to_output      7.177 ns in func
#
# A crossing is then one clock-to-output budget, the channel, and what the
# receiving tile has left for its own input path, which together fill the
# cycle less its uncertainty.
#
# Hold: outputs change no earlier than the mean arrival (output -min 0), so a
# neighbour's data never arrives before its own mean arrival. The input -min
# takes no credit for that clock-to-output and sits a full hold margin before
# it: 0.21 ns at slow and 0.12 ns at fast, to cover the 30 ps window of the
# tiles' clock pins, both tiles' trees under derate and the top's trunk below
# its last common point. The flow, which loads both corners, uses 0.21 ns.
set clock_to_output 1.00
set channel         0.05
set hold_margin     [expr {$role eq "fast" ? 0.12 : 0.21}]

set input_max  [expr {$clock_to_output + $channel}]
set input_min  [expr {-$hold_margin}]
set output_max [expr {$clk_period - $setup_uncertainty - $clock_to_output}]
set output_min 0.0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Broadcast bus, west in and east out
set_input_delay  {*}$outside -max $input_max  [get_ports bc_in_*]
set_input_delay  {*}$outside -min $input_min  [get_ports bc_in_*]
set_output_delay {*}$outside -max $output_max [get_ports bc_out_*]
set_output_delay {*}$outside -min $output_min [get_ports bc_out_*]

# Dump chain, east in and west out
set_input_delay  {*}$outside -max $input_max  [get_ports dump_in_*]
set_input_delay  {*}$outside -min $input_min  [get_ports dump_in_*]
set_output_delay {*}$outside -max $output_max [get_ports dump_out_*]
set_output_delay {*}$outside -min $output_min [get_ports dump_out_*]

# Scan chains, west in and east out
set_input_delay  {*}$outside -max $input_max  [get_ports scan_in*]
set_input_delay  {*}$outside -min $input_min  [get_ports scan_in*]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]

# ==============================================================================
# Scan enable
# ==============================================================================
# scan_en arrives from the top's south-west corner through the service strip
# and only changes between shift and capture at the 40 ns test clock. Where it
# is not held by case analysis it is timed at clk_core with half the period.
set_input_delay {*}$outside -max [expr {$clk_period / 2.0}] [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
