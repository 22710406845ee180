# ----------------------------------------------------------------------------
# shift.sdc : scan shift, both clocks at 100 MHz
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the ASAP7 Liberty files.

set core_period      10000
set ring_period      10000
set core_setup_margin   30
set ring_setup_margin  300
set hold_margin          8
set port_budget       4000
set crossing_bound    1000

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -hold  $hold_margin       [get_clocks core_clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $ring_setup_margin [get_clocks ring_clk]
set_clock_uncertainty -hold  $hold_margin       [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Scan shift: test_mode bypasses the reset synchronizers and enables the scan
# outputs. scan_en is left free, so that its changes between shift and capture
# are timed at every SE and clock-gate test-enable pin as a core_clk input.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, which is used at every corner, so
# their delays carry 10% each way in place of the 5% above.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ============================================================================
# core_clk: lanes, chains 0 to 14 and test controls
# ============================================================================

set core_inputs [get_ports {in_data[*] in_valid[*] scan_en test_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                            scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                            scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {out_data[*] out_valid[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max $port_budget $core_inputs
set_input_delay  {*}$core_outside -min 0            $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0            $core_outputs

# ============================================================================
# ring_clk: register ring and chain 15
# ============================================================================

set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid scan_in[15]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[15]}]
set_input_delay  {*}$ring_outside -max $port_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $port_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

# ============================================================================
# Clock-domain crossings
# ============================================================================

# core_clk and ring_clk stay asynchronous in shift. Each chain holds flops of
# one clock only, and the functional crossings keep their bound as in the
# functional mode, with hold not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold                                -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The core-to-ring bound starts at the core_clk registers. scan_en, a core_clk
# input, also reaches the SE pins of the ring_clk chain, where its 4.0 ns port
# budget alone would exceed the 1.0 ns bound. The tester changes scan_en only
# while ring_clk is stopped, at least 10 ns from any ring_clk edge (Raglan-EINJ
# integration notes, section 8). Those paths are therefore timed against a
# ring_clk edge in phase with core_clk, which asks more than that requirement
# for setup and for hold.
set core_registers [all_registers -clock core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]
set_false_path -hold                                -from $core_registers -to [get_clocks ring_clk]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# Both resets are asserted asynchronously and released through a synchronizer
# in their own domain, and ring_node_id is a strap that is static while the
# ring runs. Their delay is bounded and hold is not checked.
set async_inputs [get_ports {core_rst_n ring_rst_n ring_node_id[*]}]
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold                                -from $async_inputs
