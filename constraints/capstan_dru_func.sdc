# CLOCKS
create_clock -name clk -period 769 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# The layout flow sets test_controls_free to time scan_en and test_mode like other inputs, so that the shift
# paths behind them also get hold repair.
if {![info exists test_controls_free] || !$test_controls_free} {
    # Scan shift is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
    # The reset synchronizers follow rst_n and ring_rst_n in functional operation.
    set_case_analysis 0 [get_ports test_mode]
}

# PROJECT BUDGETS
# The reset and crossing bounds take one functional core period in every mode. The scan and test ports keep
# release 1.2.1's budgets in picoseconds, because the 1.3 GHz grade leaves their wires as long as before.
set core_period [get_property [get_clocks clk] period]
set scan_port_budget 83.3
set test_control_budget 333.2

source [file join [file dirname [info script]] capstan_dru_common.sdc]
