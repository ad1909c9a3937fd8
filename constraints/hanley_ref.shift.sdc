# ============================================================================
# hanley_ref.shift.sdc    Scan shift mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports at 100 MHz with aligned edges.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]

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

# Shift mode holds scan_en high, which selects the scan inputs of every
# scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# ----------------------------------------------------------------------------
# core_clk interfaces, 40% of the period
# ----------------------------------------------------------------------------

set core_inputs [get_ports {tap_tvalid tap_tdata[*] tap_tuser[*] tap_tlast
                            trig_valid trig_symbol[*] trig_offset[*] scan_in[*]}]
set core_outputs [get_ports {tap_tready ref_valid ref_start ref_data[*] scan_out[*]}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# ctrl_clk interfaces, 40% of the period
# ----------------------------------------------------------------------------

set control_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                               axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set control_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*]
                                axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay  {*}$ctrl_outside -max 4000 $control_inputs
set_input_delay  {*}$ctrl_outside -min 0    $control_inputs
set_output_delay {*}$ctrl_outside -max 4000 $control_outputs
set_output_delay {*}$ctrl_outside -min 0    $control_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and pass a reset synchronizer, which takes
# any phase, so they keep only a setup bound of one functional core period.
# Hold is meaningless there, since the synchronizer absorbs a late edge.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
