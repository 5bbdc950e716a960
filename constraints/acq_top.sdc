# ==============================================================================
# acq_top.sdc : acquisition engine clocks, port budgets and crossings
# ==============================================================================

# Mode
# Sign-off sets SIGNOFF_MODE (func, shift) for each session. Without it the
# flow times the func clocks with scan_en left free, so that shift paths get
# hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "acq_top.sdc: unknown mode '$mode'"
}

# ==============================================================================
# Clocks
# ==============================================================================
set core_period   [dict get {func 8.427  flow 8.427  shift 40.0} $mode]
set fabric_period [dict get {func 13.333 flow 13.333 shift 40.0} $mode]

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.40 [get_clocks clk_fabric]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_fabric}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==============================================================================
# Mode
# ==============================================================================
# Functional mode holds the scan enable low, which also releases the reset and
# clock-gate overrides that scan_en applies.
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
set clock_ports [get_ports {clk_core clk_fabric}]
set data_inputs [get_ports {smp_* rst_core_n rst_fabric_n s_axis_tdata* s_axis_tvalid
                            s_axis_tlast m_axis_tready scan_en scan_in*}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# ==============================================================================
# Port budgets
# ==============================================================================
# Delays count from the mean clock arrival at the top's registers. In shift
# mode every port has 16 ns of the 40 ns test clock outside the macro.
set sample_delay [dict get {func 3.8 flow 3.8 shift 16.0} $mode]
set packet_delay [dict get {func 6.7 flow 6.7 shift 16.0} $mode]
set port_delay   [dict get {func 3.8 flow 3.8 shift 16.0} $mode]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# ------------------------------------------------------------------------------
# clk_core: samples
# ------------------------------------------------------------------------------
set sample_inputs [get_ports {smp_i* smp_q* smp_stb}]
set_input_delay {*}$core_outside -max $sample_delay $sample_inputs
set_input_delay {*}$core_outside -min 0.0           $sample_inputs

# ------------------------------------------------------------------------------
# clk_core: scan chains 0 to 10
# ------------------------------------------------------------------------------
# Chains 0 to 7 run through the tiles, 8 to 10 through the top's clk_core flops.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                  scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10]}]
set_input_delay  {*}$core_outside -max $port_delay $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0         $core_scan_inputs
set_output_delay {*}$core_outside -max $port_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0         $core_scan_outputs

# ------------------------------------------------------------------------------
# clk_core: reset
# ------------------------------------------------------------------------------
set_input_delay {*}$core_outside -max $port_delay [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.0         [get_ports rst_core_n]

# rst_core_n is asserted asynchronously and released through acq_reset_sync.
# Its release is bounded to one clk_core period from the port budget above to
# the synchronizer flops, counted with the flops' clock latency as for any
# clk_core input (a bound that ignored the latency would charge the input
# budget's mean clock arrival against the period alone). The assertion is
# asynchronous, so the removal check is cut.
set_max_delay $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# ------------------------------------------------------------------------------
# clk_fabric: packet links
# ------------------------------------------------------------------------------
set packet_inputs  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set packet_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$fabric_outside -max $packet_delay $packet_inputs
set_input_delay  {*}$fabric_outside -min 0.0           $packet_inputs
set_output_delay {*}$fabric_outside -max $packet_delay $packet_outputs
set_output_delay {*}$fabric_outside -min 0.0           $packet_outputs

# ------------------------------------------------------------------------------
# clk_fabric: scan chain 11
# ------------------------------------------------------------------------------
set_input_delay  {*}$fabric_outside -max $port_delay [get_ports {scan_in[11]}]
set_input_delay  {*}$fabric_outside -min 0.0         [get_ports {scan_in[11]}]
set_output_delay {*}$fabric_outside -max $port_delay [get_ports {scan_out[11]}]
set_output_delay {*}$fabric_outside -min 0.0         [get_ports {scan_out[11]}]

# ------------------------------------------------------------------------------
# clk_fabric: reset
# ------------------------------------------------------------------------------
set_input_delay {*}$fabric_outside -max $port_delay [get_ports rst_fabric_n]
set_input_delay {*}$fabric_outside -min 0.0         [get_ports rst_fabric_n]

# rst_fabric_n is asserted asynchronously and released through acq_reset_sync.
# Its release is bounded to one clk_fabric period from the port budget above
# to the synchronizer flops, counted with the flops' clock latency. The
# assertion is asynchronous, so the removal check is cut.
set_max_delay $fabric_period -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# ------------------------------------------------------------------------------
# Both clocks: scan enable
# ------------------------------------------------------------------------------
# scan_en reaches the scan multiplexers and reset overrides of both domains.
set_input_delay {*}$core_outside   -max $port_delay [get_ports scan_en]
set_input_delay {*}$core_outside   -min 0.0         [get_ports scan_en]
set_input_delay {*}$fabric_outside -max $port_delay [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_outside -min 0.0         [get_ports scan_en] -add_delay

# ==============================================================================
# Crossings between clk_core and clk_fabric
# ==============================================================================
# Both FIFOs pass Gray pointers and both reset synchronizers take the other
# domain's reset, each into a two-flop synchronizer. A crossing is bounded to
# one clk_core period, the shorter one, so that no pointer bit overtakes
# another by a receiving cycle.
set crossing_delay $core_period

# clk_core to clk_fabric: Gray pointers and resets into fabric synchronizers
set_max_delay $crossing_delay -ignore_clock_latency \
    -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# clk_fabric to clk_core: Gray pointers and resets into core synchronizers
set_max_delay $crossing_delay -ignore_clock_latency \
    -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# clk_core to clk_fabric: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# clk_fabric to clk_core: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
