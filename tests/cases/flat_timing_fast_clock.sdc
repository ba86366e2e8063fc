# Core clock at 4 GHz

# Redefine the core clock at a quarter of its period, which no register to
# register path of the design meets
create_clock -name core_clk -period 250 [get_ports core_clk]
