# Slice clock without a slew limit

create_clock -name core_clk -period 943 [get_ports clk_core]
