# DRIVERS AND LOADS
# Partition timing views are written with skip_driving_cells set, because a timing model would count the
# clock port's driver into every arc.
if {![info exists skip_driving_cells] || !$skip_driving_cells} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc input_budget {clock latest ports} {
    set_input_delay {*}$clock -max $latest $ports
    set_input_delay {*}$clock -min 0 $ports
}

proc output_budget {clock latest ports} {
    set_output_delay {*}$clock -max $latest $ports
    set_output_delay {*}$clock -min 0 $ports
}

# CLK
set clk_outside [at_mean_arrival clk]
set near_budget 330
set far_budget 500

# Return beats
input_budget $clk_outside $near_budget [get_ports {wr_valid wr_last wr_slot[*] wr_data[*]}]
output_budget $clk_outside $far_budget [get_ports wr_credit]

# Commands
input_budget $clk_outside $near_budget [get_ports {cmd_alloc_* cmd_link_* cmd_rel_* cmd_prom_*}]

# Candidates, promotions and done reports
output_budget $clk_outside $far_budget [get_ports {cand_valid cand_slot[*]}]
input_budget $clk_outside $far_budget [get_ports cand_credit]
output_budget $clk_outside $far_budget [get_ports {prom_valid prom_block[*]}]
output_budget $clk_outside $far_budget [get_ports {done_valid done_engine[*] done_cost[*]}]

# Egress
output_budget $clk_outside $far_budget [get_ports {eg_valid eg_last eg_data[*]}]

# Reset
input_budget $clk_outside $near_budget [get_ports rst_n]

# Test controls
input_budget $clk_outside $test_port_budget [get_ports {scan_en test_mode}]

# Scan chains 0 to 4
input_budget $clk_outside $test_port_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
output_budget $clk_outside $test_port_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# RING_CLK
set ring_outside [at_mean_arrival ring_clk]
set ring_period [get_property [get_clocks ring_clk] period]

# Ring
input_budget $ring_outside 5000 [get_ports {ring_in_valid ring_in_data[*]}]
output_budget $ring_outside 5000 [get_ports {ring_out_valid ring_out_data[*]}]

# Reset
input_budget $ring_outside 5000 [get_ports ring_rst_n]

# Scan chain 5
input_budget $ring_outside [expr {0.4 * $ring_period}] [get_ports scan_in[5]]
output_budget $ring_outside [expr {0.4 * $ring_period}] [get_ports scan_out[5]]

# CLOCK CROSSINGS
# The ring node's status word and acknowledge cross from clk to ring_clk through two-flop synchronizers, with
# the word held while its request is high. Bound the path to one core period so that the word settles before
# the request can pass its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No edge of ring_clk relates to clk, so the crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The configuration word and the request cross from ring_clk to clk in the same way, under the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No edge of clk relates to ring_clk, so the crossing has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
