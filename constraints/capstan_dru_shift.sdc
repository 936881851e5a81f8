# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# Shift mode: every flop takes its scan input and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds both reset synchronizers inactive during shift.
set_case_analysis 1 [get_ports test_mode]

# PROJECT BUDGETS
# The reset and crossing bounds keep the functional core period. Scan ports get 10% of the shift clock and the
# test controls 40%.
set core_period 769
set scan_port_budget 1000
set test_control_budget 4000

source [file join [file dirname [info script]] capstan_dru_common.sdc]
