# times in ps, loads in fF

source [file join [file dirname [info script]] meerane_bse_1g2.func.sdc]

# scan shift
# Layout reads the functional constraints with scan_en left free, so that the
# shift paths from QN to SI are timed at 833 ps and get hold repair like any
# other path. test_mode stays at 0: with the bypass open, core_clk would reach
# the AXI4-Lite registers and time their 833 ps port budgets against 833 ps.
unset_case_analysis [get_ports scan_en]

# scan_en changes only in the scan mode, whose 10 ns period leaves it 5 ns
# after its input delay. Six core_clk cycles less 333 ps give it the same time
# here, and the hold check stays on the launching edge.
set_multicycle_path -setup -end 6 -from [get_ports scan_en]
set_multicycle_path -hold -end 5 -from [get_ports scan_en]

# scan mode clocking
# In the scan mode the bypass passes core_clk through four buffers that stand
# in for the divider, and the lite_clk registers clock up to 4 ps away from
# their functional arrival. Layout times the functional mode alone, so hold
# between the two clocks keeps 5 ps more in hand here.
set_clock_uncertainty -hold 15 -from [get_clocks lite_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 15 -from [get_clocks core_clk] -to [get_clocks lite_clk]
