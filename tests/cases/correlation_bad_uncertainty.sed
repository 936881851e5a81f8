s/^set_clock_uncertainty -setup 25.000 clk$/set_clock_uncertainty -setup 20.000 clk/
