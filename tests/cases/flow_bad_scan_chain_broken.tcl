source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/common/scan_order.tcl
source flow/dru_bank/settings.tcl
open_stage place
stitch_scan_chains $scan_chains $max_chain_length $asynchronous_inputs [report_file flow_bad scan_chains_stitched.txt]

# The second flop of clk chain 0 takes its scan input from the first flop of
# the ring_clk chain, before the chains are ordered again
set second [lindex [trace_chain 0] 1]
set ring_first [lindex [trace_chain 5] 0]
[$second findITerm SI] connect [[$ring_first findITerm QN] getNet]
order_chains_by_clock_leaf $scan_chains $max_chain_length $asynchronous_inputs [report_file flow_bad scan_chains.txt]
