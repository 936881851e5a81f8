source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir dru_bank settings.tcl]
source [file join $flow_dir finish.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir common scan_order.tcl]

set macro_views [dict create slow $macro_libs fast $macro_libs]
open_finish_stage detail {slow fast} $macro_views 0
set_dont_use $placement_dont_use
buffer_logic_ports BUFx2_ASAP7_75t_R

# CLOCK TREE
# The tree's upper levels run on M5, so its wires are estimated at M5's
# resistance rather than at the platform's mean over every layer.
set_wire_rc -clock -layer M5
set sram_clocks [detach_macro_clocks {fakeram7_64x256 clk}]

clock_tree_synthesis {*}[clock_tree_options] -buf_list $clock_buffers -root_buf $clock_root_buffer

hang_macro_clocks $sram_clocks

# SCAN ORDER
# As at the top, the chains are ordered again by clock leaf ahead of every
# repair, so that few shift paths need a hold cell.
order_chains_by_clock_leaf $scan_chains $max_chain_length $asynchronous_inputs \
  [report_file cts scan_chains.txt]
detailed_placement

# TIMING REPAIR
read_constraints_after_tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_hold 10
detailed_placement
check_placement
check_macros $macro_orientations
check_supplies
check_constraints cts
report_utilization cts

report_finish_timing cts
save_stage cts
