# times in ps

create_clock -name core_clk -period 889 [get_ports core_clk]
create_generated_clock -name lite_clk -source [get_ports core_clk] -divide_by 1 [get_pins lite_source/Y]
