create_clock -name clk -period 769 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Budgets counted from the clock's ideal edge, with no reference register
set_input_delay -clock clk 330 [get_ports in_valid]
