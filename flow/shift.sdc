# mealhada_spmv, scan shift mode (ps, fF)

# The functional clk period follows the speed grade: CLOCK_PERIOD_PS, which flow/flow.mk derives
# from GRADE (1111 for 900 MHz, 1000 for 1.0 GHz) and the sign-off configuration gives each mode.
if {![info exists ::env(CLOCK_PERIOD_PS)]} {
  error "CLOCK_PERIOD_PS is not set: the speed grade's clk period in ps"
}
set clk_period $::env(CLOCK_PERIOD_PS)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# The tester drives the resets directly, past the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# clk ports, 40% of the shift period
set clk_inputs [get_ports {rst_n s_mat_tdata[*] s_mat_tvalid s_mat_tlast s_x_tdata[*] s_x_tvalid s_x_tlast m_res_tready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {s_mat_tready s_x_tready m_res_tdata[*] m_res_tvalid m_res_tlast
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# scan_en, 40% of the shift period
# It is left free here, unlike in functional mode, so that its tree to every SE pin and clock-gate
# test enable is timed and buffered against the shift budget.
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
# The tester's 0 ns minimum also holds at the pclk edge, which runs in step with clk in shift. A
# pclk reference for the minimum alone gives the pclk chain and the register file's clock gate
# their hold check, and adds no setup path from pclk.
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]

# pclk ports, 40% of the shift period
set pclk_inputs [get_ports {presetn s_apb_paddr[*] s_apb_psel s_apb_penable s_apb_pwrite s_apb_pwdata[*] scan_in[7]}]
set pclk_outputs [get_ports {s_apb_prdata[*] s_apb_pready s_apb_pslverr scan_out[7]}]
set_input_delay {*}$pclk_outside -max 4000 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 4000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# Crossings between clk and pclk
# The clocks are asynchronous, and each functional crossing goes through a
# synchronizer or a handshake, so its delay is bounded as in functional mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The receiving flop may sample either edge of a crossing, so hold has no meaning there.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# scan_en into the pclk chain
# The tester drives scan_en against clk, and the same net reaches the pclk chain and the register
# file's clock gate. Those endpoints get the shift period that the clk flops get, in place of the
# functional crossing's bound. The hold false path from clk leaves their hold to the pclk reference.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]

# Resets into the other domain's synchronizer
# rst_n and presetn also feed a synchronizer in the other clock's domain, for which they are
# asynchronous. The tester's 4 ns before the edge count into that path too, so its bound is those
# 4 ns plus the functional crossing's one clk period inside the block.
set_max_delay [expr {4000 + $clk_period}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
set_max_delay [expr {4000 + $clk_period}] -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
