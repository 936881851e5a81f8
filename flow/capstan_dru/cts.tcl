source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]
source [file join $flow_dir finish.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir common scan_order.tcl]

# The banks are timed by their routed views at each corner.
set sram_libs [list $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib]
set macro_views [dict create]
foreach corner {slow fast} {
  dict set macro_views $corner [concat $sram_libs [file join $bank_dir views dru_bank_$corner.lib]]
}
open_finish_stage detail {slow fast} $macro_views 0
set_dont_use $placement_dont_use
buffer_logic_ports BUFx2_ASAP7_75t_R

# CLOCK TREE
# The banks stay on the tree as sinks with their own insertion delay, so
# that their registers are clocked with the band's. The SRAMs are hung on
# the register tree afterwards. Clock wires are estimated at M5's
# resistance, where the tree's upper levels run.
set_wire_rc -clock -layer M5
set sram_clocks [detach_macro_clocks {fakeram7_64x256 clk fakeram7_256x32 clk}]

clock_tree_synthesis {*}[clock_tree_options] -buf_list $clock_buffers -root_buf $clock_root_buffer

hang_macro_clocks $sram_clocks

# SCAN ORDER
# The chains were stitched by place before the tree existed, and most scan
# neighbours then hung on different branches of it, where the 5 % clock
# derate alone parts them by 20 to 30 ps. They are ordered again by clock
# leaf ahead of every repair, so that few shift paths need a hold cell.
order_chains_by_clock_leaf $scan_chains $max_chain_length $asynchronous_inputs \
  [report_file cts scan_chains.txt]
detailed_placement

# TIMING REPAIR
read_constraints_after_tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 10

# The hold margin is kept small, so that only the ends that fail get a
# delay cell.
repair_hold
detailed_placement
check_placement
check_macros $macro_orientations
check_supplies
check_constraints cts
report_utilization cts

report_finish_timing cts
save_stage cts
