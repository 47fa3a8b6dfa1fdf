# pmi_engine, functional mode (ps, fF)

# Speed grade
# The grade in MHz (PMI_GRADE, a variable of the sign-off mode or of the environment, 1125 where neither is set)
# sets the core_clk period and the stream switch's budgets, which keep their share of the cycle.
if {[info exists ::PMI_GRADE]} {
  set grade $::PMI_GRADE
} elseif {[info exists ::env(PMI_GRADE)]} {
  set grade $::env(PMI_GRADE)
} else {
  set grade 1125
}
switch $grade {
  1125 {
    set core_period 889
    set ingress_budget 400
    set hold_budget 444
    set egress_ready_budget 400
    set egress_budget 356
  }
  1200 {
    set core_period 833
    set ingress_budget 375
    set hold_budget 416.5
    set egress_ready_budget 375
    set egress_budget 333.2
  }
  default {
    error "speed grade '$grade' is neither 1125 nor 1200"
  }
}

set apb_period 5000

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Functional mode: scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flip-flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set north_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set west_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set_load 4 $north_outputs
set_load 10 $west_outputs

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

# Stream ingress
set_input_delay {*}$core_edge -max $ingress_budget [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_edge -min 0 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$core_edge -max $ingress_budget [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# Hold from the stream switch
set_input_delay {*}$core_edge -max $hold_budget [get_ports hold_in]
set_input_delay {*}$core_edge -min 0 [get_ports hold_in]

# Stream egress
set_input_delay {*}$core_edge -max $egress_ready_budget [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_edge -max $egress_budget [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_edge -min 0 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 2500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan ports, 30% of their clock's period
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max [expr {0.3 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.3 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max [expr {0.3 * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_edge -max [expr {0.3 * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[8]}]

# Resets
# The resets are asynchronous inputs. They reach the reset synchronizers, and through their clears the
# handshake outputs that a reset holds inactive at once. Each assertion is bounded to one period of the
# clock that receives it, and the release is timed by the synchronizers, so hold does not apply.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n apb_rst_n}] -to [get_clocks core_clk]
# As above, for what the resets reach in apb_clk, the APB outputs included.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports {core_rst_n apb_rst_n}] -to [get_clocks apb_clk]
# Asynchronous inputs, as above: no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossings between apb_clk and core_clk
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or data held stable by the
# four-phase handshake until the far side has synchronized its request, so each path needs only a bound
# of one core_clk period (the shorter clock) and no clock relation. Clock groups would drop that bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
# As above, for status and acknowledges going back into apb_clk.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous clocks have no hold relation; the synchronizers and the handshake cover it.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# As above, into apb_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
