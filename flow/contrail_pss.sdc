# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "contrail_pss.sdc: unknown mode $mode"
}

# CLOCKS
# Times in ps, loads in fF
set clk_period 943
set axil_period 1886
if {$mode eq "shift"} {
  set clk_period 10000
  set axil_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]

set_clock_uncertainty -setup 28 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# The two clock pins may differ by 25 ps at integration, so paths between the clocks carry it too
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 53
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 53
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold 33
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold 33

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# CASE ANALYSIS
if {$mode eq "func"} {
  # Scan enable is a static mode pin, held low in function
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan enable is held high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axil_clock [at_mean_arrival axil_clk]

# INGRESS PIPES
set pipe_inputs [get_ports {s_axis*_tdata* s_axis*_tkeep* s_axis*_tlast s_axis*_tuser* s_axis*_tvalid}]
set pipe_outputs [get_ports s_axis*_tready]
set_input_delay {*}$core_clock -max 380 $pipe_inputs
set_input_delay {*}$core_clock -min 0 $pipe_inputs
set_output_delay {*}$core_clock -max 380 $pipe_outputs
set_output_delay {*}$core_clock -min 0 $pipe_outputs

# EGRESS
set egress_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set egress_inputs [get_ports m_axis_tready]
set_input_delay {*}$core_clock -max 470 $egress_inputs
set_input_delay {*}$core_clock -min 0 $egress_inputs
set_output_delay {*}$core_clock -max 470 $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs

# AXI4-LITE
set control_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil_clock -max 940 $control_inputs
set_input_delay {*}$axil_clock -min 0 $control_inputs
set_output_delay {*}$axil_clock -max 940 $control_outputs
set_output_delay {*}$axil_clock -min 0 $control_outputs

# SCAN
# Chains 0 to 14 shift on clk and chain 15 on axil_clk. The tester takes a fifth of the shift
# cycle each way, and in function the ports keep half a cycle because the chains still reach them.
set scan_budget [expr {$mode eq "shift" ? 2000 : 470}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$axil_clock -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$axil_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axil_clock -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$axil_clock -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n is asynchronous and lands on its synchronizer, so its wire is bounded to one core cycle
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes rst_n at any time, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# axil_rst_n is asynchronous and lands on its synchronizer, so its wire is bounded to one axil_clk cycle
set_max_delay 1886 -ignore_clock_latency -from [get_ports axil_rst_n]
# The synchronizer takes axil_rst_n at any time, so it has no hold check
set_false_path -hold -from [get_ports axil_rst_n]
