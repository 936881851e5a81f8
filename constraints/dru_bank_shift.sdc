# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# Shift mode: every flop takes its scan input and the staging clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# PROJECT BUDGETS
# The crossing bounds keep the functional core period. Test controls and scan ports get 40% of the shift clock.
set core_period 769
set test_port_budget 4000

source [file join [file dirname [info script]] dru_bank_common.sdc]
