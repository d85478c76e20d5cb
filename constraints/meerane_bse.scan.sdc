# times in ps, loads in fF

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# forwarded clock
# In test mode the bypass passes core_clk, and the pin still feeds the
# tester's AXI4-Lite side, so the AXI4-Lite port delays count from it.
create_generated_clock -name s_axil_aclk -source [get_ports core_clk] -divide_by 1 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 27 [get_clocks s_axil_aclk]
set_clock_uncertainty -hold 10 [get_clocks s_axil_aclk]

# mode
# Test mode bypasses the divider, so every register runs on core_clk. scan_en
# stays free, which times shift and capture together.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set lite_reference [at_mean_arrival s_axil_aclk]

# functional ports
set core_inputs [get_ports {s_ant_* m_est_tready core_rst_n test_mode}]
set core_outputs [get_ports {m_beam_* m_est_tvalid m_est_tdata* m_est_tlast}]
set_input_delay {*}$core_reference -max 5000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 5000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# scan chains
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_reference -max 5000 $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# AXI4-Lite
set lite_inputs [get_ports {s_axil_aresetn s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
  s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid
  s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$lite_reference -max 5000 $lite_inputs
set_input_delay {*}$lite_reference -min 0 $lite_inputs
set_output_delay {*}$lite_reference -max 5000 $lite_outputs
set_output_delay {*}$lite_reference -min 0 $lite_outputs
