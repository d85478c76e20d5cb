# times in ps, loads in fF

# The speed grade is the two-port top under u_bse at 833 ps. Its neighbours
# run on the same faster clock, so each port budget keeps its share of the
# period: 333 of 833 ps in and 375 out on the streams (355 and 400 of 889),
# and 833 of 1,666 ps each way on AXI4-Lite (890 of 1,778).
# core clock
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# divided clock
# Defined on the bypass output and not on the divider flop, because the tree
# builder fails on a clock that starts at a register output. Its latency is
# traced from core_clk through the flop and the bypass.
create_generated_clock -name lite_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_bse.u_clkdiv.u_bypass/Y]
set_clock_uncertainty -setup 27 [get_clocks lite_clk]
set_clock_uncertainty -hold 10 [get_clocks lite_clk]

# forwarded clock
# The SoC's AXI4-Lite master is clocked from this pin, so the AXI4-Lite port
# delays count from the clock as it leaves the block.
create_generated_clock -name s_axil_aclk -source [get_pins u_bse.u_clkdiv.u_bypass/Y] \
  -master_clock lite_clk -divide_by 1 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 27 [get_clocks s_axil_aclk]
set_clock_uncertainty -hold 10 [get_clocks s_axil_aclk]

# mode
# Functional operation holds the divider bypass off.
set_case_analysis 0 [get_ports test_mode]
# Shift paths belong to the scan mode.
set_case_analysis 0 [get_ports scan_en]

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

# antenna stream
set antenna_inputs [get_ports {s_ant_tvalid s_ant_tdata* s_ant_tlast s_ant_tuser*}]
set_input_delay {*}$core_reference -max 333 $antenna_inputs
set_input_delay {*}$core_reference -min 0 $antenna_inputs

# beam stream
set beam_outputs [get_ports {m_beam_tvalid m_beam_tdata* m_beam_tlast m_beam_tuser*}]
set_output_delay {*}$core_reference -max 375 $beam_outputs
set_output_delay {*}$core_reference -min 0 $beam_outputs

# estimate stream
set estimate_outputs [get_ports {m_est_tvalid m_est_tdata* m_est_tlast}]
set_output_delay {*}$core_reference -max 375 $estimate_outputs
set_output_delay {*}$core_reference -min 0 $estimate_outputs
set_input_delay {*}$core_reference -max 333 [get_ports m_est_tready]
set_input_delay {*}$core_reference -min 0 [get_ports m_est_tready]

# core reset, test and scan
set test_inputs [get_ports {core_rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$core_reference -max 333 $test_inputs
set_input_delay {*}$core_reference -min 0 $test_inputs
set_output_delay {*}$core_reference -max 375 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# AXI4-Lite
set lite_inputs [get_ports {s_axil_aresetn s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
  s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid
  s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$lite_reference -max 833 $lite_inputs
set_input_delay {*}$lite_reference -min 0 $lite_inputs
set_output_delay {*}$lite_reference -max 833 $lite_outputs
set_output_delay {*}$lite_reference -min 0 $lite_outputs
