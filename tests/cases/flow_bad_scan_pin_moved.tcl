source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/common/scan_order.tcl
source flow/dru_bank/settings.tcl
open_stage place
stitch_scan_chains $scan_chains $max_chain_length $asynchronous_inputs [report_file flow_bad scan_chains_stitched.txt]

# A relink that also moves the D pin of each chain's first flop onto the
# scan input, as a faulty order would
rename relink_chain relink_chain_as_built
proc relink_chain {chain head tail inversions} {
  relink_chain_as_built $chain $head $tail $inversions
  [[lindex $chain 0] findITerm D] connect $head
}
order_chains_by_clock_leaf $scan_chains $max_chain_length $asynchronous_inputs [report_file flow_bad scan_chains.txt]
