# pmi_engine, scan shift mode (ps, fF)

set shift_period 10000

# core_clk
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Shift mode: the reset synchronizers are bypassed, so the reset ports act directly.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flip-flop takes SI and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# The stream switch's 4 fF holds in functional mode only; in shift every output takes the west load.
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they get 10% either way.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]
set port_budget [expr {0.3 * $shift_period}]

# Ports of core_clk, 30% of the shift period
set core_inputs [get_ports {core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid hold_in m_axis_tready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_edge -max $port_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $port_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ports of apb_clk, 30% of the shift period
set apb_inputs [get_ports {apb_rst_n scan_in[8] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {scan_out[8] apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max $port_budget $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max $port_budget $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Crossings between apb_clk and core_clk
# The clocks stay asynchronous in shift. No chain crosses between them (eight core_clk chains and one
# apb_clk chain), so the paths that do cross are functional ones, bounded to one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
# As above, into apb_clk.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# As above, into apb_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
