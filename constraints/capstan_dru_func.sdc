# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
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

source [file join [file dirname [info script]] capstan_dru_common.sdc]
