# ============================================================================
# hanley_ref.func.sdc    Functional mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 941 [get_ports core_clk]

# ctrl_clk is core_clk divided by two outside the block. Its rising edges
# coincide with those of core_clk, and the two clocks are timed together.
# It is declared as a clock of its own port, because the divider lies
# outside the block and no path joins the two ports inside it.
create_clock -name ctrl_clk -period 1882 -waveform {0 941} [get_ports ctrl_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so they carry twice the
# standard cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan_en low, which also closes the test enable of
# every clock gate.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

# Tap stream, west edge
set tap_inputs [get_ports {tap_tvalid tap_tdata[*] tap_tuser[*] tap_tlast}]
set_input_delay  {*}$core_outside -max 425 $tap_inputs
set_input_delay  {*}$core_outside -min 0   $tap_inputs
set_output_delay {*}$core_outside -max 425 [get_ports tap_tready]
set_output_delay {*}$core_outside -min 0   [get_ports tap_tready]

# Capture trigger, east edge
set trigger_inputs [get_ports {trig_valid trig_symbol[*] trig_offset[*]}]
set_input_delay  {*}$core_outside -max 520 $trigger_inputs
set_input_delay  {*}$core_outside -min 0   $trigger_inputs

# Reference stream, east edge
set reference_outputs [get_ports {ref_valid ref_start ref_data[*]}]
set_output_delay {*}$core_outside -max 375 $reference_outputs
set_output_delay {*}$core_outside -min 0   $reference_outputs

# Scan data, 40% of the period
set_input_delay  {*}$core_outside -max 377 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 377 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# ctrl_clk interfaces
# ----------------------------------------------------------------------------

# AXI4-Lite control port, south edge
set control_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                               axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set control_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*]
                                axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay  {*}$ctrl_outside -max 940 $control_inputs
set_input_delay  {*}$ctrl_outside -min 0   $control_inputs
set_output_delay {*}$ctrl_outside -max 940 $control_outputs
set_output_delay {*}$ctrl_outside -min 0   $control_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and pass a reset synchronizer, which takes
# any phase, so they keep only a setup bound of one core period. Hold is
# meaningless there, since the synchronizer absorbs a late edge.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
