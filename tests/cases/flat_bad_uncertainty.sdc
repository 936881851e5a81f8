source constraints/capstan_dru_func.sdc

# Setup uncertainty of 600 ps leaves 169 ps of the 769 ps cycle
set_clock_uncertainty -setup 600 [get_clocks clk]
