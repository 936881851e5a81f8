# DRIVERS AND LOADS
if {![info exists skip_driving_cells] || !$skip_driving_cells} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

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

# Ingress, west edge
input_budget $clk_outside 330 [get_ports -filter "direction == input" in_*]
output_budget $clk_outside 330 [get_ports in_ready]

# Dispatch, north edge
output_budget $clk_outside 460 [get_ports -filter "direction == output" disp_*]
input_budget $clk_outside 460 [get_ports disp_credit[*]]

# Returns, north edge
input_budget $clk_outside 460 [get_ports -filter "direction == input" ret*]
output_budget $clk_outside 460 [get_ports ret*_ready]

# Egress, east edge
output_budget $clk_outside 330 [get_ports -filter "direction == output" out_*]
input_budget $clk_outside 330 [get_ports out_ready]

# Test controls
input_budget $clk_outside $test_control_budget [get_ports {scan_en test_mode}]

# RING_CLK
set ring_outside [at_mean_arrival ring_clk]
set ring_period [get_property [get_clocks ring_clk] period]

# Ring, south edge
input_budget $ring_outside 5000 [get_ports {ring_in_valid ring_in_data[*]}]
output_budget $ring_outside 5000 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN CHAINS
# Chain 20 and chain 5 of each bank (26, 32, 38, 44) shift on ring_clk, the others on clk. Scan ports have no
# register at the top and run straight to the south edge, up to 300 um from a bank. They carry chain data only in
# shift mode, so they get 10% of their clock as the outside share: 1 ns of 10 ns in shift mode, and in functional
# mode the clk chains keep just enough to stay constrained.
for {set chain 0} {$chain < [llength [get_ports scan_in[*]]]} {incr chain} {
    if {$chain == 20 || ($chain > 20 && ($chain - 21) % 6 == 5)} {
        set clock $ring_outside
        set budget [expr {0.1 * $ring_period}]
    } else {
        set clock $clk_outside
        set budget $scan_port_budget
    }
    input_budget $clock $budget [get_ports scan_in[$chain]]
    output_budget $clock $budget [get_ports scan_out[$chain]]
}

# ASYNCHRONOUS RESETS
# Each reset input reaches only the first stage of its two-flop synchronizer. The zero input delays name the
# sampling clocks for the timer, and the bounds below take the place of their setup checks.
set_input_delay 0 {*}$clk_outside [get_ports rst_n]
set_input_delay 0 {*}$ring_outside [get_ports ring_rst_n]
# Bound the wire from the south edge to one core period, so that the synchronizer samples a falling rst_n on
# the next clock edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to clk, so its path has no hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n reaches its ring_clk synchronizer under the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous to ring_clk, so its path has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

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
