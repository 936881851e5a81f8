1i\
set clk_outside [at_mean_arrival clk]
