# CLOCKS
create_clock -name clk -period 769 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# The layout flow sets test_controls_free to time scan_en like other inputs, so that the shift paths behind
# it also get hold repair.
if {![info exists test_controls_free] || !$test_controls_free} {
    # Scan shift is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}

# PROJECT BUDGETS
# The crossing bounds take one functional core period in every mode. The test controls and the clk chains keep
# release 1.2.1's budget in picoseconds.
set core_period [get_property [get_clocks clk] period]
set test_port_budget 333.2

source [file join [file dirname [info script]] dru_bank_common.sdc]
