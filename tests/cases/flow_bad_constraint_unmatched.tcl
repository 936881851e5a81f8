source flow/common/flow.tcl
source flow/dru_bank/settings.tcl
open_stage place

# A budget on a port that the netlist lacks
set sdc [file join $build_dir flow_bad unmatched.sdc]
file mkdir [file dirname $sdc]
set channel [open $sdc w]
puts $channel {set_input_delay -clock clk 100 [get_ports wr_spare]}
close $channel
read_constraints $sdc
